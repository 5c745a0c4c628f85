# ============================================================================
# spares.tcl -- spare gates beside the units an ECO will change
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

set tie_master [$db findMaster [setting SPARE_TIE_CELL]]
if {$tie_master eq "NULL"} {
  error "spares: no master [setting SPARE_TIE_CELL]"
}

set group 0
foreach unit [setting SPARE_UNITS] {
  incr group

  # Centre of the unit's cells
  set sum_x 0
  set sum_y 0
  set cells 0
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr cells
    }
  }
  if {$cells == 0} {
    error "spares: no cells in $unit"
  }
  set centre_x [expr {$sum_x / $cells}]
  set centre_y [expr {$sum_y / $cells}]

  # Gates on a small grid around the centre, inputs tied low in groups
  set pitch_x [expr {round(1.08 * $units)}]
  set pitch_y [expr {round(0.27 * $units)}]
  set per_tie [setting SPARE_CELLS_PER_TIE]
  set index 0
  set tie_net NULL
  foreach name [setting SPARE_CELLS] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }

    if {$index % $per_tie == 0} {
      set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie_[expr {$index / $per_tie}]"]
      set tie_net [odb::dbNet_create $block "spare_${group}_low_[expr {$index / $per_tie}]"]
      [$tie findITerm L] connect $tie_net
      $tie setLocation [expr {$centre_x - $pitch_x}] [expr {$centre_y + ($index / $per_tie) * $pitch_y}]
      $tie setPlacementStatus PLACED
    }

    set inst [odb::dbInst_create $block $master "spare_${group}_$index"]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    set column [expr {$index % 4}]
    set row [expr {$index / 4}]
    $inst setLocation [expr {$centre_x + $column * $pitch_x}] [expr {$centre_y + $row * $pitch_y}]
    $inst setPlacementStatus PLACED
    incr index
  }
  puts "spares: $index gates beside $unit at ([format %.2f [expr {$centre_x / 1000.0}]], [format %.2f [expr {$centre_y / 1000.0}]])"
}

global_connect
