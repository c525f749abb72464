# Port register clock arrivals by Vt, on the routed database

source /opt/signoff/sdc.tcl

# Instances of the registers on port paths: the registers that the inputs
# reach through logic alone, and those that reach the outputs so. The clock
# and the scan enable (which reaches every scan flop) are no data inputs
# here; SRAMs, hardened blocks and clock gates are no port registers.
proc vt_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc vt_port_registers {} {
  set found {}
  set seen {}
  set forward {}
  set backward {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [$bterm getName] eq "scan_en"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  # Forward from the inputs to the register inputs
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[vt_is_register $inst]} {
        dict set found [$inst getName] $inst
      } elseif {![[$inst getMaster] isBlock] && ![dict exists $seen f[$inst getName]]} {
        dict set seen f[$inst getName] 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend forward [$out getNet]
          }
        }
      }
    }
  }
  # Backward from the outputs to the register outputs
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[vt_is_register $inst]} {
      dict set found [$inst getName] $inst
    } elseif {![[$inst getMaster] isBlock] && ![dict exists $seen b[$inst getName]]} {
      dict set seen b[$inst getName] 1
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] ni {CLOCK POWER GROUND}} {
          lappend backward [$in getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# Register clock pins below a clock cell's output, counted once per cell
proc vt_clock_sinks {inst} {
  if {[dict exists $::vt_sink_counts [$inst getName]]} {
    return [dict get $::vt_sink_counts [$inst getName]]
  }
  set count 0
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        incr count
      } elseif {[[$load getMaster] isSequential] && ![string match ICG* [[$load getMaster] getName]]} {
        incr count
      } else {
        incr count [vt_clock_sinks $load]
      }
    }
  }
  dict set ::vt_sink_counts [$inst getName] $count
  return $count
}

# The buffers, inverters and delay cells on a register's clock path that
# serve at most the given number of registers, nearest the register first
proc vt_clock_path_cells {inst limit} {
  set cells {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$cell findITerm CLK]
      continue
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master] || [vt_clock_sinks $cell] > $limit} {
      break
    }
    lappend cells $cell
    set iterm [$cell findITerm A]
  }
  return $cells
}

# One Vt faster or slower for a clock cell, where that Vt has a layout
proc vt_clock_step {inst direction} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> base vt]} {
    return 0
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return 0
  }
  set new [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $order $index]]
  if {$new eq "NULL"} {
    return 0
  }
  # The balance's delay cells are dont_touch against resizing; a Vt move
  # keeps their layout
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $new
  $inst setDoNotTouch $held
  return 1
}

# Offsets in ps of each port register from the mean, worst corner first:
# {name offset} with the sign of the worst corner's offset
proc vt_port_offsets {registers clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets {}
  foreach inst $registers {
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {![llength $pin]} {
      continue
    }
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrival $name]} {
      continue
    }
    set worst 0.0
    dict for {corner time} [dict get $arrival $name] {
      set off [expr {1e12 * ($time - [dict get $means $corner])}]
      if {abs($off) > abs($worst)} {
        set worst $off
      }
    }
    lappend offsets [list $inst $worst]
  }
  return [lsort -real -decreasing -index 1 [lmap item $offsets {list [lindex $item 0] [lindex $item 1] [expr {abs([lindex $item 1])}]}]]
}

# Move each port register's clock arrival into the window around the mean
# by the Vt of the clock cells on its path that serve at most group
# registers, one Vt a round. The tree is balanced on placement parasitics and
# the routed wires move some groups (run r10: u_wgt_in/act_load 79.7 ps after
# the mean at SS, its delay cells behind a wire of 141 ps routed slew). A Vt
# move keeps the layout, so no wire changes.
proc vt_port_skew {spef window group} {
  set clock [get_name [lindex [all_clocks] 0]]
  set ::vt_sink_counts {}
  set registers [vt_port_registers]
  for {set round 1} {$round <= 3} {incr round} {
    set offsets [lsort -real -decreasing -index 2 [vt_port_offsets $registers $clock]]
    set outside [lmap item $offsets {if {[lindex $item 2] <= $window} continue; set item}]
    lassign [lindex $offsets 0] worst_inst worst_off
    puts [format "Vt port skew round %d: %d port registers, worst %s at %+.1f ps, %d outside %.1f ps" \
      $round [llength $offsets] [$worst_inst getName] $worst_off [llength $outside] $window]
    if {![llength $outside]} {
      return
    }
    set moved {}
    foreach item $outside {
      lassign $item inst off
      set direction [expr {$off > 0 ? "faster" : "slower"}]
      foreach cell [vt_clock_path_cells $inst $group] {
        if {[dict exists $moved [$cell getName]]} {
          continue
        }
        if {[vt_clock_step $cell $direction]} {
          dict set moved [$cell getName] 1
          puts "Vt port skew: [$cell getName] $direction, to [[$cell getMaster] getName], for [$inst getName] at [format %+.1f $off] ps"
        }
      }
    }
    if {![dict size $moved]} {
      puts "Vt port skew: no clock cell left to move"
      return
    }
    vt_reload $spef
  }
  set offsets [lsort -real -decreasing -index 2 [vt_port_offsets $registers $clock]]
  lassign [lindex $offsets 0] worst_inst worst_off
  puts [format "Vt port skew after: worst %s at %+.1f ps" [$worst_inst getName] $worst_off]
}
