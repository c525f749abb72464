# Top clock tree preparation

source $::env(FLOW_COMMON)/pre_cts.tcl

set block [ord::get_db_block]
set ::buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set clock_net [[$block findBTerm clk] getNet]

# Take the SRAM clock pins off their nets before the tree is built.
# post_cts.tcl hangs them on leaf nets of the register tree.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# Split the registers behind a clock gate, in x order, into groups that span
# at most 100 um, and give each group but the largest a copy of the gate at
# its centre, on the same clock, enable and test enable. In run r08 the
# placer had spread one weight column's 128 registers from the ports to
# 340 um east, and the tree below that one gate arrived 240 ps after the
# earliest group.
proc gate_groups {sinks} {
  set groups {}
  set group {}
  foreach sink [lsort -integer -index 1 $sinks] {
    if {[llength $group] && [lindex $sink 1] - [lindex $group 0 1] > 100000} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  return $groups
}

proc group_centre {group} {
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
  return [list $x $y]
}

set gates [lmap inst [$block getInsts] {
  if {![string match $::env(CTS_GATE_CELLS) [[$inst getMaster] getName]]} continue
  set inst
}]
set gate_copies 0
foreach gate $gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [gate_groups $sinks]
  if {[llength $groups] < 2} {
    continue
  }
  # The largest group keeps the gate, which moves to that group's centre
  set groups [lmap entry [lsort -integer -decreasing -index 0 [lmap group $groups {list [llength $group] $group}]] {
    lindex $entry 1
  }]
  $gate setLocation {*}[group_centre [lindex $groups 0]]
  foreach group [lrange $groups 1 end] {
    set name clkgate_copy_[incr gate_copies]
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    $copy setLocation {*}[group_centre $group]
    $copy setPlacementStatus PLACED
  }
  puts "pre_cts: [$gate getName] split into groups of [join [lmap group $groups {llength $group}] {, }] registers"
}

# Read the spine from the placed tiles and SRAMs
proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}
set ::column_x {}
set tile_tops {}
set tile_bottoms {}
set sram_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    smp_tile {
      regexp {u_tile_(\d+)$} [$inst getName] -> index
      dict set ::column_x [expr {$index % 8}] [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend tile_tops [microns [$box yMax]]
      lappend tile_bottoms [microns [$box yMin]]
    }
    fakeram_256x128 {
      lappend sram_boxes [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
}
set tile_tops [lsort -real $tile_tops]
set tile_bottoms [lsort -real $tile_bottoms]
set spine_bottom [lindex $tile_tops 0]
set spine_top [lindex $tile_bottoms end]
set sram_boxes [lsort -real -index 0 $sram_boxes]
set sram_west [lindex $sram_boxes 0 0]
set sram_east [lindex $sram_boxes end 1]
set sram_top [lindex $sram_boxes 0 2]

# Channels between the SRAMs of a pair, wide enough for a buffer
set channels {}
foreach west [lrange $sram_boxes 0 end-1] east [lrange $sram_boxes 1 end] {
  if {[lindex $east 0] - [lindex $west 1] > 10.0} {
    lappend channels [expr {([lindex $east 0] + [lindex $west 1]) / 2}]
  }
}

# Sort the remaining sinks by the nearest tile column
proc column_of {x} {
  set best 0
  dict for {column center} $::column_x {
    if {abs($center - $x) < abs([dict get $::column_x $best] - $x)} {
      set best $column
    }
  }
  return $best
}

set tile_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  set column [column_of [microns $x]]
  if {[[[$iterm getInst] getMaster] getName] eq "smp_tile"} {
    dict lappend tile_pins $column $iterm
  } else {
    dict lappend register_pins $column $iterm
  }
}

# Add one clock buffer at a point given in um, fed from a net
proc tree_buffer {name x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  set half_width [expr {[$::buffer_master getWidth] / 2}]
  set half_height [expr {[$::buffer_master getHeight] / 2}]
  $inst setLocation [expr {round($x * 1000) - $half_width}] [expr {round($y * 1000) - $half_height}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lappend ::clock_structure $name
  return $net
}
set ::clock_structure {}

# Buffers in the SRAM block's x range go into the pair channels on the
# spine's middle line or into the row band above the SRAMs
set middle_y [expr {($spine_bottom + $spine_top) / 2}]
set upper_y [expr {($sram_top + $spine_top) / 2}]
set center_x [expr {([dict get $::column_x 3] + [dict get $::column_x 4]) / 2}]
set pitch [expr {[dict get $::column_x 1] - [dict get $::column_x 0]}]

# The pair channel nearest to a point on the middle line
proc nearest_channel {channels x} {
  set nearest [lindex $channels 0]
  foreach channel $channels {
    if {abs($channel - $x) < abs($nearest - $x)} {
      set nearest $channel
    }
  }
  return $nearest
}

# Run the trunk from the west pin along the middle line to the SRAM block's
# west edge, then in the row band above the SRAMs to the spine's middle.
# On the middle line across the SRAM block (run r12) the global route took
# the root's net over the SRAMs on M6 and down the pair channels partly on
# M3, 312 um of wire for 205 um between its pins. The stage from the root
# to each span then took 171 and 117 ps at SS by the global-route estimate,
# against 62 ps by the tree's estimate, and the two halves of the spine
# arrived 54 ps apart. In the band the wires run straight, as the quarters'
# did there (99 ps by the tree's estimate, 102 to 106 routed).
set net $clock_net
set trunk 0
foreach x [list 10.0 116.0 [expr {$sram_west - 4.0}]] {
  set net [tree_buffer clktree_trunk_[incr trunk] $x $middle_y $net]
}
set net [tree_buffer clktree_trunk_[incr trunk] [expr {($sram_west - 4.0 + $center_x) / 2}] $upper_y $net]
set root [tree_buffer clktree_root $center_x $upper_y $net]

# Branch in balanced pairs: a repeater in the band 1.5 column pitches to
# each side of the root, halves on the middle line, quarters in the band,
# then each column's node on the middle line, in a pair channel where the
# column lies over the SRAMs
set column_nodes {}
foreach half {0 1} {
  set half_x [expr {$center_x + ($half ? 2 : -2) * $pitch}]
  set span_x [expr {$center_x + ($half ? 1.5 : -1.5) * $pitch}]
  set span_net [tree_buffer clktree_span_$half $span_x $upper_y $root]
  set half_net [tree_buffer clktree_half_$half $half_x $middle_y $span_net]
  foreach side {0 1} {
    set quarter_x [expr {$half_x + ($side ? 1 : -1) * $pitch}]
    set quarter_net [tree_buffer clktree_quarter_[expr {2 * $half + $side}] $quarter_x $upper_y $half_net]
    foreach end {0 1} {
      set column [expr {4 * $half + 2 * $side + $end}]
      set x [dict get $::column_x $column]
      if {$x > $sram_west && $x < $sram_east} {
        set x [nearest_channel $channels $x]
      }
      dict set column_nodes $column [tree_buffer clktree_column_$column $x $middle_y $quarter_net]
    }
  }
}

# Hang each column's two tile pins on its node, beside a delay root for the
# column's top sinks. Below the delay root, one root feeds the registers and
# latches, and another the clock gates, so that the tree builder builds the
# gates' tree apart and does not delay the registers against them. post_cts.tcl
# delays each delay root to the arrival of the tiles' registers.
set ::column_roots {}
set ::column_nodes {}
set tree_nets {}
dict for {column node} $column_nodes {
  foreach iterm [dict get $tile_pins $column] {
    $iterm disconnect
    $iterm connect $node
  }
  lassign [[[$node getFirstOutput] getInst] getLocation] x y
  set x [microns $x]
  set delay_net [tree_buffer clktree_delay_$column $x $middle_y $node]
  dict set ::column_roots $column clktree_delay_$column
  dict set ::column_nodes $column [$node getName]
  set kinds {}
  foreach iterm [dict get $register_pins $column] {
    if {[string match $::env(CTS_GATE_CELLS) [[[$iterm getInst] getMaster] getName]]} {
      dict lappend kinds gates $iterm
    } else {
      dict lappend kinds registers $iterm
    }
  }
  dict for {kind iterms} $kinds {
    set net [tree_buffer clktree_${kind}_$column $x $middle_y $delay_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend tree_nets [$net getName]
  }
  set counts [lmap kind {registers gates} {
    expr {[dict exists $kinds $kind] ? [llength [dict get $kinds $kind]] : 0}
  }]
  puts [format "pre_cts: column %d, %d tile pins, %d registers and latches, %d clock gates" $column \
    [llength [dict get $tile_pins $column]] {*}$counts]
}

# Build trees on the register and gate nets, and on every net behind a gate
foreach inst [$block getInsts] {
  if {[string match $::env(CTS_GATE_CELLS) [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# The level's clustering settings (CTS_CLUSTER_ARGS) go in as flags
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  {*}[expr {[info exists ::env(CTS_CLUSTER_ARGS)] ? $::env(CTS_CLUSTER_ARGS) : ""}] \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets]]
puts "pre_cts: [llength $::clock_structure] buffers of the spine's tree, [llength $tree_nets] nets for the tree builder"
