# ============================================================================
# floorplan.tcl -- die, core, rows and tracks
# ============================================================================

source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Whole steps, rounded up
proc steps {length step} {
  return [expr {int(ceil($length / $step - 1e-6))}]
}

foreach lib [$db getLibs] {
  set found [$lib findSite [setting PLACE_SITE]]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set engines [setting N_ENGINES]
set top_margin [setting TOP_CORE_MARGIN]
set north [setting NORTH_CHANNEL]
set south [setting SOUTH_CHANNEL]
set west [setting WEST_COLUMN]
set gap [setting TILE_GAP]
set ratio [setting TOP_ASPECT_RATIO]

if {[setting DESIGN_TOP] eq "engine"} {

  # ------------------------------------------------------------------------
  # Engine tile from its cell area
  # ------------------------------------------------------------------------

  # Flops count at the size of the scan flop that replaces them.
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
      continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
      set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
  }

  # Taps every TAP_DISTANCE along each row
  set tap_area [master_area [$db findMaster [setting TAP_CELL_NAME]]]
  set tap_share [expr {$tap_area / $row_height / [setting TAP_DISTANCE]}]
  set engine_area [expr {($cell_area + $macro_area) / (1.0 - $tap_share)}]

  # The whole top is the outline at CORE_UTILIZATION, so the channels, the
  # west column and the gaps count against it and the tiles fill the rest.
  set top_core_area [expr {($engines * $engine_area + [setting TOP_CELL_AREA]) / ([setting CORE_UTILIZATION] / 100.0)}]
  # (ratio h - 2 margin) (h - 2 margin) = top core area, for the die height h
  set linear [expr {-2.0 * $top_margin * ($ratio + 1.0)}]
  set constant [expr {4.0 * $top_margin * $top_margin - $top_core_area}]
  set die_height [expr {(-$linear + sqrt($linear * $linear - 4.0 * $ratio * $constant)) / (2.0 * $ratio)}]
  set die_width [expr {$ratio * $die_height}]
  set tile_height [expr {$die_height - 2.0 * $top_margin - $north - $south}]
  set tile_width [expr {($die_width - 2.0 * $top_margin - $west - ($engines - 1) * $gap) / double($engines)}]
  set margin [setting CORE_MARGIN]
  set core_area [expr {($tile_width - 2 * $margin) * ($tile_height - 2 * $margin)}]

  set rows [steps [expr {$tile_height - 2 * $margin}] $row_height]
  set sites [steps [expr {$tile_width - 2 * $margin}] $site_width]

  # The outline is fixed since RTL freeze. The derived size stays in the log
  # beside it.
  set frozen [setting ENGINE_CORE_SITES]
  if {$frozen ne ""} {
    puts "tile: derived $sites sites by $rows rows, frozen [lindex $frozen 0] by [lindex $frozen 1]"
    lassign $frozen sites rows
  }
  set core_width [expr {$sites * $site_width}]
  set core_height [expr {$rows * $row_height}]
  set die [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
  set core [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]

  puts [format "tile: cells %.1f um2, macros %.1f um2, top core %.1f um2, tile core %.1f um2" \
    $cell_area $macro_area $top_core_area $core_area]
  puts [format "tile: core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um" \
    $core_width $core_height $rows $sites [lindex $die 2] [lindex $die 3]]

} else {

  # ------------------------------------------------------------------------
  # Top from the engine tiles
  # ------------------------------------------------------------------------

  set engine [$db findMaster engine]
  set tile_width [microns [$engine getWidth]]
  set tile_height [microns [$engine getHeight]]

  # Tiles start on steps of 0.432 um, as macros_detector.tcl places them.
  set pitch [expr {[steps [expr {$tile_width + $gap}] 0.432] * 0.432}]
  set start [expr {[steps $west 0.432] * 0.432}]
  set core_width [expr {$start + ($engines - 1) * $pitch + $tile_width}]
  set sites [steps $core_width $site_width]
  set die_width [expr {$sites * $site_width + 2 * $top_margin}]

  # Channels take what the aspect ratio leaves above and below the tiles.
  set rows [steps [expr {$die_width / $ratio - 2 * $top_margin}] $row_height]
  set die [list 0 0 $die_width [expr {$rows * $row_height + 2 * $top_margin}]]
  set core [list $top_margin $top_margin [expr {$die_width - $top_margin}] [expr {[lindex $die 3] - $top_margin}]]

  puts [format "top: tiles %.3f x %.3f um, die %.3f x %.3f um, ratio %.3f" \
    $tile_width $tile_height [lindex $die 2] [lindex $die 3] [expr {[lindex $die 2] / [lindex $die 3]}]]
}

# ----------------------------------------------------------------------------
# Rows and tracks
# ----------------------------------------------------------------------------

initialize_floorplan -die_area $die -core_area $core -site [setting PLACE_SITE]
source [setting PLATFORM_DIR]/openRoad/make_tracks.tcl

save_stage 1_floorplan
