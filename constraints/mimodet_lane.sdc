# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and then times the functional
# clock with scan_en and test_mode free, so that shift paths get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
  set lane_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set lane_mode $::env(SIGNOFF_MODE)
} else {
  set lane_mode flow
}
if {$lane_mode ni {flow func shift}} {
  error "mimodet_lane.sdc: unknown mode $lane_mode"
}

# CORE CLOCK
if {$lane_mode eq "shift"} {
  set core_period 10000.0                  ;# scan shift, 100 MHz
} else {
  set core_period 1162.57                  ;# 860.16 MHz
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# TEST CONTROLS
# Functional mode holds both test controls low and shift mode holds both high, as the top does.
if {$lane_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$lane_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]                   ;# fF, top wire from the south edge to the spine

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The memory has a typical view only, so it takes twice the derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORT BUDGETS
# Outside delays count from the mean clock arrival at the lane's registers. The top launches the
# lane's inputs from registers beside its pins and captures the outputs at the spine.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
if {$lane_mode eq "shift"} {
  set input_outside 3000.0
  set output_outside 3000.0
} else {
  set input_outside [expr {0.40 * $core_period}]
  set output_outside [expr {0.60 * $core_period}]
}

proc lane_inputs {ports} {
  upvar outside outside input_outside input_outside
  set_input_delay {*}$outside -max $input_outside [get_ports $ports]
  set_input_delay {*}$outside -min 0 [get_ports $ports]
}

proc lane_outputs {ports} {
  upvar outside outside output_outside output_outside
  set_output_delay {*}$outside -max $output_outside [get_ports $ports]
  set_output_delay {*}$outside -min 0 [get_ports $ports]
}

# RE FEED
lane_inputs {re_valid re_data[*] re_last}
lane_outputs {re_ready}

# LLR RETURN
lane_inputs {llr_ready}
lane_outputs {llr_valid llr_data[*] llr_last llr_tag[*]}

# RESET
# The top's synchroniser releases rst_core_n on a core edge, so it is timed like data.
lane_inputs {rst_core_n}

# TEST
lane_inputs {scan_en test_mode scan_in[*]}
lane_outputs {scan_out[*]}
