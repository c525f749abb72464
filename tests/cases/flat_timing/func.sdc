# Small top for the flat timing selftest

# Clock
create_clock -name clk -period 300 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]
set_input_delay -clock clk -max 100 [get_ports in_a]
set_input_delay -clock clk -min 60 [get_ports in_a]
set_output_delay -clock clk -max 100 [get_ports out_y]
set_output_delay -clock clk -min 0 [get_ports out_y]
