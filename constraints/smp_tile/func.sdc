# Tile constraints, functional mode

source /opt/signoff/sdc.tcl

# Clock clk
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
if {![info exists ::env(SDC_SCAN_ENABLE_FREE)]} {
  # Hold scan_en low, since scan shift is a mode of its own. The layout flow
  # sets SDC_SCAN_ENABLE_FREE, so that the shift paths get hold repair too.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Give paths from scan_en nine periods in the layout flow. The enable only
  # has to settle within one 10 ns shift cycle, and its tree reaches every flop.
  # Shift mode (shift.sdc) times these paths at sign-off, at the shift clock
  # with the port budget, and this exception rests on it.
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -from [get_ports scan_en]
}

# Port drive and load
set_load 10 [all_outputs]

# Drive every port but where the tile's timing views are written
# (SDC_TIMING_VIEW). write_timing_model would add the clock's buffer to every
# arc, and the views index their checks by the input slew instead.
if {![info exists ::env(SDC_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets: 65% of the period lies outside the tile, from the mean clock arrival
set outside [at_mean_arrival clk]
set budget [expr {0.65 * 1111}]

# Weight beats, activations and penalty bits
set_input_delay {*}$outside -max $budget [get_ports {beat_* act_data* pen_bits*}]
set_input_delay {*}$outside -min 0 [get_ports {beat_* act_data* pen_bits*}]

# Row parameters and list control
set_input_delay {*}$outside -max $budget [get_ports {cfg_* list_clear cand_row cand_pop cand_pop_row}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_* list_clear cand_row cand_pop cand_pop_row}]

# Candidate heads and status
set_output_delay {*}$outside -max $budget [get_ports {cand_valid cand_value* cand_index* post_busy}]
set_output_delay {*}$outside -min 0 [get_ports {cand_valid cand_value* cand_index* post_busy}]

# Reset and scan
set_input_delay {*}$outside -max $budget [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
