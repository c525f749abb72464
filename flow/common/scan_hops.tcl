# Scan hops between clock leaves

# A scan flop whose SI pin hangs straight on another scan flop's QN, with the
# two on different leaf nets of the tree, gets one buffer ahead of its SI pin
# (SCAN_HOP_CELL). The leaves of such a hop can arrive some 20 ps apart at FF
# once routed, more than the tree's estimate, and nothing but the wire lies
# between the registers. In run r15 one such hop was the top's last hold miss
# after routing (-1.9 ps at FF). The chains are stitched before the tree, so
# the leaves are only known here.
set block [ord::get_db_block]
set hop_master [[ord::get_db] findMaster $::env(SCAN_HOP_CELL)]
set scan_cell $::env(SCAN_FLOP_CELL)
set hops 0
set bare 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_cell} {
    continue
  }
  set scan_in [$inst findITerm SI]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $scan_cell} {
    continue
  }
  incr bare
  set launch_leaf [[[$driver getInst] findITerm CLK] getNet]
  set capture_leaf [[$inst findITerm CLK] getNet]
  if {$launch_leaf eq $capture_leaf} {
    continue
  }

  # Put the buffer at the capturing flop
  set name scanhop_[incr hops]
  set buffer [odb::dbInst_create $block $hop_master $name]
  set hop_net [odb::dbNet_create $block ${name}_net]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $hop_net
  $scan_in disconnect
  $scan_in connect $hop_net
}
puts "Scan hops: $hops of $bare bare hops cross clock leaves and have a buffer"
