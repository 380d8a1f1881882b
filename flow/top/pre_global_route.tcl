source $::env(TOP_FLOW_DIR)/legalise.tcl

# HOLD MARGIN AT GLOBAL ROUTE
# On the first routed top, hold read up to 40 ps worse on the extracted wires than on global route's
# estimate, where the repair had left 15 ps. The repair here keeps 35 ps, and the ECO stage mends
# what remains on the extracted wires.
set ::env(HOLD_SLACK_MARGIN) 35
