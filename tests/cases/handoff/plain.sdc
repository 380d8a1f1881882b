current_design mimodet_lane
create_clock -name clk_core -period 1162.5701 [get_ports {clk_core}]
create_clock -name clk_ingress -period 2034.5000 [get_ports {clk_ingress}]
set_propagated_clock [get_clocks {clk_core}]
set_input_delay 465.0280 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_engine/gen_mac[4].u_mac/slice_mid_q[24]$_DFF_P_/CLK}] [get_ports {re_data[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
