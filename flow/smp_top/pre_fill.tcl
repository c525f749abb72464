# Top steps on the routed database, ahead of the fillers

# Bring each SRAM pair to the register mean by Vt on the routed wires, then
# mend the last hold misses by buffers
source $::env(FLOW_LEVEL)/sram_clock.tcl
proc ::eco_clock_tune {spef} {
  sram_clock_tune $spef $::env(SRAM_CLOCK_WINDOW) 8
}
source $::env(FLOW_COMMON)/hold_eco.tcl

# Report each clock sink group's arrival on the extracted wires
source $::env(FLOW_LEVEL)/clock_report.tcl
clock_report routed 0
