# Top steps after detailed routing

# Mend the last hold misses by buffers on the routed top
source $::env(FLOW_COMMON)/hold_eco.tcl

# Report each clock sink group's arrival on the extracted wires
source $::env(FLOW_LEVEL)/clock_report.tcl
clock_report routed 0
