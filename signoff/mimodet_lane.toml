include = "signoff/mimodet_lane.limits.toml"
design = "designs/mimodet_lane.json"

[files]
synth = "build/mimodet_lane/out/synth.v"
odb = "build/mimodet_lane/out/final.odb"
gds = "build/mimodet_lane/out/final.gds"

# PORT BUDGETS
# The lane's own budgets, derived in the specification's section on the lane flow: 40% of the core
# period outside for inputs launched beside the pins, 60% for outputs captured at the spine.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.697]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[mode]]
name = "func"
sdc = ["constraints/mimodet_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mimodet_lane.sdc"]

[[macro]]
name = "fakeram_256x64"

# SCAN
# The flow swaps every flop for its scan twin after the floorplan and stitches sixteen chains
# after global placement. The RTL declares the scan ports and ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; scan_out is rewired from its tie"
