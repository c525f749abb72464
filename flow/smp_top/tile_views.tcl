# Tile views from the placed tile

# Write one corner per session, because with several corners loaded the fast
# view takes the slow clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF typical TT} $corner]

# Read the kit's cells of every Vt at this corner
foreach vt {L R SL} {
  foreach group {AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
                 OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
                 SEQ_${vt}VT_${tag}_nldm_220123.lib} {
    read_liberty $libdir/asap7sc7p5t_[subst $group]
  }
}

# Read the placed tile and its constraints without port drivers
read_db $::env(TILE_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::env(SDC_TIMING_VIEW) 1
read_sdc constraints/smp_tile/func.sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# Write the timing model at each input slew and merge the checks, as for the
# routed tile, and the abstract once
file mkdir $out/slews
set views {}
foreach slew $::env(VIEW_SLEWS) {
  set_input_transition $slew [all_inputs -no_clocks]
  write_timing_model -library_name smp_tile_$corner -cell_name smp_tile $out/slews/smp_tile_${corner}_$slew.lib
  lappend views $slew=$out/slews/smp_tile_${corner}_$slew.lib
}
exec python3 flow/common/merge_views.py $out/smp_tile_$corner.lib {*}$views >@ stdout
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/smp_tile.lef
}

# Report the tile's power at the typical corner with 20% input activity
if {$corner eq "typical"} {
  set_power_activity -input -activity 0.2
  report_power
}
