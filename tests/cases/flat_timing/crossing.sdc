source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk_core -period 300 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# INGRESS CLOCK
# Rounded like the design's, so the two periods have no common multiple that the timer finds.
create_clock -name clk_ingress -period 525.1 [get_ports clk_ingress]
set_clock_uncertainty -setup 60 [get_clocks clk_ingress]
set_clock_uncertainty -hold 8 [get_clocks clk_ingress]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# As in the design's constraints, the mean arrivals time the design before the crossing below is
# bounded.
set core [at_mean_arrival clk_core]
set ingress [at_mean_arrival clk_ingress]
set_input_delay {*}$ingress -max 50 [get_ports data_in]
set_input_delay {*}$ingress -min 50 [get_ports data_in]
set_output_delay {*}$core -max 50 [get_ports data_out]
set_output_delay {*}$core -min 0 [get_ports data_out]

# CLOCK DOMAIN CROSSINGS
set_max_delay 300 -ignore_clock_latency -from [get_clocks clk_ingress] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ingress] -to [get_clocks clk_core]
