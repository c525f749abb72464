# Hold mend

# repair_timing -hold can stall on a few endpoints: after run r09 it spent
# 5,300 iterations on u_reset/edge_rst_n, an input port path, and gave up at
# -71 ps (RSZ-0064). On the global routes it spent over 300 iterations at
# -0.3 ps on one endpoint, at about 1.5 s an iteration, and -max_iterations
# did not bound it. Each round here puts one hold buffer straight ahead of
# every endpoint still under the margin, where the endpoint has the setup
# slack for it.
proc mend_hold {margin rounds estimate {prefix mendhold}} {
  set cell $::env(MEND_HOLD_CELL)
  set setup_reserve 40.0
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      if {![[$path_end pin] is_top_level_port]} {
        lappend ends [get_full_name [$path_end pin]]
      }
    }

    # Query setup only once the hold list is copied, since a new query frees the old paths
    set short {}
    if {[llength $ends]} {
      foreach path_end [find_timing_paths -path_delay max -to [get_pins $ends] -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $setup_reserve] {
        set pin [get_full_name [$path_end pin]]
        dict set short $pin [expr {1e12 * [$path_end slack]}]
      }
    }
    set pins {}
    foreach pin $ends {
      if {[dict exists $short $pin]} {
        puts [format "mend_hold: %s left, %.1f ps of setup slack" $pin [dict get $short $pin]]
      } else {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      break
    }
    foreach pin $pins {
      set name ${prefix}_[incr added]
      set location [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net \
        -location [lmap value $location {expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}}]
    }
    estimate_parasitics $estimate
    puts "mend_hold: round $round, [llength $pins] endpoints under $margin ps, hold WNS\
      [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps after"
  }
  puts "mend_hold: $added buffers"
  return $added
}
