# Top scan chains through the tiles

# Stitch the top's own flops first, scan_in[i] to band i west to east to scan_out[i]
source $::env(FLOW_COMMON)/scan_stitch.tcl

set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP_CELL)]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Take the scan enable from the scan flops
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $scan_master} {
    set enable_net [[$inst findITerm SE] getNet]
    break
  }
}

# Order the tiles column by column from the east, lower tile first, so that each chain ends back at the west edge
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "smp_tile"} {
    continue
  }
  set box [$inst getBBox]
  lappend tiles [list $inst [$box xMin] [$box yMin]]
}
set tiles [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $tiles]]
set clock_net [[[lindex $tiles 0 0] findITerm clk] getNet]

# Find the net on a tile pin, making one for a pin the netlist left open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Thread chain i from the last flop of band i through chain i of every tile to scan_out[i]. A DLLx1 after each
# tile holds the tile's bit for half a cycle, since the tile's registers are clocked later than the next ones.
# The last latch opens only at the falling edge, so a scan flop at the west edge drives scan_out[i].
set spine_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set step [expr {3 * [$block getDbUnitsPerMicron]}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set tail [chain_tail $block "$::env(SCAN_OUT_PORT)\[$chain\]"]
  set previous [$tail getNet]
  $tail disconnect
  foreach tile $tiles {
    set inst [lindex $tile 0]
    reconnect [$inst findITerm "$::env(SCAN_IN_PORT)\[$chain\]"] $previous
    set out [$inst findITerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_[$inst getName]_$chain"]
    [$lockup findITerm D] connect [pin_net $inst "$::env(SCAN_OUT_PORT)\[$chain\]"]
    [$lockup findITerm CLK] connect [[$inst findITerm clk] getNet]
    set previous [odb::dbNet_create $block "scan_lockup_[$inst getName]_${chain}_q"]
    [$lockup findITerm Q] connect $previous

    # Put the latch in the spine, in front of the tile's scan output
    set pin [$out getBBox]
    set y [expr {[$pin yMin] > $spine_middle ? [$pin yMin] - $step : [$pin yMax] + $step}]
    $lockup setLocation [$pin xMin] $y
    $lockup setPlacementStatus PLACED
  }

  # End the chain in a scan flop beside its port
  set flop [odb::dbInst_create $block $scan_master "scan_tail_$chain"]
  foreach pin {D SI} {
    [$flop findITerm $pin] connect $previous
  }
  [$flop findITerm SE] connect $enable_net
  [$flop findITerm CLK] connect $clock_net
  set previous [odb::dbNet_create $block "scan_tail_${chain}_qn"]
  [$flop findITerm QN] connect $previous
  set port [lindex [[$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"] getBPins] 0]
  set box [lindex [$port getBoxes] 0]
  $flop setLocation [expr {[$box xMax] + $step}] [$box yMin]
  $flop setPlacementStatus PLACED

  # The RTL ties scan_out low, so the port got no buffer: give it one, as
  # every other output has
  if {[string match *dbBTerm $tail]} {
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_buffer_${chain}_y"]
    [$buffer findITerm Y] connect $previous
    $buffer setLocation [expr {[$box xMax] + $step}] [expr {[$box yMin] + $step}]
    $buffer setPlacementStatus PLACED
  }
  reconnect $tail $previous
  puts "Scan chain $chain: through [llength $tiles] tiles back to $::env(SCAN_OUT_PORT)\[$chain\]"
}
