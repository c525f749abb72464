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

estimate_parasitics -global_routing
grt_status before
for {set round 1} {$round <= 3} {incr round} {
  repair_design_helper
  grt_incremental
  repair_timing_helper -setup
  repair_timing_helper -hold
  grt_incremental
  grt_status "round $round"
  if {[sta::max_slew_violation_count] == 0} {
    break
  }
}
