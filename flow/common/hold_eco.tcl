# Hold ECO on the routed database

# The fill stage sources this ahead of the fillers where the level sets
# HOLD_ECO_MARGIN. A round times the routed wires at both corners, puts a
# chain of hold buffers straight ahead of every endpoint under the margin at
# FF whose setup allows it, places the new buffers with every other cell
# locked, and routes the changed nets by an incremental global route and a
# detailed route with every net's guides. No clock cell changes for hold. In
# run r15 the last hold miss of the routed top (-1.9 ps at FF on a bare scan
# hop) was mended by the Vt of a clock leaf buffer instead, which moved every
# register on that leaf. Given only the changed nets' guides, the router
# stalled at about 580 violations in its third pass (run r16), since it can
# move no other net out of the new buffers' way.
set ::eco_block [ord::get_db_block]
set ::eco_margin $::env(HOLD_ECO_MARGIN)
set ::eco_rounds [expr {[info exists ::env(HOLD_ECO_ROUNDS)] ? $::env(HOLD_ECO_ROUNDS) : 1}]

# Extract the routed wires in a session of their own, load them at every
# corner, and read the SDC again, so that the port budgets count from the
# routed mean clock arrival. Extraction in this session would rewrite the
# wires under the router: in run r08 a routed-database repair that did so
# saw 761,778 routing violations a fifth of the way through.
proc eco_time {label} {
  set database $::env(RESULTS_DIR)/hold_eco.odb
  set ::eco_spef $::env(RESULTS_DIR)/hold_eco.spef
  orfs_write_db $database
  exec env ECO_DATABASE=$database ECO_SPEF=$::eco_spef openroad -exit -no_splash -threads $::env(NUM_CORES) \
    $::env(FLOW_COMMON)/eco_extract.tcl >@ stdout 2>@ stderr
  file delete $database
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::eco_spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SMP_SDC_FILE)
  set_propagated_clock [all_clocks]
  return [eco_count $label]
}

# Count the endpoints under the margin
proc eco_count {label} {
  set under [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::eco_margin]]
  puts [format "Hold ECO %s: setup WNS %.1f ps, hold WNS %.1f ps, %d endpoints under %s ps of hold" $label \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] $under $::eco_margin]
  return $under
}

# Put a chain of hold buffers ahead of every endpoint under the margin, one
# buffer for each HOLD_ECO_STEP ps that it lacks, where its setup slack keeps
# 40 ps over the chain's delay at SS (HOLD_ECO_SETUP_STEP ps a buffer). One
# buffer an endpoint, as the mend after the tree puts, left endpoints under
# the margin for a second round, and every round costs a detailed route.
proc eco_buffers {name} {
  set cell $::env(MEND_HOLD_CELL)
  set step $::env(HOLD_ECO_STEP)
  set setup_step $::env(HOLD_ECO_SETUP_STEP)
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $::eco_margin] {
    if {![[$path_end pin] is_top_level_port]} {
      dict set ends [get_full_name [$path_end pin]] [expr {1e12 * [$path_end slack]}]
    }
  }

  # Query setup only once the hold list is copied, since a new query frees the old paths
  set setup {}
  if {[dict size $ends]} {
    foreach path_end [find_timing_paths -path_delay max -to [get_pins [dict keys $ends]] \
                        -group_path_count 100000 -endpoint_path_count 1] {
      dict set setup [get_full_name [$path_end pin]] [expr {1e12 * [$path_end slack]}]
    }
  }
  set count 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {pin slack} $ends {
    set chain [expr {int(ceil(($::eco_margin - $slack) / $step))}]
    if {[dict exists $setup $pin]} {
      set room [expr {int(floor(([dict get $setup $pin] - 40.0) / $setup_step))}]
      if {$room < $chain} {
        puts [format "Hold ECO: %s at %.1f ps of hold gets %d of %d buffers, %.1f ps of setup slack" $pin $slack \
          [expr {max(0, $room)}] $chain [dict get $setup $pin]]
        set chain $room
      }
    }
    set location [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation]
    set location [lmap value $location {expr {$value / double($dbu)}}]
    for {set index 0} {$index < $chain} {incr index} {
      set buffer ${name}_[incr count]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name $buffer -net_name ${buffer}_net \
        -location $location
    }
  }
  puts "Hold ECO: $count buffers ahead of [dict size $ends] endpoints"
}

# Lock every placed cell, so that legalization moves only the new buffers
proc eco_place {buffers} {
  set locked {}
  foreach inst [$::eco_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach name $buffers {
    [$::eco_block findInst $name] setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Route the nets of the new buffers, and the nets that they cut, again, with
# the other nets' guides kept so that the router may move them. Where the
# level sets HOLD_ECO_ROUTE_ALL, every signal and clock net's wires go, and
# the detailed route starts again from the guides. Routing only the changed
# nets, the router recomputes every pin's access points but keeps the other
# nets' wires, which end on the old ones: in run r20 the third pass of the
# top's ECO route met such a wire on a flop's scan enable pin, untouched by
# the round, whose new access points all lay outside the worker, and stopped
# with DRT-1231.
proc eco_route {buffers} {
  set nets {}
  foreach name $buffers {
    foreach iterm [[$::eco_block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_eco.rpt
  if {[env_var_equals HOLD_ECO_ROUTE_ALL 1]} {
    set cleared 0
    foreach net [$::eco_block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr cleared
        }
      }
    }
    puts "Hold ECO: wires of $cleared more nets cleared, every net routed again from its guides"
  }

  # Route them with the flow's settings
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $::env(REPORTS_DIR)/hold_eco_drc.rpt -verbose 1 {*}$route_args
  puts "Hold ECO: [dict size $nets] nets routed again"
}

# Configure the global router as the flow does, for the new buffers' guides
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
set_propagated_clock [all_clocks]
set added 0
for {set round 1} {$round <= $::eco_rounds} {incr round} {
  set under [eco_time "round $round"]

  # Let the level tune its clock by Vt on the routed wires first, where it
  # has a step for that (eco_clock_tune), since the clock moves hold
  if {$round == 1 && [info procs ::eco_clock_tune] ne ""} {
    ::eco_clock_tune $::eco_spef
    set under [eco_count "round 1 after the clock tune"]
  }
  if {!$under} {
    break
  }
  global_route -start_incremental
  # Take the new buffers as the instances that the round adds, since the
  # resizer names a buffer inside a module with the module's path
  set before {}
  foreach inst [$::eco_block getInsts] {
    dict set before [$inst getName] 1
  }
  eco_buffers holdeco_$round
  set buffers [lmap inst [$::eco_block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    $inst getName
  }]
  if {![llength $buffers]} {
    global_route -end_incremental
    break
  }
  incr added [llength $buffers]
  eco_place $buffers
  eco_route $buffers
}
puts "Hold ECO: $added hold buffers placed and routed"
eco_time after
file delete $::eco_spef
