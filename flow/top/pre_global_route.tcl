source $::env(TOP_FLOW_DIR)/legalise.tcl

# HOLD MARGIN AT GLOBAL ROUTE
# Hold reads up to 40 ps worse on the extracted wires than on global route's estimate. The repair
# here keeps 20 ps, since 35 ps puts thousands of endpoints under repair for over an hour, and the
# ECO stage mends what remains on the extracted wires.
set ::env(HOLD_SLACK_MARGIN) 20
