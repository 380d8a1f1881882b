Run release-2.0-attempt-5: the release 2.0 candidate with the Gram exponent, at 5803cf7
======================================================================================

What was run
------------

A clone at commit 5803cf7, with an empty build folder: ``make kit`` and then ``make signoff
SIGNOFF_FLAGS=--record``, started once at 06:02 UTC. The commit holds the Gram exponent t at RE
entry, the top ECO's delay cells timed on their placed wires, the flat check's port budgets counted
from the top's own registers, and the lane ECO's full reroute with a setup margin of 10 ps.
Release 2.0 is not signed off and ``make handoff`` was not run. Release 1.1 (8871b54) stays the
signed-off release. ``runs/signoff.csv`` as the run rewrote it was not kept.

Stages (start and end in UTC)::

  mimodet_lane  synth 06:03-06:07, floorplan -06:10, global place -06:17, place -06:22,
                cts -06:28, global route -06:45, route -08:03 (77 min), eco -09:16 (73 min),
                final -09:25, views -09:28, sign-off -10:14 (46 min)
  mimodet       synth 06:03-06:05, floorplan 06:47-06:51, place -07:12, cts -07:20,
                global route -08:03, route 09:16-10:16 (60 min, after the lane's ECO)
                eco from 10:16, then final, sign-off (2,560 s) and top_flat_timing; make signoff ended
                at 12:35 after 23,509 s (6 h 32 min), with make ci run beside it twice

The lane
--------

The lane's ECO read on the extracted wires of the routed lane setup +4.4 ps at SS and hold -2.7 ps
at FF (112 endpoints), as in ``release-2.0-attempt-4``. At the setup margin of 10 ps it resized one
cell (a Vt swap on the path into ``u_engine/window_q[3][*]``, worst setup then +20.1 ps on the same
wires), inserted 13 slew buffers in 14 nets and 112 hold buffers, and routed every signal net again
from its guides (252 nets on changed cells, 79,525 more). Its report after the reroute read hold
+6.0 ps at FF. The lane's final report read setup +12.7 ps at SS and hold +6.1 ps at FF, where
attempt 4, with no setup margin, read -2.2 ps.

The lane's sign-off failed two checks::

  SIGNOFF FAIL mimodet_lane (not signed off): 26 passed; failed: rtl, clocks
  fail registers: 14 of 9076 registers' next states differ from the RTL: u_engine.window_q[1][0],
    u_engine.window_q[1][1], u_engine.window_q[1][2], u_engine.window_q[1][3], u_engine.window_q[2][0] and 9 more
  fail port_skew/func/SS/clk_core: 0.063673 ns (at most 0.058129),
    u_engine/gen_kind[1].gen_register[1].gen_written.position[0]$_SDFF_PP0_/CLK at 0.3699, mean 0.3062;
    1 of 572 port registers over

``rtl``: the Gram exponent's window register is an unpacked array of 32 words of 4 bits in the
RTL (``window_q[part][bit]``), and the final netlist names its 128 flops ``window_q[0..3][0..31]``;
the 3 words of 2 bits of ``ctx_t`` come out as ``ctx_t[0][0..3]``. Sign-off pairs registers by
name, so it compares flops of different words and bits (12 of ``window_q``) or finds no partner (2
of ``ctx_t``); the notes list 12 flops of ``window_q`` with no partner in the RTL. The netlist's
``equiv`` and ``gatesim`` checks passed in the same run, and ``make function-units`` is bit-exact,
but the ``rtl`` check is not passed. Whether a packed declaration names the flops as sign-off reads
them was not tried.

``clocks``: the register is reached from ``rst_core_n`` and so counts as a port register; its clock
arrives 63.7 ps after the mean of the lane's port registers at SS. The lane's flow has no port
register balancing after routing (the top's ECO has one); in ``release-2.0-attempt-3`` every lane
port register was within the bound. The clock tree of this run was not compared with that run's.

==========================  ====================  ====================  ====================
figure                      release 1.1           attempt 3             this run
==========================  ====================  ====================  ====================
setup at SS                 +19.9 ps              +12.7 ps              +12.7 ps
hold at FF                  +2.9 ps               +6.2 ps               +6.1 ps
cells synthesised           71,031                71,831                75,545
cell area                   9,730 um2             \-                    10,279 um2
utilisation, routed         54.9%                 55.8%                 57.7%
power                       41.7 mW               41.9 mW               42.4 mW
IR drop                     0.46%                 0.62%                 0.62%
coverage (lines, branches)  99.58% / 97.47%       99.58% / 98.48%       99.61% / 98.53%
mutants                     28 of 30              27 of 30 (20 of 20)   27 of 30 (20 of 20)
==========================  ====================  ====================  ====================

The lane's surviving mutants in this run are 3 and 10, as before, and 13, new: bit 5 of one
layer's sum in the Gram bound (``rtl/lane_engine.sv``, the sum of a column's squares and
sigma_k) stuck at 0. The RTL states that the bound leads at bit 11 or above for every input, so a
low bit of the sum would not move t; that statement was not traced for this mutant.

Own checks on the lane: ``lane_final_floorplan`` PASS, ``lane_scan_shift`` PASS (16 chains, longest
509 flops), ``lane_output_ratio`` PASS (smallest ratio 0.875 at TT, 0.882 at FF, early derate 0.86),
``model_agreement`` PASS, ``reset_xcheck`` PASS, ``correlated_widths`` FAIL, 4 misses (pending).

Picture: ``runs/release-2.0-attempt-5-lane-routed.png``.

The top
-------

The top's sign-off failed two checks::

  SIGNOFF FAIL mimodet (not signed off): 27 passed; failed: clocks, levels
  fail slew/func/TT: 186.88 ps (at most 60), u_reset.u_ingress_to_core_sync.stage1$_DFF_PN0_/CLK; 1 of 5330 pins over
  fail mimodet_lane: build/signoff/mimodet_lane/report.json says FAIL

The ECO had found the synchroniser's registers late or early as port registers of rst_ingress_n
and put delay cells at their clock pins; the slow slew at stage1's clock pin was not traced further.
Traced after the run on its routed top: no delay cell stood on stage1's pin. The clock tree stage
had hung the register on ``clknet_5_20__leaf_clk_core_regs``, a BUFx8 driving 22 leaf buffers
(51 fF), 63.5 ps of wire beyond it, 199.6 ps of slew at SS on the extracted wires. The ECO now gives
such a pin a buffer of its own (``flow/scripts/eco_clocks.tcl``).
Setup +0.8 ps at SS, hold +15.0 ps at FF, 210.4 mW, 26,426 cells synthesised. Every own check but
correlated_widths passed, top_flat_timing included (func and shift, SS and FF), and the SLVT share
is 15.76%. Peak memory in use was 48.1 GB at 10:51 UTC, while make ci ran beside the top's ECO.

Picture: ``runs/release-2.0-attempt-5-top-routed.png``, made from this run's final top database by
``flow/top/routed_image.tcl`` after the run.

What is open
------------

* The lane's ``rtl`` check: the names of ``window_q`` and ``ctx_t`` in the synthesised netlist.
* The lane's ``clocks`` check: one port register reached from ``rst_core_n`` 63.7 ps late.
* Both need the lane from synthesis (rtl) or from its ECO (clocks), then both levels' sign-off.
* The top's clock slew at the synchroniser's stage1 after the ECO's delay cells.
