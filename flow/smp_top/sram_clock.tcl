# SRAM pair clock arrivals by Vt, on the routed top

# The balance sets each SRAM pair's delay on placement parasitics, and the
# routed feed wires move the pairs. In run r16 the pairs' routed arrivals lay
# 15 ps before to 37 ps after the register mean at SS (13 ps apart by the
# tree's estimate), and the early pair's inputs were the top's worst setup
# paths. Each round moves one clock cell of every pair that lies outside the
# window by one Vt: the cell nearest the SRAMs that serves the pair alone and
# can still move that way. A Vt move keeps the layout, so no wire changes.
source $::env(FLOW_COMMON)/vt_port_skew.tcl

# Offsets in ps of each pair's mean clock arrival from the register mean, by corner
proc sram_pair_offsets {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "smp_tile"} {
      continue
    }
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    set pin [get_pins [$inst getName]/clk]
    get_property $pin arrival_max_rise
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {corner time} [dict get $arrival $name] {
      dict lappend pairs [[$driver getInst] getName] $corner [expr {1e12 * ($time - [dict get $means $corner])}]
    }
  }
  set offsets {}
  dict for {leaf values} $pairs {
    set sums {}
    foreach {corner value} $values {
      dict lappend sums $corner $value
    }
    dict set offsets $leaf [dict map {corner list} $sums {expr {[tcl::mathop::+ {*}$list] / [llength $list]}}]
  }
  return $offsets
}

# The clock cells that serve one pair alone, nearest the SRAMs first
proc sram_pair_cells {leaf_name} {
  set cells {}
  set cell [[ord::get_db_block] findInst $leaf_name]
  while {$cell ne "NULL" && [regexp {^(BUF|HB)} [[$cell getMaster] getName]] && [vt_clock_sinks $cell] <= 2} {
    lappend cells $cell
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      break
    }
    set cell [[$net getFirstOutput] getInst]
  }
  return $cells
}

proc sram_report {label offsets} {
  dict for {leaf corners} $offsets {
    puts "SRAM clock $label: $leaf [join [lmap {corner value} $corners {format {%s %+.1f ps} $corner $value}] {, }]"
  }
}

# The offset of a pair's worst corner
proc sram_worst {corners} {
  set worst 0.0
  dict for {corner value} $corners {
    if {abs($value) > abs($worst)} {
      set worst $value
    }
  }
  return $worst
}

# Undo the moves of the last round that left a pair further out than before
proc sram_undo {offsets pending} {
  set undone 0
  dict for {leaf move} $pending {
    lassign $move cell direction before
    if {abs([sram_worst [dict get $offsets $leaf]]) > abs($before)} {
      vt_clock_step $cell [expr {$direction eq "faster" ? "slower" : "faster"}]
      dict set ::sram_banned [$cell getName],$direction 1
      puts [format "SRAM clock: %s back, since %s went from %+.1f to %+.1f ps" [$cell getName] $leaf $before \
        [sram_worst [dict get $offsets $leaf]]]
      incr undone
    }
  }
  return $undone
}

proc sram_reload {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc sram_clock_tune {spef window rounds} {
  set clock [get_name [lindex [all_clocks] 0]]
  set ::vt_sink_counts {}
  set ::sram_banned {}
  set offsets [sram_pair_offsets $clock]
  sram_report before $offsets
  set pending {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set undone [sram_undo $offsets $pending]
    set skip [dict keys $pending]
    set pending {}
    dict for {leaf corners} $offsets {
      set worst [sram_worst $corners]
      if {abs($worst) <= $window || $leaf in $skip && $undone} {
        continue
      }
      set direction [expr {$worst > 0 ? "faster" : "slower"}]
      foreach cell [sram_pair_cells $leaf] {
        if {[dict exists $::sram_banned [$cell getName],$direction]} {
          continue
        }
        if {[vt_clock_step $cell $direction]} {
          puts [format "SRAM clock round %d: %s %s, to %s, for %s at %+.1f ps" $round [$cell getName] $direction \
            [[$cell getMaster] getName] $leaf $worst]
          dict set pending $leaf [list $cell $direction $worst]
          break
        }
      }
    }
    if {![dict size $pending] && !$undone} {
      break
    }
    sram_reload $spef
    set offsets [sram_pair_offsets $clock]
  }
  if {[sram_undo $offsets $pending]} {
    sram_reload $spef
    set offsets [sram_pair_offsets $clock]
  }
  sram_report after $offsets
}
