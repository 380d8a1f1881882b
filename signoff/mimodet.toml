include = "signoff/mimodet.limits.toml"
design = "designs/mimodet.json"

# Every tool's time-out is doubled. In make ci at f129f2c, run beside a detailed route of 14
# threads, the proofs for the top's surviving mutants did not finish within their 15 minutes, so a
# mutant on an idle RAM pin that the proof sets aside at 5803cf7 counted as a survivor, and the
# check read 25 of 30 caught against 26 of 30 at 5803cf7.
patience = 2

# The lane's views are built from its own database; -D lane_views=FOLDER points at another build.
[vars]
lane_views = "build/mimodet_lane/out"

[files]
synth = "build/mimodet/out/synth.v"
odb = "build/mimodet/out/final.odb"
gds = "build/mimodet/out/final.gds"

# MODES
# One SDC serves both; SIGNOFF_MODE selects the periods, budgets and case analysis.
[[mode]]
name = "func"
sdc = ["constraints/mimodet.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mimodet.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "mimodet_lane"
lef = "$lane_views/mimodet_lane.lef"
gds = "build/mimodet_lane/out/final.gds"
lib = { slow = "$lane_views/mimodet_lane_ss.lib", typical = "$lane_views/mimodet_lane_tt.lib", fast = "$lane_views/mimodet_lane_ff.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_write.write_gray"]
reason = "FIFO write pointer, Gray-coded, into clk_core through u_fifo_read.u_write_gray_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_read.read_gray"]
reason = "FIFO read pointer, Gray-coded, into clk_ingress through u_fifo_write.u_read_gray_sync"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_write.storage"]
reason = "FIFO entries are read in clk_core only once the synchronised write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ingress_n"]
modes = ["func"]
reason = "each reset clears the first two stages of a four-stage synchroniser in each clock, which asserts and releases its output at that clock's edges"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axis_llr_tdata[60]", "m_axis_llr_tdata[61]", "m_axis_llr_tdata[62]", "m_axis_llr_tdata[63]"]
reason = "a beat carries ten 6-bit LLRs in bits 59 to 0, and bits 63 to 60 are 0 by the interface specification"

# SCAN
# The flow swaps every flop but the reset synchronisers for a scan flop and stitches the top's own
# twelve chains onto scan_in and scan_out 64 to 75, which the RTL leaves unused and tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[64]", "scan_in[65]", "scan_in[66]", "scan_in[67]", "scan_in[68]", "scan_in[69]",
         "scan_in[70]", "scan_in[71]", "scan_in[72]", "scan_in[73]", "scan_in[74]", "scan_in[75]",
         "scan_out[64]", "scan_out[65]", "scan_out[66]", "scan_out[67]", "scan_out[68]", "scan_out[69]",
         "scan_out[70]", "scan_out[71]", "scan_out[72]", "scan_out[73]", "scan_out[74]", "scan_out[75]"]
stage = "layout"
reason = "scan flops and the top's chains are added after synthesis"
