# LANE BLACK BOX
# Hierarchical synthesis sizes every instanced module before it decides what to keep, and a black
# box read from RTL has no area. The lane is a hardened block, so it counts as one gate.
setattr -mod -set gate_cost_equivalent 1 =mimodet_lane
