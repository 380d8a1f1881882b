source /opt/signoff/sdc.tcl
create_clock -name clk_core -period 1162.5701 [get_ports {clk_core}]
set_input_delay 465.0 {*}[at_mean_arrival clk_core] [get_ports {re_data[0]}]
if {$::env(SIGNOFF_MODE) eq "func"} {
  set_case_analysis 0 [get_ports {scan_en}]
}
set_output_delay [expr {0.6 * 1162.57}] -clock [get_clocks {clk_core}] [get_ports {llr_valid}]
set_false_path -hold -from [list [get_ports {rst_core_n}] [get_pins {u_reset_core/stage_q_reg[0]/CLK}]]
