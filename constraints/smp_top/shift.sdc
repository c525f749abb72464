# smp_top scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan enable
# Leave scan_en free, so that its tree to the SE pins of the top's flops, the clock gates' test enables and the
# tiles' scan_en pins is timed at the shift clock with the port budget below. The layout flow's nine-period
# multicycle on scan_en (func.sdc) rests on this check.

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

# Every port gets half the period, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n scan_en scan_in[*] wgt_valid wgt_data[*] req_valid req_data[*] tok_ready}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs
