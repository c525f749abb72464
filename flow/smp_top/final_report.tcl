# Resistance of the power-only layers

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out, so that the drop analysis
# of the final report can run (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Bring the routed top to the Vt mix
source $::env(FLOW_COMMON)/vt_apply.tcl
