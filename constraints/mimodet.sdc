source /opt/signoff/sdc.tcl

# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. The implementation flow sets nothing and gets the
# functional clocks with the test pins left free, so that shift paths also get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "mimodet.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# CORE CLOCK
# Ideal until the flow has built the tree, propagated from then on.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
create_clock -name clk_core -period [expr {$shift ? 10000.0 : 1162.57}] [get_ports clk_core]
if {$tree_built} {
  set_propagated_clock [get_clocks clk_core]
}
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# INGRESS CLOCK
create_clock -name clk_ingress -period [expr {$shift ? 10000.0 : 2034.5}] [get_ports clk_ingress]
if {$tree_built} {
  set_propagated_clock [get_clocks clk_ingress]
}
set_clock_uncertainty -setup 60 [get_clocks clk_ingress]
set_clock_uncertainty -hold 8 [get_clocks clk_ingress]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memory macro has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# LANE VIEWS
# A parent times hold out of a lane on the view's latest clock tree path and its arcs, while the
# silicon launches on the lane's early path, which is faster by more than the global early derate.
# The lane's smallest ratio of early (derated) arrival to the view's arrival at an output, over loads
# of 1, 4 and 8 fF, is 0.782 at SS, 0.797 at TT and 0.812 at FF, each at 1 fF (run record
# lane-output-ratio-01 on the lane of exponent-registers-01; make lane-output-ratio fails where the
# derate lies above a corner's ratio), so the views take 0.77 for hold at every corner. Flat timing
# has no view.
set lane_views [get_lib_cells -quiet */mimodet_lane]
if {[llength $lane_views]} {
  set_timing_derate -early -cell_delay 0.77 $lane_views
}

# TEST PINS
if {$mode eq "func"} {
  # Functional operation holds both test pins low.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$shift} {
  # Shift runs with the scan enable and the reset bypass on, and both resets held released.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  set_case_analysis 1 [get_ports {rst_core_n rst_ingress_n}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
set core [at_mean_arrival clk_core]
set ingress [at_mean_arrival clk_ingress]

set re_inputs [get_ports {s_axis_re_tdata[*] s_axis_re_tvalid s_axis_re_tlast s_axis_re_tuser}]
set llr_outputs [get_ports {m_axis_llr_tdata[*] m_axis_llr_tvalid m_axis_llr_tlast m_axis_llr_tuser[*]}]

# Chains 0 to 71 shift in clk_core (16 for each lane, then the top's eight), 72 to 75 in clk_ingress.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 72} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set ingress_scan_in {}
set ingress_scan_out {}
for {set chain 72} {$chain < 76} {incr chain} {
  lappend ingress_scan_in "scan_in\[$chain\]"
  lappend ingress_scan_out "scan_out\[$chain\]"
}

set re_budget [expr {$shift ? 3000 : 815}]
set llr_budget [expr {$shift ? 3000 : 630}]
set test_budget [expr {$shift ? 3000 : 465}]

# RE ingress
set_input_delay {*}$ingress -max $re_budget $re_inputs
set_input_delay {*}$ingress -min 0 $re_inputs
set_output_delay {*}$ingress -max $re_budget [get_ports s_axis_re_tready]
set_output_delay {*}$ingress -min 0 [get_ports s_axis_re_tready]

# LLR egress
set_input_delay {*}$core -max $llr_budget [get_ports m_axis_llr_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_llr_tready]
set_output_delay {*}$core -max $llr_budget $llr_outputs
set_output_delay {*}$core -min 0 $llr_outputs

# Scan chains
set_input_delay {*}$core -max $test_budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $test_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ingress -max $test_budget [get_ports $ingress_scan_in]
set_input_delay {*}$ingress -min 0 [get_ports $ingress_scan_in]
set_output_delay {*}$ingress -max $test_budget [get_ports $ingress_scan_out]
set_output_delay {*}$ingress -min 0 [get_ports $ingress_scan_out]

# Scan enable and test mode reach registers of both clocks.
set_input_delay {*}$core -max $test_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$ingress -max $test_budget [get_ports {scan_en test_mode}] -add_delay
set_input_delay {*}$ingress -min 0 [get_ports {scan_en test_mode}] -add_delay

# STATIC TEST PINS IN THE FLOW
# Sign-off holds scan_en and test_mode constant in both modes, so no setup path starts at them
# there. The flow leaves them free for hold repair on the shift paths and drops only their setup
# paths, which would otherwise be timed at the functional period.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# CLOCK DOMAIN CROSSINGS
# The FIFO's Gray pointers pass through two-flop synchronisers and its words are read only once the
# synchronised pointer has passed them, so no cycle relation holds between the clocks. Each crossing
# is bounded to one core period from the launching register, without clock latency, so that a word
# is settled before the pointer that qualifies it. Hold is meaningless across unrelated clocks.
set_max_delay 1160 -ignore_clock_latency -from [get_clocks clk_ingress] -to [get_clocks clk_core]
set_max_delay 1160 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ingress]
set_false_path -hold -from [get_clocks clk_ingress] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ingress]

# RESETS
# Both resets reach only the asynchronous clears of the first two synchroniser stages in each clock,
# so the ports carry no clock. Their paths are bounded to one core period, which also covers the path
# from a cleared stage to the next one. No port is reached from a reset without a register between.
# Hold does not apply to an input without a clock.
set_max_delay 1160 -ignore_clock_latency -from [get_ports {rst_core_n rst_ingress_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ingress_n}]
