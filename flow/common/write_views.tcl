# Timing views of one corner

source $::env(SCRIPTS_DIR)/util.tcl
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)

# Read this corner's cells alone. With several corners loaded, the fast view
# takes the slow corner's clock-to-output and hides hold misses at the level above.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# Read the routed level and its extracted wires
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constrain it without port drivers. write_timing_model would count the
# clock's into every arc, and the inputs get their slews below. The SDC's
# loads are set after the wires were read, so the wires are read once more.
set ::env(SDC_TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(SMP_SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
puts [format "Views of %s at %s: mean clock arrival %.1f ps" $design $corner \
  [mean_clock_arrival [get_name [lindex [all_clocks] 0]]]]

# Write the timing model at each input slew, then merge the checks into
# tables over the slew. write_timing_model gives each check one value, at the
# slew that the SDC sets on the input, and the level above drives some inputs
# far slower than a port buffer does (run r08: 288 ps into the tiles'
# configuration inputs, which the view read 50 ps too kindly).
file mkdir $::env(VIEW_DIR)/slews
set views {}
foreach slew $::env(VIEW_SLEWS) {
  set_input_transition $slew [all_inputs -no_clocks]
  set view $::env(VIEW_DIR)/slews/${design}_${corner}_$slew.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $view
  lappend views $slew=$view
}
exec python3 $::env(FLOW_COMMON)/merge_views.py $::env(VIEW_DIR)/${design}_$corner.lib {*}$views >@ stdout
puts "Views of $design at $corner: $::env(VIEW_DIR)/${design}_$corner.lib"
if {$corner eq [lindex $::env(CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
  puts "Views of $design: $::env(RESULTS_DIR)/$design.lef"
}
