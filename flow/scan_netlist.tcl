# ============================================================================
# scan_netlist.tcl -- stitched netlist of a placed DEF
# ============================================================================

foreach lef [string trim $::env(LEF_FILES)] {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances to $::env(NETLIST_OUT)"
