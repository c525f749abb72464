# Scan chains stitched by placement

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SCAN_FLOP_CELL)} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 911 "Only $flop_count scan flops for $chain_count chains"
}

# Cut the flops into one horizontal band per chain, chain 0 at the bottom
set flops [lsort -integer -index 2 $flops]
set bands {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  lappend bands [lrange $flops $first $last]
}

# Order a band in slices from the edge that SCAN_BAND_START names (west if
# unset), snaking up and down each slice. A slice width of
# sqrt(3 * width * height / flops) balances the vertical run through every
# slice against the sideways steps inside it.
proc band_order {band} {
  set band_sort -increasing
  if {[info exists ::env(SCAN_BAND_START)] && $::env(SCAN_BAND_START) eq "east"} {
    set band_sort -decreasing
  }
  set xs [lmap flop $band {lindex $flop 1}]
  set ys [lmap flop $band {lindex $flop 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set count [llength $band]
  set slices [expr {max(1, round(sqrt($count * $width / (3.0 * $height))))}]
  set band [lsort -integer $band_sort -index 1 $band]
  set order {}
  for {set slice 0} {$slice < $slices} {incr slice} {
    set first [expr {$slice * $count / $slices}]
    set last [expr {($slice + 1) * $count / $slices - 1}]
    set direction [expr {$slice % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 2 [lrange $band $first $last]]
  }
  return $order
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Find the net that feeds a chain: the scan input's own net, or the output of
# its port buffer once the placer has inserted one
proc chain_head {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 912 "Scan port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

# Find where a chain leaves: the input of the scan output's port buffer, or
# the port itself
proc chain_tail {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 913 "Scan port $name is missing"
  }
  set net [$port getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [is_buffer $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            return $input
          }
        }
      }
    }
  }
  return $port
}

# Move a pin or port to a new net, removing a tie cell left without a load
proc reconnect {terminal net} {
  set old [$terminal getNet]
  if {$old ne "NULL"} {
    $terminal disconnect
    set left [$old getITerms]
    if {[llength [$old getBTerms]] == 0 && [llength $left] == 1} {
      set driver [[lindex $left 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
      }
    }
  }
  $terminal connect $net
}

# Connect scan_in[i] -> band i -> scan_out[i], twice in the flow: once after
# the placement without pins, so the placer sees the chains, and again on the
# final global placement, which moves the flops too far for the first order.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [chain_head $block "$::env(SCAN_IN_PORT)\[$chain\]"]
  set order [band_order [lindex $bands $chain]]
  set length 0
  set last {}
  foreach flop $order {
    lassign $flop inst x y
    if {[llength $last]} {
      set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
    }
    set last [list $x $y]
    reconnect [$inst findITerm SI] $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      $qn connect $previous
    }
  }
  reconnect [chain_tail $block "$::env(SCAN_OUT_PORT)\[$chain\]"] $previous
  puts [format "Scan chain %d: %d flops, %.2f um between neighbours" $chain \
    [llength $order] [expr {double($length) / [$block getDbUnitsPerMicron] / max(1, [llength $order] - 1)}]]
}
