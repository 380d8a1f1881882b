source $::env(FLOW_SCRIPTS)/scan.tcl
source [file join [file dirname [info script]] scan_order.tcl]

# SCAN CHAINS
# Eight chains in clk_core and four in clk_ingress, after the lanes' 64.
set scan::report_file $::env(REPORTS_DIR)/scan_chains.txt
file delete -force $scan::report_file
scan::stitch $::env(SCAN_DOMAINS) $::env(SCAN_IN_PORTS) $::env(SCAN_OUT_PORTS) \
  $::env(SCAN_MAX_CHAIN) $::env(SCAN_AVOID_TAIL)
