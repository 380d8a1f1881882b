kind = "block"
kit = "asap7"
cells = 32000                      # twice the top's own estimate of 16,000

[timing]
max_delay_ns = 1.16                # crossings and asynchronous inputs, within one core period

# CORE CLOCK
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.16257                # 860.16 MHz, seven times 122.88 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.035]

# INGRESS CLOCK
[[timing.clock]]
name = "clk_ingress"
modes = ["func"]
period_ns = 2.0345                 # 491.52 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_ingress"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# RE INGRESS, the FFT neighbour abuts
[[timing.port]]
name = "s_axis_re_*"
modes = ["func"]
input_ns = [0.0, 0.815]
output_ns = [0.0, 0.815]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# LLR EGRESS, to the LDPC decoder across the die
[[timing.port]]
name = "m_axis_llr_*"
modes = ["func"]
input_ns = [0.0, 0.630]
output_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# TEST AND RESET PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.465]            # 40% of the core period
output_ns = [0.0, 0.465]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# EVERY PORT IN SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static budget; each lane takes 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.5 }

# THROUGHPUT AND LATENCY
# The bench prints FIGURE re_rate_mres (sustained M RE/s at the core period), FIGURE latency_cycles
# (uncontended, last ingress beat to regroup write) and FIGURE multipliers (LANE_MULTIPLIERS).
[[goal]]
figure = "bench_re_rate_mres"
min = 44.7                         # one 50 MHz carrier at 30 kHz, four layers

# The lane interval T is 72, 56 and 48 cycles at 8, 10 and 12 multipliers; 216 - 26 m + m^2 passes
# through those three points, and 61.4 M RE/s x 56 = 3438.
[[goal]]
figure = "planned_rate_by_interval"
value = "bench_re_rate_mres * (216 - 26 * bench_multipliers + bench_multipliers * bench_multipliers)"
min = 3438

# Latency is at most 236, 188 and 164 cycles at 8, 10 and 12 multipliers; 668 - 78 m + 3 m^2 passes
# through those three points.
[[goal]]
figure = "latency_against_plan"
value = "bench_latency_cycles + 78 * bench_multipliers - 3 * bench_multipliers * bench_multipliers"
max = 668
