# Top netlist and estimated wires from a database

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_DATABASE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Write the netlist and the wires of global placement
write_verilog $::env(FLAT_NETLIST)
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
