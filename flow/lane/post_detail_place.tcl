# SETUP REPAIR ON PLACEMENT PARASITICS
# The flow's own setup repair runs at the floorplan, without wires, and placement only repairs
# slew and capacitance, so the worst paths are repaired here and the cells legalised again.
if {$::env(LANE_PLACE_REPAIR)} {
  estimate_parasitics -placement
  repair_timing_helper -setup
  detailed_placement
  estimate_parasitics -placement
}

# SUPPLIES OF NEW CELLS
# Buffers from timing-driven placement, repair and the scan stitch join the supply nets here; the
# flow itself connects them only at the clock tree.
global_connect
