# FENCE-AWARE LEGALISATION
# The flow's own stages call detailed_placement on cells that the clock tree and the resizer have
# just made. Those join no fence, so the detailed placer would push every new cell of the north band
# out of it, and cells left over a lane would travel far. Each call therefore runs the placement
# step's own clean-up first (repeaters off the lanes, loose north-band cells into the fence).
if {[info commands ::flow_detailed_placement] eq ""} {
  rename ::detailed_placement ::flow_detailed_placement
  proc ::detailed_placement {args} {
    source $::env(TOP_FLOW_DIR)/pre_detail_place.tcl
    uplevel 1 [list ::flow_detailed_placement {*}$args]
  }
}
