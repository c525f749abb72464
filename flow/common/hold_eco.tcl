# Hold ECO on the routed database

# The detailed route sources this after the router's own passes where the
# level sets HOLD_ECO_MARGIN. Each round times the extracted wires at both
# corners, puts one hold buffer straight ahead of every endpoint under the
# margin whose setup allows it, places the new buffers with every other cell
# locked, and routes the changed nets in the same session, so that the router
# keeps its routed design and takes up only the changes. No clock cell
# changes. In run r15 the last hold miss of the routed top (-1.9 ps at FF on
# a bare scan hop) was mended by the Vt of a clock leaf buffer instead, which
# moved every register on that leaf. Routed again in a session of its own,
# the top read 305,544 routing violations a tenth of the way through, and the
# tile, with the guides of the changed nets alone, 210 at seven tenths.
source $::env(FLOW_COMMON)/mend_hold.tcl
set ::eco_block [ord::get_db_block]
set ::eco_margin $::env(HOLD_ECO_MARGIN)
set ::eco_rounds [expr {[info exists ::env(HOLD_ECO_ROUNDS)] ? $::env(HOLD_ECO_ROUNDS) : 2}]

# Extract the routed wires in a session of their own, load them at every
# corner, and read the SDC again, so that the port budgets count from the
# routed mean clock arrival. Extraction in this session would rewrite the
# wires under the router: in run r08 a routed-database repair that did so
# saw 761,778 routing violations a fifth of the way through.
proc eco_time {label} {
  set database $::env(RESULTS_DIR)/hold_eco.odb
  set spef $::env(RESULTS_DIR)/hold_eco.spef
  orfs_write_db $database
  exec env ECO_DATABASE=$database ECO_SPEF=$spef openroad -exit -no_splash -threads $::env(NUM_CORES) \
    $::env(FLOW_COMMON)/eco_extract.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $database $spef
  set ::clock_tree_built 1
  read_sdc $::env(SMP_SDC_FILE)
  set_propagated_clock [all_clocks]
  set under [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::eco_margin]]
  puts [format "Hold ECO %s: setup WNS %.1f ps, hold WNS %.1f ps, %d endpoints under %s ps of hold" $label \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] $under $::eco_margin]
  return $under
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

# Route the nets of the new buffers, and the nets that they cut, again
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
  detailed_route {*}$::all_args
  puts "Hold ECO: [dict size $nets] nets routed again"
}

# Configure the global router as the flow does, for the new buffers' guides
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
set_propagated_clock [all_clocks]
orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb
set added 0
for {set round 1} {$round <= $::eco_rounds} {incr round} {
  if {![eco_time "round $round"]} {
    break
  }
  global_route -start_incremental
  mend_hold $::eco_margin 1 -placement holdeco_$round
  set buffers [lmap inst [$::eco_block getInsts] {
    if {[string match holdeco_${round}_* [$inst getName]]} {$inst getName} else continue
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
