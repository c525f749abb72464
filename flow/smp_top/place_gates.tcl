# Clock gates beside their registers

# Move every clock gate to the middle of the registers behind it, together
# with an enable gate that serves it alone. Global placement pulls a gate
# towards the sources of its enable and can leave it hundreds of um from its
# registers, which makes both the gated branch and the enable path long.
set block [ord::get_db_block]
set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
  if {![string match $::env(CTS_GATE_CELLS) [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} {
    continue
  }
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / 1000.0}]
  set farthest [expr {max($farthest, $distance)}]
  $inst setLocation $x $y

  # Take along an enable gate that drives this clock gate alone
  set enable [[$inst findITerm ENA] getNet]
  if {$enable ne "NULL" && [llength [$enable getITerms]] == 2} {
    set driver [$enable getFirstOutput]
    if {$driver ne "NULL"} {
      [$driver getInst] setLocation [expr {$x - [[[$driver getInst] getMaster] getWidth]}] $y
    }
  }
  incr moved
}
puts [format "place_gates: %d clock gates moved to their registers, the farthest by %.1f um" $moved $farthest]
