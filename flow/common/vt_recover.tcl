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

vt_status after
file delete $spef

# Write the moves
set list [open $::env(RESULTS_DIR)/vt_moves.tcl w]
puts $list "# Vt moves, written by flow/common/vt_recover.tcl"
foreach entry $swapped {
  set inst [lindex $entry 0]
  puts $list [list vt_move [$inst getName] [[$inst getMaster] getName]]
}
close $list
puts "Vt recovery: $moved moves in $::env(RESULTS_DIR)/vt_moves.tcl"
