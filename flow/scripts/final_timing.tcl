# PARASITICS BY CORNER
# The flow reads the extracted SPEF once, for the first corner only, which leaves hold at the fast
# corner a few ps off. Both corners read it here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The mean clock arrival comes from the same procedures that the SDC's port budgets use.
source /opt/signoff/sdc.tcl

# The flow sources this hook inside a procedure, so the report channel is global by name.
set ::final_report [open $::env(FINAL_REPORT_FILE) w]
proc final_note {text} {
  puts $text
  puts $::final_report $text
}

# SIZE
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set counts {L 0 R 0 SL 0}
set cells 0
set area 0.0
set flops 0
set macro_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
    set fill_area [expr {$fill_area + $size}]
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
final_note [format "cells %d (taps, fill and macros aside), area %.1f um2, flops %d" $cells $area $flops]
final_note [format "utilisation %.1f%% (cells and macros over a core of %.0f um2)" \
  [expr {100 * ($area + $macro_area) / $core_area}] $core_area]
final_note [format "vt mix: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" [dict get $counts L] \
  [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]

# SLACK AND CLOCK
foreach corner {slow fast} {
  final_note [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
foreach clock [all_clocks] {
  foreach corner {slow fast} {
    final_note [format "%s: %s mean arrival at the registers %.1f ps" $corner [get_name $clock] \
      [mean_clock_arrival [get_name $clock] $corner]]
  }
}
close $::final_report

# WORST PATHS
report_clock_skew > $::env(FINAL_REPORT_FILE).paths
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $::env(FINAL_REPORT_FILE).paths
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 >> $::env(FINAL_REPORT_FILE).paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(FINAL_REPORT_FILE).paths
