# ============================================================================
# report.tcl -- timing and size for one corner and mode
# ============================================================================

source flow/open.tcl

set block [ord::get_db_block]
set folder [setting RESULTS_DIR]
set mode [setting DET_SDC_MODE]
set file $folder/timing_${mode}_$corner.rpt

estimate_parasitics -placement

# Instances by threshold flavour
set counts [dict create L 0 SL 0 R 0]
set cells 0
set area 0.0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}

# Summary, then the worst paths
set out [open $file w]
puts $out "level      [setting DESIGN_TOP]"
puts $out "mode       $mode"
puts $out "corner     $corner"
puts $out [format "setup_wns  %.1f ps" [worst_slack -max]]
puts $out [format "setup_tns  %.1f ps" [total_negative_slack -max]]
puts $out [format "hold_wns   %.1f ps" [worst_slack -min]]
puts $out "cells      $cells"
puts $out [format "cell_area  %.1f um2" $area]
dict for {flavour count} $counts {
  puts $out [format "vt_%-7s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / max(1, $cells)}]]
}
close $out

report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} -digits 1 >> $file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
