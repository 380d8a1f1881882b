# Runs under the flow's 'make run' with REPORT_STAGE (a results .odb and its .sdc stem) and
# SLVT_MAX_SHARE set. Writes timing, size and Vt figures to REPORT_FILE.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

set report [open $::env(REPORT_FILE) w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

# SIZE AND VT MIX
set block [ord::get_db_block]
set counts {L 0 R 0 SL 0}
set cells 0
set area 0.0
set flops 0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    incr flops
  }
}
note [format "cells %d (taps and macros aside), area %.1f um2, flops %d" $cells $area $flops]
set slvt_share [expr {double([dict get $counts SL]) / $cells}]
note [format "vt mix: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT, limit %.0f%%)" \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
  [expr {100 * $slvt_share}] [expr {100 * $::env(SLVT_MAX_SHARE)}]]

# SLACK
foreach corner {slow fast} {
  note [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min]]
}
close $report

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORT_FILE).paths
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $::env(REPORT_FILE).paths

if {$slvt_share > $::env(SLVT_MAX_SHARE)} {
  puts "VT CHECK FAIL"
} else {
  puts "VT CHECK PASS"
}
