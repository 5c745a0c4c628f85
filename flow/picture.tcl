# ============================================================================
# picture.tcl -- layout picture of a placed level
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory {fakeram7_64x28 fakeram7_64x21 fakeram7_64x256} {
  read_lef $platform/lef/$memory.lef
}
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
  read_lef $::env(BLOCK_LEF)
}
read_def $::env(PICTURE_DEF)

# cells and macros only; the grid would hide them
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Layers/* false} \
  -display_option {Instances/* true} \
  $::env(PICTURE_FILE)
