# A lane SDC with no port delays and one name that matches nothing.
create_clock -name clk_core -period 1162.57 [get_ports clk_core]
set_input_delay 100 -clock clk_core [get_ports re_datum]
