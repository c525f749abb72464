# Clock branch balancing

# The tree builder balances the branches behind clock gates only coarsely. This
# step groups the registers by the clock gate above them, or by their leaf
# buffer where no gate is, and brings every group's mean arrival at the slow
# corner to the latest group's. A group is delayed by a short chain of delay
# cells ahead of its gate or leaf buffer. The finer steps come from the
# threshold voltage of that gate or buffer and of the last delay cell, since no
# delay cell adds less than 15 ps.

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure arrivals as the port budgets do, midway between early and late
source /opt/signoff/sdc.tcl
set ::balance_clock [get_name [lindex [all_clocks] 0]]
set ::balance_corners $::env(CORNERS)
set ::balance_gate_pattern $::env(CTS_GATE_CELLS)
set ::balance_tolerance $::env(CTS_BALANCE_TOLERANCE)
set balance_cells $::env(CTS_BALANCE_CELLS)

# Name the group of a register clock pin: its clock gate, or else its leaf
# buffer, with the pin where the group's delay goes in
proc balance_group {pin} {
  set leaf ""
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      return $leaf
    }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $inputs] > 1} {
      set inputs [get_pins -of_objects $cell -filter "direction==input&&is_clock"]
    }
    if {[llength $inputs] != 1} {
      return $leaf
    }
    set input [get_full_name $inputs]
    if {[string match $::balance_gate_pattern [get_property $cell ref_name]]} {
      return [list [get_full_name $cell] $input]
    }
    if {$leaf eq ""} {
      set leaf [list [get_full_name $cell] $input]
    }
    set pin $inputs
  }
}

# Where a clock buffer drives registers beside buffers, gates or blocks, the
# registers get a leaf buffer of their own at their centre, where the level
# asks for it (CTS_BALANCE_SPLIT_LEAVES). A delay for those registers would
# otherwise delay every group below the same buffer: in run r08 two such
# nested delays put 40 registers 200 ps after the target.
if {[env_var_exists_and_non_empty CTS_BALANCE_SPLIT_LEAVES]} {
  set block [ord::get_db_block]
  set split_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set buffers [lmap inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set inst
  }]
  set splits 0
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match $::balance_gate_pattern [$master getName]]
          || [$master isBlock]} {
        incr others
      } elseif {[$master isSequential]} {
        lappend registers $iterm
      }
    }
    if {!$others || ![llength $registers]} {
      continue
    }
    set x 0
    set y 0
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set name clkleaf_split_[incr splits]
    set leaf [odb::dbInst_create $block $split_master $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    $leaf setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    foreach item [list $net $leaf_net] {
      est::estimate_parasitic_net [sta::find_net [$item getName]]
    }
  }
  puts "Clock balance: $splits register groups moved to leaf buffers of their own"
}

# Sort the register clock pins into their groups
set ::balance_members {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  set group [balance_group $pin]
  if {$group ne ""} {
    dict lappend ::balance_members $group [get_full_name $pin]
  }
}

# Clock pins of SRAMs and hardened blocks, where the level gives the offset
# from the pin to the registers behind it
set ::balance_offsets {}
if {[info procs ::balance_macro_offset] ne ""} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    # Delay each such pin alone, since its leaf buffer may feed clock gates
    # too. Where the pin has a buffer of its own, or shares one with other
    # blocks' clock pins alone, the delay goes ahead of that buffer, which
    # then drives the pins' wire in place of a delay cell.
    set pin [get_full_name [get_pins [$inst getName]/clk]]
    set group [list [$inst getName] $pin]
    set net [[$inst findITerm clk] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      set blocks_only 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
          set blocks_only 0
        }
      }
      if {$blocks_only && [string match BUF* [[$driver getMaster] getName]]} {
        set group [list [$driver getName] [$driver getName]/A]
      }
    }
    dict lappend ::balance_members $group $pin
    foreach corner $::balance_corners {
      dict set ::balance_offsets $pin $corner [::balance_macro_offset [get_pins $pin] $corner]
    }
  }
}

# Mean arrival of one group in ps, for each corner
proc balance_means {group} {
  set sums {}
  set pins [dict get $::balance_members $group]
  foreach pin $pins {
    # Bring the arrivals up to date first, which the path query doesn't do
    set pin [get_pins $pin]
    get_property $pin arrival_max_rise
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {corner time} [dict get $arrival $::balance_clock] {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      set offset 0.0
      if {[dict exists $::balance_offsets [get_full_name $pin] $corner]} {
        set offset [dict get $::balance_offsets [get_full_name $pin] $corner]
      }
      dict set sums $corner [expr {[dict get $sums $corner] + 1e12 * $time + $offset}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $pins]}}]
}

# Shortfall of one group against the target at the slow corner
proc balance_shortfall {group} {
  set corner [lindex $::balance_corners 0]
  return [expr {[dict get $::balance_targets $corner] - [dict get [balance_means $group] $corner]}]
}

# Largest miss of one group over the fitted corners. The delay cells and the
# tree scale apart between corners, so a level whose groups need much delay
# fits every corner and a level that fits only the first reports the others.
set ::balance_fit_corners [lindex $::balance_corners 0]
if {[env_var_exists_and_non_empty CTS_BALANCE_FIT_CORNERS]} {
  set ::balance_fit_corners $::env(CTS_BALANCE_FIT_CORNERS)
}
proc balance_error {group} {
  set means [balance_means $group]
  set error 0.0
  foreach corner $::balance_fit_corners {
    set miss [expr {[dict get $::balance_targets $corner] - [dict get $means $corner]}]
    set error [expr {max($error, abs($miss))}]
  }
  return $error
}

proc balance_report {label} {
  set all {}
  foreach group [dict keys $::balance_members] {
    dict for {corner mean} [balance_means $group] {
      dict lappend all $corner $mean
    }
  }
  set highest {}
  dict for {corner means} $all {
    set low [tcl::mathfunc::min {*}$means]
    set high [tcl::mathfunc::max {*}$means]
    puts [format "Clock balance %s: %d groups at %s, mean arrivals %.1f to %.1f ps" \
      $label [llength $means] $corner $low $high]
    dict set highest $corner $high
  }
  return $highest
}

# Estimate again every net of a cell. A database edit drops their parasitics,
# and a net without them would be timed with its pins alone.
proc balance_estimate {name} {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      est::estimate_parasitic_net $net
    }
  }
}

# Put one delay cell ahead of a pin, at the pin's cell, and return its name
proc balance_insert {pin_name cell} {
  set block [ord::get_db_block]
  set load [sta::sta_to_db_pin [get_pins $pin_name]]
  set upstream [$load getNet]
  set name [format "clkbal_%d" [incr ::balance_count]]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  lassign [$load getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $upstream
  $load disconnect
  $load connect $net
  [$inst findITerm Y] connect $net
  lappend ::balance_inserted $name
  balance_estimate $name
  return $name
}

# Take out one delay cell and join its loads to its input net
proc balance_remove {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set upstream [[$inst findITerm A] getNet]
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $upstream
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  est::estimate_parasitic_net [sta::find_net [$upstream getName]]
  set ::balance_inserted [lsearch -all -inline -exact -not $::balance_inserted $name]
}

# Change the master of a cell in place
proc balance_swap {name cell} {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  if {[[$inst getMaster] getName] ne $cell} {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    balance_estimate $name
  }
}

# The same cell in every threshold voltage of the library
proc balance_variants {cell} {
  set master [get_property [get_cells $cell] ref_name]
  set pattern [regsub {_[A-Z]+$} $master {_*}]
  set names {}
  foreach lib_cell [get_lib_cells */$pattern] {
    lappend names [get_name $lib_cell]
  }
  return [lsort -unique $names]
}

set ::balance_targets [balance_report before]
set latest {}
foreach group [dict keys $::balance_members] {
  lappend latest [list [expr {-[balance_shortfall $group]}] [lindex $group 0]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $latest] 0 4] {
  puts [format "Clock balance: %s is %.1f ps from the latest" [lindex $entry 1] [lindex $entry 0]]
}
set ::balance_inserted {}
set ::balance_count 0

# Measure every delay cell in place, ahead of the earliest group
set earliest ""
foreach group [dict keys $::balance_members] {
  set shortfall [balance_shortfall $group]
  if {$earliest eq "" || $shortfall > $largest} {
    set earliest $group
    set largest $shortfall
  }
}
set probe [balance_insert [lindex $earliest 1] [lindex $balance_cells 0]]
set delays {}
foreach cell $balance_cells {
  balance_swap $probe $cell
  set delay [expr {([get_property [get_pins $probe/Y] arrival_max_rise]
                    - [get_property [get_pins $probe/A] arrival_max_rise]) / 1.05}]
  dict set delays $cell $delay
  puts [format "Clock balance: %s adds %.1f ps" $cell $delay]
}

# Where more corners are fitted, aim each of them at the arrival that the
# delay cells give most groups, since they scale apart from the tree. The
# first corner's target stays the latest group.
if {[llength $::balance_fit_corners] > 1} {
  set first [lindex $::balance_fit_corners 0]
  set steps {}
  foreach cell $balance_cells {
    balance_swap $probe $cell
    set input [::clock_arrival::at_vertex [lindex [[get_pins $probe/A] vertices] 0] rise 1]
    set output [::clock_arrival::at_vertex [lindex [[get_pins $probe/Y] vertices] 0] rise 1]
    dict for {corner time} [dict get $output $::balance_clock] {
      dict lappend steps $corner [expr {$time - [dict get $input $::balance_clock $corner]}]
    }
  }
  set means {}
  foreach group [dict keys $::balance_members] {
    if {$group ne $earliest} {
      lappend means [balance_means $group]
    }
  }
  foreach corner [lrange $::balance_fit_corners 1 end] {
    set ratio [expr {[tcl::mathop::+ {*}[dict get $steps $corner]] / [tcl::mathop::+ {*}[dict get $steps $first]]}]
    set reached [lmap mean $means {
      expr {[dict get $mean $corner] + $ratio * ([dict get $::balance_targets $first] - [dict get $mean $first])}
    }]
    set target [expr {([tcl::mathfunc::min {*}$reached] + [tcl::mathfunc::max {*}$reached]) / 2}]
    puts [format "Clock balance: target at %s %.1f ps, delay cells scale by %.3f from %s" $corner $target $ratio $first]
    dict set ::balance_targets $corner $target
  }
}
balance_remove $probe
set ::balance_order [lsort -real -decreasing -stride 2 -index 1 $delays]

# Try every threshold voltage of a group's driver, each with every choice of
# the last delay cell, and keep the best in place
proc balance_tune {group driver last} {
  if {$last ne ""} {
    set cells [dict keys $::balance_order]
    set kept [get_property [get_cells $last] ref_name]
  } else {
    set cells {{}}
    set kept ""
  }
  set best [list [balance_error $group] [get_property [get_cells $driver] ref_name] $kept]
  foreach variant [balance_variants $driver] {
    balance_swap $driver $variant
    foreach cell $cells {
      if {$cell ne ""} {
        balance_swap $last $cell
      }
      set error [balance_error $group]
      if {$error < [lindex $best 0] - 0.2} {
        set best [list $error $variant $cell]
      }
    }
  }
  lassign $best error variant cell
  balance_swap $driver $variant
  if {$last ne ""} {
    balance_swap $last $cell
  }
  return $best
}

# Delay one group by whole delay cells, each the largest that still fits the
# measured shortfall, then tune it. Where it is still early, try one more cell
# with a faster driver, since no cell fits a shortfall under 15 ps.
proc balance_fit {group grow} {
  lassign $group driver pin
  set last ""
  set source [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
  set source [get_full_name [get_cells -of_objects $source]]
  if {$source in $::balance_inserted} {
    set last $source
  }
  set rest [balance_shortfall $group]
  set scale 1.0
  while {$grow && $rest > $::balance_tolerance} {
    set chosen ""
    foreach {cell delay} $::balance_order {
      if {$delay * $scale <= $rest + $::balance_tolerance} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      break
    }
    set last [balance_insert $pin $chosen]
    set after [balance_shortfall $group]
    set scale [expr {max(0.5, ($rest - $after) / [dict get $::balance_order $chosen])}]
    set rest $after
  }
  set best [balance_tune $group $driver $last]
  if {$grow && [balance_shortfall $group] > $::balance_tolerance} {
    set extra [balance_insert $pin [lindex $::balance_order end-1]]
    set trial [balance_tune $group $driver $extra]
    if {[lindex $trial 0] < [lindex $best 0] - 0.2} {
      return [lindex $trial 0]
    }
    balance_remove $extra
    balance_swap $driver [lindex $best 1]
  }
  return [lindex $best 0]
}

# Fit every group. A delay cell ahead of a leaf buffer unloads the net that
# its neighbours share, so later rounds tune again the groups that moved, and
# add cells only where a group is far off.
for {set round 0} {$round < 4} {incr round} {
  set fitted 0
  dict for {group pins} $::balance_members {
    set error [balance_error $group]
    if {$error > $::balance_tolerance} {
      balance_fit $group [expr {$round == 0 || $error > 10.0}]
      incr fitted
    }
  }
  puts "Clock balance round $round: $fitted groups fitted"
  if {!$fitted} {
    break
  }
}

balance_report after
puts "Clock balance: [llength $::balance_inserted] delay cells"

# Tie the delay cells to the supplies, then keep timing repair off them.
# global_connect skips a cell once it is dont_touch.
global_connect
if {[llength $::balance_inserted]} {
  set_dont_touch [get_cells $::balance_inserted]
}
