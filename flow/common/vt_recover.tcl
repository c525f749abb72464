# Vt recovery on the routed database

# This session decides which standard cells move from SLVT and LVT to RVT,
# or from SLVT to LVT where RVT is too slow, while every path through the
# cell keeps VT_SETUP_MARGIN of setup slack at the slow corner and no pin
# on its nets passes VT_SLEW_LIMIT, where the level sets one. It writes the
# moves for vt_apply.tcl, which the final report sources, and no database,
# because the extraction rewrites the database's wires. Clock tree cells
# keep their Vt, so the tree's skew is unchanged. The three Vt of a cell
# share one layout, so the routing stands.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set margin [expr {[info exists ::env(VT_SETUP_MARGIN)] ? $::env(VT_SETUP_MARGIN) : 15.0}]
set block [ord::get_db_block]
set db [ord::get_db]

# Extract the routed parasitics and load them at each corner
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/vt_recover.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Read the SDC again on the routed parasitics where the level asks for it
# (VT_READ_SDC), since its port budgets count from the mean clock arrival and
# the SDC of the filled database keeps the global routes' budgets. In run r14
# this session read the top's setup as +15.2 ps and sign-off as -4.7 ps, on
# input paths whose budgets sign-off counted from the routed mean.
proc vt_read_sdc {} {
  if {[info exists ::env(VT_READ_SDC)] && $::env(VT_READ_SDC)} {
    set ::clock_tree_built 1
    read_sdc $::env(SMP_SDC_FILE)
    set_propagated_clock [all_clocks]
  }
}
vt_read_sdc

proc vt_count {} {
  set count {SL 0 L 0 R 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]
        && ![[$inst getMaster] isFiller] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      dict incr count $vt
    }
  }
  return $count
}

proc vt_status {label} {
  set count [vt_count]
  set total [tcl::mathop::+ {*}[dict values $count]]
  set power [sta::design_power [sta::cmd_scene]]
  puts [format "Vt recovery %s: SLVT %.1f%%, LVT %.1f%%, RVT %.1f%% of %d cells, setup WNS %.1f ps, hold WNS %.1f ps" \
    $label [expr {100.0 * [dict get $count SL] / $total}] [expr {100.0 * [dict get $count L] / $total}] \
    [expr {100.0 * [dict get $count R] / $total}] $total \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}

# Worst setup slack in ps through the outputs of an instance
proc vt_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

vt_status before

# The largest slew that a moved cell may leave on the pins of its nets at
# any corner, in ps, where the level sets one (VT_SLEW_LIMIT)
set ::vt_slew_limit [expr {[info exists ::env(VT_SLEW_LIMIT)] ? $::env(VT_SLEW_LIMIT) : 1e9}]
proc vt_slew_ok {inst} {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    foreach load [get_pins -of_objects $net] {
      if {[get_property $load slew_max] > $::vt_slew_limit} {
        return 0
      }
    }
  }
  return 1
}

# Every cell's master before any move, so that the moves can be written at the end
set ::vt_original {}
foreach inst [$block getInsts] {
  dict set ::vt_original [$inst getName] [[$inst getMaster] getName]
}

# Rank the candidates by their slack, most first
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base vt]} {
    continue
  }
  if {[$master isFiller] || [$inst isDoNotTouch] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} {
    lappend candidates [list [vt_slack $inst] $inst $base $vt]
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "Vt recovery: [llength $candidates] candidates"

# Move every candidate with slack to spare to RVT, or to LVT where RVT has
# no usable view, then read the parasitics again and take back the cells
# whose paths miss the margin or whose nets pass the slew limit, an SLVT
# cell to LVT first. A new master drops the parasitics of its nets, so they
# are read again after each round.
proc vt_reload {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The RVT XOR, XNOR and half adder cells have different timing arcs in
# their fast and slow views (STA-1111), so OpenSTA can't time them
proc vt_targets {base vt} {
  set targets [expr {$vt eq "SL" ? {R L} : {R}}]
  if {[regexp {^(XOR2|XNOR2|HA)} $base]} {
    set targets [lsearch -all -inline -not $targets R]
  }
  set masters {}
  foreach target $targets {
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$target]
    if {$master ne "NULL"} {
      lappend masters $master
    }
  }
  return $masters
}

set floor [expr {min($margin, 1e12 * [sta::worst_slack_cmd max])}]
set swapped {}
foreach candidate $candidates {
  lassign $candidate slack inst base vt
  set masters [vt_targets $base $vt]
  if {$slack < $margin || ![llength $masters] || ![vt_slew_ok $inst]} {
    continue
  }
  lappend swapped [list $inst [$inst getMaster] [lrange $masters 1 end]]
  $inst swapMaster [lindex $masters 0]
}
vt_reload $spef

for {set round 1} {$round <= 8} {incr round} {
  set kept {}
  set failing 0
  foreach entry $swapped {
    lassign $entry inst original others
    if {[vt_slack $inst] >= $margin && [vt_slew_ok $inst]} {
      lappend kept $entry
      continue
    }
    incr failing
    if {[llength $others]} {
      $inst swapMaster [lindex $others 0]
      lappend kept [list $inst $original [lrange $others 1 end]]
    } else {
      $inst swapMaster $original
    }
  }
  set swapped $kept
  vt_reload $spef
  puts [format "Vt recovery round %d: %d cells taken back, %d moved, setup WNS %.1f ps" $round $failing \
    [llength $swapped] [expr {1e12 * [sta::worst_slack_cmd max]}]]
  if {!$failing} {
    break
  }
}
set moved [llength $swapped]
if {1e12 * [sta::worst_slack_cmd max] < $floor} {
  error "Vt recovery: setup WNS below [format %.1f $floor] ps after recovery"
}
puts "Vt recovery: $moved cells moved"

# Where the level asks for it (VT_FIX), mend what the routed database still
# misses by Vt alone, since the three Vt of a cell share one layout and no
# wire changes: every cell on a failing setup path and every driver of a pin
# over its slew limit goes one Vt faster, and every cell on a failing hold
# path one Vt slower where its setup slack keeps the margin. Clock tree and
# dont_touch cells keep their Vt.
proc vt_step {inst direction} {
  set master [$inst getMaster]
  if {[$master isFiller] || [$inst isDoNotTouch]
      || ![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base vt]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return 0
  }
  set target [lindex $order $index]
  if {$target eq "R" && [regexp {^(XOR2|XNOR2|HA)} $base]} {
    return 0
  }
  set new [[ord::get_db] findMaster ${base}_ASAP7_75t_$target]
  if {$new eq "NULL"} {
    return 0
  }
  $inst swapMaster $new
  return 1
}

# The cells of the data paths that end with negative slack
proc vt_path_cells {min_max {slack_max 0}} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $slack_max] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![[$inst getMaster] isBlock]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return [dict values $cells]
}

# The drivers of the pins over their slew limit
proc vt_slew_drivers {} {
  set report $::env(RESULTS_DIR)/vt_slew.rpt
  sta::redirect_file_begin $report
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set drivers {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      dict set drivers [$inst getName] $inst
    }
  }
  close $file
  file delete $report
  return [dict values $drivers]
}

# Bring the port registers' clock arrivals into the window where the level
# gives one (VT_PORT_SKEW, ps), ahead of the fix, which then mends the timing
if {[info exists ::env(VT_PORT_SKEW)] && $::env(VT_PORT_SKEW) ne ""} {
  source $::env(FLOW_COMMON)/vt_port_skew.tcl
  vt_port_skew $spef $::env(VT_PORT_SKEW) $::env(VT_PORT_SKEW_GROUP)
}

# The port-skew moves shift the mean clock arrival a little
vt_read_sdc

# A hold miss whose data path has no cell left to slow (every cell RVT, or a
# bare scan hop from one register to the next) gets its capture register's
# clock earlier, where the level gives a group size (VT_HOLD_CLOCK_GROUP):
# the first clock cell on that register's clock path that serves at most
# that many registers, that lies on no clock path of the launching register,
# and that has a faster Vt goes one Vt faster. In run r14 the routed top's
# only hold miss (-1.9 ps at FF) was such a hop, from
# u_req_parse/act_write_data[44] QN straight to u_sampler/tag_q[6] SI.
proc vt_hold_clock_cells {group} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
    set end_inst [sta::sta_to_db_inst [get_cells -of_objects [$path_end pin]]]
    if {[[$end_inst getMaster] isBlock] || [$end_inst findITerm CLK] eq "NULL"} {
      continue
    }
    set start_inst ""
    set movable 0
    foreach point [get_property $path_end points] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
      if {$start_inst eq "" && [[$inst getMaster] isSequential]} {
        set start_inst $inst
      } elseif {$inst ne $end_inst && [regexp {_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName]]} {
        set movable 1
      }
    }
    if {$movable} {
      continue
    }
    set launch {}
    if {$start_inst ne "" && [$start_inst findITerm CLK] ne "NULL"} {
      foreach cell [vt_clock_path_cells $start_inst 1000000] {
        dict set launch [$cell getName] 1
      }
    }
    foreach cell [vt_clock_path_cells $end_inst $group] {
      if {[dict exists $launch [$cell getName]]} {
        break
      }
      if {[regexp {_ASAP7_75t_(L|R)$} [[$cell getMaster] getName]]} {
        dict set cells [$cell getName] [list $cell [get_full_name [$path_end pin]] [expr {1e12 * [$path_end slack]}]]
        break
      }
    }
  }
  return [dict values $cells]
}
if {[info exists ::env(VT_HOLD_CLOCK_GROUP)] && $::env(VT_HOLD_CLOCK_GROUP) ne ""} {
  if {[info procs vt_clock_path_cells] eq ""} {
    source $::env(FLOW_COMMON)/vt_port_skew.tcl
  }
  if {![info exists ::vt_sink_counts]} {
    set ::vt_sink_counts {}
  }
}

# Setup paths count as failing under VT_FIX_SETUP_MARGIN (ps), since
# sign-off counts the port budgets from the routed clock's mean arrival
set fix_margin [expr {[info exists ::env(VT_FIX_SETUP_MARGIN)] ? $::env(VT_FIX_SETUP_MARGIN) : 0}]
if {[info exists ::env(VT_FIX)] && $::env(VT_FIX)} {
  for {set round 1} {$round <= 3} {incr round} {
    set faster 0
    foreach inst [concat [vt_path_cells max $fix_margin] [vt_slew_drivers]] {
      incr faster [vt_step $inst faster]
    }
    set slower 0
    foreach inst [vt_path_cells min] {
      if {[vt_slack $inst] >= $margin && [vt_step $inst slower]} {
        incr slower
        lappend ::vt_held $inst
      }
    }
    set clock_faster 0
    if {[info exists ::env(VT_HOLD_CLOCK_GROUP)] && $::env(VT_HOLD_CLOCK_GROUP) ne ""} {
      foreach entry [vt_hold_clock_cells $::env(VT_HOLD_CLOCK_GROUP)] {
        lassign $entry cell pin slack
        if {[vt_clock_step $cell faster]} {
          incr clock_faster
          puts [format "Vt fix: clock cell %s faster, to %s, for %s at %.1f ps of hold" [$cell getName] \
            [[$cell getMaster] getName] $pin $slack]
        }
      }
    }
    vt_reload $spef
    # Take back a slower cell whose setup slack fell under the margin
    set back 0
    foreach inst [expr {[info exists ::vt_held] ? $::vt_held : {}}] {
      if {[vt_slack $inst] < $margin} {
        vt_step $inst faster
        incr back
      }
    }
    set ::vt_held {}
    if {$back} {
      vt_reload $spef
    }
    puts [format "Vt fix round %d: %d cells faster, %d slower, %d clock cells faster, %d taken back, setup WNS %.1f ps, hold WNS %.1f ps, %d slew violations" \
      $round $faster $slower $clock_faster $back [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
      [sta::max_slew_violation_count]]
    if {!$faster && !$slower && !$clock_faster} {
      break
    }
  }
}

vt_status after
file delete $spef

# Write the moves: every cell whose master differs from the routed database's
set list [open $::env(RESULTS_DIR)/vt_moves.tcl w]
puts $list "# Vt moves, written by flow/common/vt_recover.tcl"
set moves 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $::vt_original $name] && [dict get $::vt_original $name] ne [[$inst getMaster] getName]} {
    puts $list [list vt_move $name [[$inst getMaster] getName]]
    incr moves
  }
}
close $list
puts "Vt recovery: $moves moves in $::env(RESULTS_DIR)/vt_moves.tcl"
