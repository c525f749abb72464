# Top steps after global placement

source $::env(FLOW_LEVEL)/place_gates.tcl
source $::env(FLOW_LEVEL)/scan_stitch.tcl
