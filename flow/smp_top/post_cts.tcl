# Top repair after the clock tree

source $::env(FLOW_LEVEL)/clock_report.tcl
clock_report built

# Find the buffers of the tree that reach the clock port through buffers
# alone. A gated net would stop an SRAM's clock.
proc ungated_net {net} {
  while 1 {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

set block [ord::get_db_block]
set tree_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]] && [ungated_net $net]} {
    lappend tree_buffers $driver
  }
}
puts "post_cts: [llength $tree_buffers] buffers on the ungated tree"

# Give each SRAM a leaf buffer of its own beside its clock pin, fed from the
# net that feeds the nearest buffer of the ungated tree. The balancing below
# then delays it to the registers' arrival.
set leaf_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set sram_count 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name root_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf $tree_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set name clkleaf_sram_[incr sram_count]
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation [expr {$pin_x - 5000}] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "post_cts: %s/clk on %s, fed beside %s, %.1f um away" $inst_name $name [$best getName] \
    [expr {$best_distance / 1000.0}]]
}
global_connect
detailed_placement
if {[info exists ::env(CTS_PROBE)]} {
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
