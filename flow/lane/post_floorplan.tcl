source $::env(FLOW_SCRIPTS)/scan.tcl

# SCAN FLOPS
set scan::report_file $::env(REPORTS_DIR)/scan_swap.txt
file delete -force $scan::report_file
set missing [scan::swap $::env(SCAN_ENABLE_PORT) $::env(SCAN_EXEMPT)]
if {$missing > 0} {
  utl::error FLW 920 "$missing flops have no scan twin"
}
scan::check_capacity $::env(SCAN_DOMAINS) $::env(SCAN_MAX_CHAIN)
