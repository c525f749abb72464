# Top repair after the clock tree

source $::env(FLOW_LEVEL)/clock_report.tcl
clock_report built

set block [ord::get_db_block]
set ::clock [get_name [lindex [all_clocks] 0]]

# Rename the clock gates that the tree builder cloned, and their output nets.
# The builder puts clone_1_ ahead of the original's hierarchical name, so
# the name has a hierarchy level that doesn't exist, and a tool that reads
# the SPEF back can't find the instance or the net.
set clone_gates 0
foreach inst [$block getInsts] {
  if {![string match $::env(CTS_GATE_CELLS) [[$inst getMaster] getName]]
      || ![string match clone_* [$inst getName]]} {
    continue
  }
  set name clkgate_clone_[incr clone_gates]
  puts "post_cts: [$inst getName] renamed $name"
  $inst rename $name
  [[$inst findITerm GCLK] getNet] rename ${name}_net
}

# Buffer the nets behind the clock gates that the tree builder cloned for
# far groups of registers, since it leaves them unbuffered. The registers are
# split at the median of their longer side until each run has at most 16
# registers within 40 um (x plus y), so that no run reaches across an SRAM,
# and each run gets a leaf buffer at its middle.
proc split_sinks {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 16 && $x_span + $y_span <= 40000} {
    return [list $sinks]
  }
  set index [expr {$x_span >= $y_span ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] \
                 [split_sinks [lrange $sorted $half end]]]
}

# Centre of a run of registers
proc run_centre {run} {
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $run {lindex $sink 1}]] / double([llength $run]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $run {lindex $sink 2}]] / double([llength $run]))}]
  return [list $x $y]
}

# Put a leaf buffer of a run of registers at its centre, fed from a net
proc leaf_buffer {name master feed run} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set leaf_net [odb::dbNet_create $block ${name}_net]
  $leaf_net setSigType CLOCK
  $buffer setLocation {*}[run_centre $run]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf_net
  foreach sink $run {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $leaf_net
  }
}

set leaf_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set clone_leaves 0
foreach inst [$block getInsts] {
  if {![string match $::env(CTS_GATE_CELLS) [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {![string match clkgate_clone_* [$net getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set runs [split_sinks $sinks]
  foreach run $runs {
    leaf_buffer clkleaf_clone_[incr clone_leaves] $leaf_master $net $run
  }
  puts "post_cts: [llength $sinks] registers behind [$inst getName] on [llength $runs] leaf buffers"
}

# Split the leaf nets that reach too far. Below small clock gates the tree
# builder can leave a leaf net over registers up to 100 um apart (run r08:
# all 49 register clock pins over 60 ps at TT sat on five such nets, the worst
# at 96.6 ps). The registers of such a net are split as above, and each run
# after the first gets a copy of the leaf buffer on the same input net, so
# that every register keeps its number of clock levels.
#
# The builder can also leave a leaf buffer far from a compact cluster (run
# r09: 176 pins over 60 ps, the worst net's buffer 45 um from its registers).
# Every leaf buffer that drives registers alone therefore moves to the centre
# of its first run, and the builder's dummy loads on its net move with it.
#
# The scan lockup latches count as registers here. In run r10 the eight
# lockups after tile 12 shared a leaf net with three flops, 38 um from its
# buffer, and were the eight worst clock pins at TT (76.9 ps, limit 60): the
# net was passed over because a latch counted as some other load.
set leaf_copies 0
set leaf_moves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set sinks {}
  set dummies {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match {SDF*} [[$load getMaster] getName]] || [string match {DLL*} [[$load getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    } elseif {[string match clkload* [$load getName]]} {
      lappend dummies $load
    } else {
      incr others
    }
  }
  if {![llength $sinks] || $others} {
    continue
  }
  set runs [split_sinks $sinks]
  set feed [[$inst findITerm A] getNet]
  foreach run [lrange $runs 1 end] {
    leaf_buffer clkleaf_far_[incr leaf_copies] [$inst getMaster] $feed $run
  }
  $inst setLocation {*}[run_centre [lindex $runs 0]]
  foreach dummy $dummies {
    $dummy setLocation {*}[run_centre [lindex $runs 0]]
  }
  incr leaf_moves
  if {[llength $runs] > 1} {
    puts "post_cts: [llength $sinks] registers on [$net getName] split over [llength $runs] leaf buffers"
  }
}
puts "post_cts: $leaf_moves leaf buffers moved to their registers, $leaf_copies added for far registers"
estimate_parasitics -placement

# Give each SRAM pair a leaf buffer of its own in the channel between its two
# clock pins, fed by a buffer of its own beside the nearest column's delay
# root. The balance below then delays the pair ahead of its leaf buffer to the
# registers. In run r15 each SRAM hung on the feed net of the nearest register
# leaf buffer, up to 134 um away, and on the global routes the SRAM pins came
# 15 to 35 ps after the register mean at FF, against 0 to 12 ps by this
# stage's estimate.
set sram_pins {}
foreach entry $::sram_clock_pins {
  set iterm [[$block findInst [lindex $entry 0]] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  lappend sram_pins [list $iterm $pin_x $pin_y]
}
set sram_pins [lsort -integer -index 1 $sram_pins]
set pairs {}
while {[llength $sram_pins]} {
  set sram_pins [lassign $sram_pins first]
  set second [lindex $sram_pins 0]
  if {[llength $second] && [lindex $second 1] - [lindex $first 1] < 20000
      && abs([lindex $second 2] - [lindex $first 2]) < 20000} {
    set sram_pins [lrange $sram_pins 1 end]
    lappend pairs [list $first $second]
  } else {
    lappend pairs [list $first]
  }
}

set pair_count 0
foreach pair $pairs {
  lassign [run_centre $pair] pair_x pair_y
  set column [column_of [expr {$pair_x / 1000.0}]]
  set root [$block findInst [dict get $::column_roots $column]]
  set name clkleaf_sram_[incr pair_count]
  set feed_buffer [odb::dbInst_create $block $leaf_master clksram_feed_$pair_count]
  set feed_net [odb::dbNet_create $block clksram_feed_${pair_count}_net]
  $feed_net setSigType CLOCK
  $feed_buffer setLocation {*}[$root getLocation]
  $feed_buffer setPlacementStatus PLACED
  [$feed_buffer findITerm A] connect [[$root findITerm Y] getNet]
  [$feed_buffer findITerm Y] connect $feed_net
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation $pair_x $pair_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  foreach sink $pair {
    [lindex $sink 0] connect $net
  }
  foreach item [list [[$root findITerm Y] getNet] $feed_net $net] {
    est::estimate_parasitic_net [sta::find_net [$item getName]]
  }
  puts [format "post_cts: %s on %s, fed from column %d, %.1f um away" \
    [join [lmap sink $pair {[[lindex $sink 0] getInst] getName}] " and "] $name $column \
    [expr {(abs($pair_x - [lindex [$root getLocation] 0]) + abs($pair_y - [lindex [$root getLocation] 1])) / 1000.0}]]
}

# Give each tile clock pin a buffer of its own, 2 um from the pin towards
# its column's node, so that the pin sees a sharp edge. The tile's timing view
# assumes an ideal edge at the pin, and the balance delays each pin ahead of
# its own buffer. In run r09 the delay cells that drove the pins left up to
# 120 ps of slew at SS, the tiles' registers in flat timing came about 20 ps
# after the pin arrival plus the view's insertion delay, and the flat mean
# clock arrival, from which the port budgets count, moved with them. Like the
# SRAMs' leaf buffers, these stay free of dont_touch, since the balance puts
# its delay cells ahead of them.
set ::column_tile_pins {}
set dbu [$block getDbUnitsPerMicron]
dict for {column node_name} $::column_nodes {
  set node [$block findNet $node_name]
  lassign [[[$node getFirstOutput] getInst] getLocation] node_x node_y
  set tile_iterms [lmap iterm [$node getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "smp_tile"} continue
    set iterm
  }]
  foreach iterm $tile_iterms {
    set tile [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set step [expr {$node_y > $pin_y ? 2 * $dbu : -2 * $dbu}]
    set name clkpin_$tile
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $buffer setLocation $pin_x [expr {$pin_y + $step}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $node
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    dict lappend ::column_tile_pins $column $tile/clk
    foreach item [list $node $net] {
      est::estimate_parasitic_net [sta::find_net [$item getName]]
    }
  }
  puts "post_cts: column $column, [llength $tile_iterms] tile clock pins on buffers of their own"
}

# Mean arrival of a list of pins at each corner in ps, with an offset per corner
proc mean_arrivals {pins {offsets {}}} {
  set sums {}
  foreach pin $pins {
    set pin [get_pins $pin]
    get_property $pin arrival_max_rise
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {corner time} [dict get $arrival $::clock] {
      set offset [expr {[dict exists $offsets $corner] ? [dict get $offsets $corner] : 0.0}]
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + 1e12 * $time + $offset}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $pins]}}]
}

# Register and latch clock pins below a clock net, through buffers and clock gates
proc register_pins_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pins {*}[register_pins_below [$output getNet]]
      }
    } elseif {[string match SDF* $master] || [string match DLL* $master]} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# Delay each column's register root to the arrival of the tiles' registers,
# with a chain of buffers whose count of each kind fits both corners
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set chain_cells $::env(CTS_COLUMN_CELLS)
set ::chain_count 0

proc tile_offsets {} {
  set offsets {}
  foreach corner $::env(CORNERS) {
    dict set offsets $corner [tile_insertion $corner]
  }
  return $offsets
}

# Shortfall of a column's registers against its tiles' registers, per corner
proc column_shortfall {column} {
  set root [dict get $::column_roots $column]
  set tiles [dict get $::column_tile_pins $column]
  set registers [register_pins_below [[[[ord::get_db_block] findInst $root] findITerm Y] getNet]]
  set tile_means [mean_arrivals $tiles [tile_offsets]]
  set register_means [mean_arrivals $registers]
  return [dict map {corner mean} $tile_means {expr {$mean - [dict get $register_means $corner]}}]
}

# Put one buffer ahead of the column's register root
proc column_insert {column cell} {
  set block [ord::get_db_block]
  set load [[$block findInst [dict get $::column_roots $column]] findITerm A]
  set upstream [$load getNet]
  set name [format "clkcolumn_%d_%d" $column [incr ::chain_count]]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $inst setLocation {*}[[$load getInst] getLocation]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $upstream
  $load disconnect
  $load connect $net
  [$inst findITerm Y] connect $net
  foreach item [list $upstream $net] {
    est::estimate_parasitic_net [sta::find_net [$item getName]]
  }
  lappend ::clock_structure $name
  return $name
}

# Measure the delay of each chain cell at each corner, in place
set probe_column 0
set probe [column_insert $probe_column [lindex $chain_cells 0]]
set ::cell_delays {}
foreach cell $chain_cells {
  [$block findInst $probe] swapMaster [[ord::get_db] findMaster $cell]
  est::estimate_parasitic_net [sta::find_net ${probe}_net]
  set input [mean_arrivals [list $probe/A]]
  set output [mean_arrivals [list $probe/Y]]
  dict set ::cell_delays $cell [dict map {corner time} $output {expr {$time - [dict get $input $corner]}}]
  puts "post_cts: chain cell $cell adds [dict get $::cell_delays $cell] ps"
}
set inst [$block findInst $probe]
set upstream [[$inst findITerm A] getNet]
set load [[$block findInst [dict get $::column_roots $probe_column]] findITerm A]
$load disconnect
$load connect $upstream
set probe_net [$block findNet ${probe}_net]
odb::dbInst_destroy $inst
odb::dbNet_destroy $probe_net
est::estimate_parasitic_net [sta::find_net [$upstream getName]]
set ::clock_structure [lrange $::clock_structure 0 end-1]

# Pick the counts of each chain cell with the least error over the corners
proc chain_fit {shortfall} {
  set best {}
  set best_error 1e9
  set cells [dict keys $::cell_delays]
  set counts [lrepeat [llength $cells] 0]
  while 1 {
    set error 0.0
    dict for {corner need} $shortfall {
      set sum 0.0
      foreach cell $cells count $counts {
        set sum [expr {$sum + $count * [dict get $::cell_delays $cell $corner]}]
      }
      set error [expr {max($error, abs($need - $sum))}]
    }
    if {$error < $best_error} {
      set best_error $error
      set best $counts
    }
    # Step to the next combination of up to 12 cells of each kind
    set position 0
    while {$position < [llength $counts]} {
      lset counts $position [expr {[lindex $counts $position] + 1}]
      if {[lindex $counts $position] <= 12} {
        break
      }
      lset counts $position 0
      incr position
    }
    if {$position == [llength $counts]} {
      break
    }
  }
  return [list $best $best_error]
}

dict for {column root} $::column_roots {
  set shortfall [column_shortfall $column]
  lassign [chain_fit $shortfall] counts error
  foreach cell [dict keys $::cell_delays] count $counts {
    for {set index 0} {$index < $count} {incr index} {
      column_insert $column $cell
    }
  }
  set after [column_shortfall $column]
  puts [format "post_cts: column %d short by %s ps, chain %s, then %s ps" $column \
    [dict map {corner value} $shortfall {format %.1f $value}] $counts \
    [dict map {corner value} $after {format %.1f $value}]]
}
global_connect
set_dont_touch [get_cells $::clock_structure]
detailed_placement
if {[info exists ::env(CTS_PROBE)]} {
  clock_report columns
  orfs_write_db $::env(RESULTS_DIR)/4_probe.odb
}

# Tile clock pins count with the tile's insertion delay, SRAM pins as they are
proc ::balance_macro_offset {pin corner} {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "smp_tile"} {
    return [tile_insertion $corner]
  }
  return 0.0
}

source $::env(FLOW_COMMON)/post_cts.tcl
clock_report repaired
