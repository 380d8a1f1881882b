source $::env(TOP_FLOW_DIR)/legalise.tcl

# HOLD MARGIN AT GLOBAL ROUTE
# On the first routed top, hold read up to 40 ps worse on the extracted wires than on global route's
# estimate, where the repair had left 15 ps. The repair here keeps 20 ps, and the ECO stage mends
# what remains on the extracted wires. A margin of 35 ps put 6,857 endpoints under repair, which
# took over an hour.
set ::env(HOLD_SLACK_MARGIN) 20
