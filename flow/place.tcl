# ============================================================================
# place.tcl -- timing repair and legal placement after stitching
# ============================================================================

source flow/open.tcl

set enable [get_ports [setting SCAN_ENABLE]]

# Design repair with the chains in place
estimate_parasitics -placement
repair_design

# Setup repair reads signoff's func mode, with scan_en held at 0. Some cells
# then take conditional arcs that the flow's own mode leaves out.
set_case_analysis 0 $enable
repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN 0]
unset_case_analysis $enable

# Setup repair shrinks the scan enable tree, which func mode leaves
# untimed, so a second design repair restores its slews.
repair_design

# Spare gates for a later ECO
if {[setting SPARE_UNITS] ne ""} {
  source flow/spares.tcl
}

# Legal placement
detailed_placement
check_placement -verbose

# Slack summary
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 8_place
