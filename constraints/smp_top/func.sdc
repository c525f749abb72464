# smp_top functional mode

# Clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan enable
if {![info exists ::env(SDC_SCAN_ENABLE_FREE)]} {
  # Hold scan_en low, since scan shift is a mode of its own. The layout flow sets SDC_SCAN_ENABLE_FREE, so that
  # the shift paths get hold repair too.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Give paths from scan_en nine periods in the layout flow. The enable only has to settle within one 10 ns
  # shift cycle, and it runs unregistered to every flop of the top and the tiles. Shift mode (shift.sdc)
  # times these paths at sign-off, at the shift clock with the port budget, and this exception rests on it.
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -from [get_ports scan_en]
}

# Scan paths into the tiles
# Leave out the setup of paths into the tiles' scan_in pins, which only shift, at the 10 ns of shift mode. With
# scan_en low the tile's registers don't read them, which the tile's own equiv and rtl checks prove. Their hold stays.
# The chains reach the tiles from placement on, where the lockup latches come in.
if {[llength [get_cells -quiet scan_lockup_*]]} {
  set_false_path -setup -through [get_pins u_tile_*/scan_in*]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port loads
set_load 10 [all_outputs]

# Drive every port but where the top's timing views are written
# (SDC_TIMING_VIEW). A driving cell sets the slew of every input, so the views
# could not index their checks by the input slew, and its buffer would enter
# the clock arcs.
if {![info exists ::env(SDC_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Slew limit
# Hold every pin to the cells' own 320 ps. The tile and SRAM views set no limit on their inputs, and the spine's
# nets to them are long, so repair would otherwise leave them slow.
set_max_transition 320 [current_design]

# Layout flow margin at the tiles
if {[info exists ::env(SDC_TILE_SETUP_MARGIN)]} {
  # The tile's timing views carry no derate, since write_timing_model times the tile without one, so
  # the layout flow adds the tile's share of it to the paths into the tiles. Sign-off and the flat
  # timing of the hierarchy keep 35 ps.
  set_clock_uncertainty -setup [expr {35 + $::env(SDC_TILE_SETUP_MARGIN)}] [get_pins u_tile_*/clk]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Weight stream
set wgt_inputs [get_ports {wgt_valid wgt_data[*]}]
set_input_delay {*}$outside -max 450 $wgt_inputs
set_input_delay {*}$outside -min 0 $wgt_inputs
set_output_delay {*}$outside -max 450 [get_ports wgt_ready]
set_output_delay {*}$outside -min 0 [get_ports wgt_ready]

# Request stream
set req_inputs [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -max 500 $req_inputs
set_input_delay {*}$outside -min 0 $req_inputs
set_output_delay {*}$outside -max 500 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# Token output
set tok_outputs [get_ports {tok_valid tok_data[*]}]
set_input_delay {*}$outside -max 560 [get_ports tok_ready]
set_input_delay {*}$outside -min 0 [get_ports tok_ready]
set_output_delay {*}$outside -max 560 $tok_outputs
set_output_delay {*}$outside -min 0 $tok_outputs

# Reset and scan, half the period
set other_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 555.5 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 555.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
