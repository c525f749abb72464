# Repair after the clock tree

# Balance the gated branches where the level asks for it
if {[env_var_exists_and_non_empty CTS_BALANCE_CELLS]} {
  source $::env(FLOW_COMMON)/balance_clock.tcl
}

# Buffer the bare scan hops between clock leaves where the level asks for it
if {[env_var_exists_and_non_empty SCAN_HOP_CELL]} {
  source $::env(FLOW_COMMON)/scan_hops.tcl
}

# Read the SDC again, so port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SMP_SDC_FILE)
estimate_parasitics -placement

# Repair setup, then hold at both corners, and legalize
repair_timing_helper -setup
if {[env_var_exists_and_non_empty MEND_HOLD_CELL]} {
  source $::env(FLOW_COMMON)/mend_hold.tcl
  repair_timing_helper -hold
  mend_hold $::env(HOLD_SLACK_MARGIN) 10 -placement
} else {
  repair_timing_helper -hold
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
