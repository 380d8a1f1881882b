source $::env(FLOW_SCRIPTS)/scan.tcl

# SCAN CHAINS
set scan::report_file $::env(REPORTS_DIR)/scan_chains.txt
file delete -force $scan::report_file
scan::stitch $::env(SCAN_DOMAINS) $::env(SCAN_IN_PORTS) $::env(SCAN_OUT_PORTS) \
  $::env(SCAN_MAX_CHAIN) $::env(SCAN_AVOID_TAIL)

# LEGALISATION FOR CI
# CI stops after global placement, and cells off the rows show as open supplies and keep-out
# intruders, so its variant legalises them here.
if {$::env(LANE_LEGALIZE_GLOBAL)} {
  detailed_placement
}

# SUPPLIES OF NEW CELLS
# The stitch adds port buffers, and timing-driven placement adds repair buffers.
global_connect
