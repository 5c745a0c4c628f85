# ============================================================================
# eco_merge.tcl -- base top layout with the ECO engine's GDS
# ============================================================================

set ::clock_tree_built 1
source flow/open.tcl

set folder [setting RESULTS_DIR]
set top [setting DESIGN_TOP]

# The top's cells and wires stay as they are; only the engine's GDS differs.
save_stage 12_final

# The top's DEF must stay the base's, so a via in use at the top that the
# ECO engine's DEF defines otherwise under the same name cannot be renamed
# here and stops the merge. A via the finish stage renamed is no longer in
# use.
source flow/vias.tcl
set ours [def_vias $folder/12_final.def]
set file [open $folder/12_final.def]
set text [read $file]
close $file
set wiring [string range $text [string first "\nEND VIAS" $text] end]
foreach block_def [setting BLOCK_DEF_FILES] {
  set theirs [def_vias $block_def]
  set compared 0
  dict for {name shapes} $ours {
    if {![dict exists $theirs $name] || ![regexp "\\s$name\\s" $wiring]} {
      continue
    }
    incr compared
    if {[dict get $theirs $name] ne $shapes} {
      error "eco merge: via $name is defined otherwise in $block_def"
    }
  }
  puts "eco merge: $compared vias in use at the top and named in $block_def, each defined alike"
}
write_gds -tech [setting GDS_LAYER_TECH] -cells [concat [setting GDS_FILES] [setting BLOCK_GDS_FILES]] \
  -allow_empty {fakeram7_.*} -blocks engine $folder/$top.gds
