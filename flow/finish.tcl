# ============================================================================
# finish.tcl -- fillers, final database and GDS
# ============================================================================

set ::clock_tree_built 1
source flow/open.tcl

set folder [setting RESULTS_DIR]
set top [setting DESIGN_TOP]

# Fillers and supplies
filler_placement [setting FILL_CELLS]
global_connect
check_placement -verbose

save_stage 12_final

# Vias of one name in the top and in a block become one cell in the GDS,
# with the shapes of both. A via of the top that a block's DEF defines
# with other shapes therefore gets a name of its own.
source flow/vias.tcl

set ours [def_vias $folder/12_final.def]
set renamed {}
foreach block_def [setting BLOCK_DEF_FILES] {
  set theirs [def_vias $block_def]
  dict for {name shapes} $ours {
    if {[dict exists $theirs $name] && [dict get $theirs $name] ne $shapes && $name ni $renamed} {
      set via [[ord::get_db_block] findVia $name]
      set moved [rename_via [ord::get_db_block] $via ${top}_$name]
      puts "via $name: defined otherwise in $block_def, $moved uses renamed ${top}_$name"
      lappend renamed $name
    }
  }
}
if {$renamed ne ""} {
  save_stage 12_final
  set file [open $folder/12_final.def]
  set text [read $file]
  close $file
  set nets [string range $text [string first "\nSPECIALNETS " $text] end]
  foreach name $renamed {
    if {[regexp "\\s$name\\s" $nets]} {
      error "via $name is still in use after its renaming"
    }
  }
}

# The memories have no layout. Engine tiles come in whole from their own GDS.
set options [list -allow_empty {fakeram7_.*}]
if {[setting BLOCK_GDS_FILES] ne ""} {
  lappend options -blocks engine
}
write_gds -tech [setting GDS_LAYER_TECH] -cells [concat [setting GDS_FILES] [setting BLOCK_GDS_FILES]] \
  {*}$options $folder/$top.gds
