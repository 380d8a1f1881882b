source $::env(FLOW_SCRIPTS)/scan.tcl

# SCAN FLOPS
# The reset synchronisers keep their asynchronous flops; test_mode bypasses them.
set scan::report_file $::env(REPORTS_DIR)/scan_swap.txt
file delete -force $scan::report_file
set missing [scan::swap $::env(SCAN_ENABLE_PORT) $::env(SCAN_EXEMPT)]
if {$missing > 0} {
  utl::error FLW 960 "$missing flops have no scan twin"
}
