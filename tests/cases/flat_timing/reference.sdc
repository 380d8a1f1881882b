source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk_core -period 300 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The top's own registers are clocked four buffers after the lanes' registers.
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 50 [get_ports data_in]
set_input_delay {*}$core -min 70 [get_ports data_in]
set_output_delay {*}$core -max 50 [get_ports data_out]
set_output_delay {*}$core -min 0 [get_ports data_out]
