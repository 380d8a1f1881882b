kind = "block"
kit = "asap7"
cells = 52000                      # twice the lane's estimate of 26,000

[timing]

# CORE CLOCK
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.16257                # 860.16 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 1.0                  # the lane's share of the 3% static budget; the top takes 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.5 }

# OUTLINE
# Fixed at RTL freeze: a die of 153.360 x 153.216 um, which holds the lane at 53% utilisation.
[[goal]]
figure = "die_area_um2"
min = 23496
max = 23498
