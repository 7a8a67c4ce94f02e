# The constraints are read again with the tree in place, so that port
# budgets count from the propagated clock.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
# CTS_REPAIR_HOLD = 0 leaves hold to the repair on the extracted layout
if {[info exists ::env(CTS_REPAIR_HOLD)] && $::env(CTS_REPAIR_HOLD) == 0} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose

# after repair
report_worst_slack -max
report_worst_slack -min
report_tns
