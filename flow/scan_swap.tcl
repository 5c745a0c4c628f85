# ============================================================================
# scan_swap.tcl -- every plain flop becomes its scan twin
# ============================================================================

source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable net
set enable [[$block findBTerm [setting SCAN_ENABLE]] getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block [setting SCAN_ENABLE]]
  [$block findBTerm [setting SCAN_ENABLE]] connect $enable
}

# The reset synchronizers' flops have an asynchronous clear and no scan
# twin. This pattern leaves them plain and out of the chains.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Swap for scan twins
set swapped 0
foreach inst $flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  $inst rename "$name.plain"
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  incr swapped
}

puts "scan: $swapped flops swapped for scan flops"
save_stage 5_scan
