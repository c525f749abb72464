# Repair after global routing, on the final global routes

# The flow repairs slew and timing on the global routes, then routes the
# changed nets again, and doesn't look at them after that. On the top (run
# r07) those new routes left SRAM write data nets at up to 676 ps of slew by
# their global-route estimate, against 320 ps allowed, which detailed routing
# confirmed (543 ps). This step estimates again and repeats repair and
# incremental routing until no slew is over, for at most three rounds, and
# repairs setup and hold once more in between.

proc grt_incremental {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
  estimate_parasitics -global_routing
}

proc grt_status {label} {
  puts [format "Global route repair %s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew violations" \
    $label [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
    [sta::max_slew_violation_count]]
}

# Repair hold, then mend what the repair leaves where the level asks for it.
# Each mend buffer on the global routes reroutes its nets at once: in run
# r12 the mend alone took 70 minutes for 1,867 endpoints, so it only takes
# the last few here, in two rounds.
proc grt_hold {} {
  repair_timing_helper -hold
  if {[env_var_exists_and_non_empty MEND_HOLD_CELL]} {
    source $::env(FLOW_COMMON)/mend_hold.tcl
    mend_hold $::env(HOLD_SLACK_MARGIN) 2 -global_routing
  }
}

# Read the SDC again on the current estimate, so that the port budgets count
# from the mean clock arrival of the global routes. The SDC written after the
# tree keeps the budgets of the tree's estimate, and in run r12 the global
# routes put the mean register arrival 153 ps later at SS.
proc grt_read_sdc {} {
  set ::clock_tree_built 1
  read_sdc $::env(SMP_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Repair hold from the inputs with more margin where the level asks for it.
# Their paths are long wires, whose global-route estimate was slower than
# the routed extraction: in run r08 the path from req_data[62] lost 23 ps of
# hold at the fast corner from here to the routed database. The min input
# delays are lowered for the repair only, and the SDC is read again after it.
proc grt_repair_hold {} {
  if {![env_var_exists_and_non_empty GRT_REPAIR_INPUT_HOLD_MARGIN]} {
    grt_hold
    return
  }
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  set outside [at_mean_arrival [get_name [lindex [all_clocks] 0]]]
  set_input_delay {*}$outside -min [expr {-$::env(GRT_REPAIR_INPUT_HOLD_MARGIN)}] [all_inputs -no_clocks]
  grt_hold
  grt_read_sdc
}

# Repair slew with a margin where the level asks for it, since the detailed
# route made some long nets slower than their estimate here (run r08: a
# 156 um net from 275 ps to 344 ps)
if {[env_var_exists_and_non_empty GRT_REPAIR_SLEW_MARGIN]} {
  set ::env(SLEW_MARGIN) $::env(GRT_REPAIR_SLEW_MARGIN)
}

# Repair slew and capacitance, and buffer long wires where the level gives a
# longest wire. In run r10 a 215 um net into a port register passed here and
# came out of detailed routing at 385 ps of slew against 320 allowed, the only
# slew miss of the routed top; of its 53,821 driven signal nets, 76 reached beyond
# 140 um from their driver.
proc grt_repair_design {} {
  if {![env_var_exists_and_non_empty GRT_REPAIR_MAX_WIRE_LENGTH]} {
    repair_design_helper
    return
  }
  set args [list -verbose -max_wire_length $::env(GRT_REPAIR_MAX_WIRE_LENGTH)]
  append_env_var args CAP_MARGIN -cap_margin 1
  append_env_var args SLEW_MARGIN -slew_margin 1
  log_cmd repair_design {*}$args
}

estimate_parasitics -global_routing
grt_read_sdc
grt_status before
for {set round 1} {$round <= 3} {incr round} {
  grt_repair_design
  grt_incremental
  repair_timing_helper -setup
  grt_repair_hold
  grt_incremental
  grt_read_sdc
  grt_status "round $round"
  if {[sta::max_slew_violation_count] == 0} {
    break
  }
}
