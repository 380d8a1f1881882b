Top route 05: supply pin pieces, port registers and wider margins
=================================================================

Run
---

``make top-final`` at 8 threads from the floorplan on, on the flow of commits a2f73d3 and 2f2f0f6
and the views that ``lane-views`` wrote again from the routed lane of "Lane route 03". The lane
itself was not rerun; its sign-off run at a2f73d3 gave SIGNOFF PASS again with the same figures.
Four changes answer the misses of "Top route 04":

* IR drop. The top's drop analysis draws a hardened block's current at the centre of each of its
  pin shapes. With whole-width M6 straps as the lane's supply pins, all of a lane's 41.7 mW was
  drawn half a lane from the lane's edges and up to 5.4 um from the nearest M7 via, on 32 nm of M6.
  The lane's abstract now writes each strap as pieces one M7 pitch (10.8 um) long, cut where no M7
  strap of the same net crosses in any lane position, and the top's grid script stops if a strap
  crosses a cut or a piece has none. It was seen to stop with u_lane1 moved 4.5 um east.
* Slew. Nets that cross a lane can't take a repeater over it. Slew is repaired to half its limit
  from the tree to global route (``SLEW_MARGIN`` = 50).
* Hold. Global route repairs hold to 20 ps instead of 15. A first try at 35 ps put 6,857 endpoints
  under repair and was stopped after ten minutes.
* Port skew. Registers on port paths more than 25 ps early get delay cells of their own, after the
  tree and again in the ECO on the extracted wires, and the ECO routes nothing when it changes
  nothing. A first try also delayed the assembler's clock gates, whose enables are on a reset path,
  by 150 ps and was stopped in global route; clock gates are now left out.

Drop with the lanes as the only load
------------------------------------

The same analysis as sign-off's (M9 straps as sources, the extraction rules' resistances), with
41.7 mW in each lane and nothing else::

  routed top of "Top route 04", whole straps    worst 31.4 mV, 4.48%  at u_lane0
  new floorplan, pieces                         worst  2.67 mV, 0.38%

Figures up to detailed route
----------------------------

=====================================  ================  ================
item                                   Top route 04      this run
=====================================  ================  ================
slew repair after the tree             \-                1,126 buffers
hold buffers after the tree            3,754             3,762
slew repair at global route            \-                841 buffers
hold endpoints under repair at GRT     511 (15 ps)       2,547 (20 ps)
hold buffers at global route           496               1,326
global route overflow                  0                 0
global route wire length (um)          433,315           437,000
detailed route, violations after 0     11,271            8,257
detailed route, last                   0                 0
detailed route time                    78 min            86 min, 16.5 GB
=====================================  ================  ================

Global route ended at +1.4 ps of setup at SS after its repair. The tree stage found no early port
register on its placement estimates.

ECO
---

On the extracted wires of the routed top, before any change::

  eco: before slow setup WNS 6.5 ps, TNS 0.0 ps; hold WNS 18.6 ps, TNS 0.0 ps
  eco: before fast setup WNS 262.1 ps, TNS 0.0 ps; hold WNS -7.7 ps, TNS -35.3 ps
  eco: before slew violations 6, capacitance violations 0

against 173 slew misses and hold at -24.4 ps (SS) and -20.2 ps (FF) before the ECO of "Top route
04". The ECO gave eight port registers three or four BUFx2 each ahead of their clock pins (the
assembler's and the collector's scan chain ends, 41 to 61 ps early at SS), inserted 14 buffers for
slew and 9 for hold, and routed 78 nets again. Ten port registers on the reset ports' test bypass
and one scan chain end (u_lane_feed0.entry[0][315], 47 ps) were late; those are only reported.

The ECO's first run routed the 78 nets clean (1,081 violations after the first pass, none after the
fourth, 55 minutes) and then stopped on the fill step's missing ``FILL_CELLS``, which that step
erases, before it wrote its database. With the fillers put back as the masters that the routed
database had, the second run (commit f1e5f3b, 59 minutes) ended at::

  eco: after slow setup WNS 11.4 ps, TNS 0.0 ps; hold WNS 12.8 ps, TNS 0.0 ps
  eco: after fast setup WNS 262.1 ps, TNS 0.0 ps; hold WNS 1.9 ps, TNS 0.0 ps
  eco: after slew violations 2, capacitance violations 0

on estimates for the new nets. The final report, on the whole top extracted again, read worse than
before the ECO::

  cells 35971 (taps, fill and macros aside), area 5034.0 um2, flops 5330
  vt mix: LVT 10336, RVT 22656, SLVT 2979 (8.3% SLVT)
  slow: setup WNS -4.3 ps, TNS -7.4 ps; hold WNS -13.8 ps, TNS -13.8 ps
  fast: setup WNS 257.0 ps, TNS 0.0 ps; hold WNS -19.0 ps, TNS -22.5 ps

  wire6824/A                            320.00  825.40 -505.40 (VIOLATED)
  wire6767/A                            320.00  781.43 -461.43 (VIOLATED)

The repeaters ahead of wire6824, wire6767 and the other worst pins are the ECO's own
(``wire15333`` and the like), and they are HB1xp67 delay cells. The fill step, in which the ECO's
hook runs, erases every setting that is not its own: the list of barred cells (``*xp*`` among them),
the fillers and the repair margins, so ``repair_timing -hold`` also ran without its 15 ps. The worst
hold path ends on ``u_collector/write_data[8]``, one of the port registers that the ECO delayed by
four BUFx2, which the hold repair timed without parasitics on the new nets. The ECO now calls
``set_dont_use`` itself and runs with ``KEEP_VARS=1`` (commit 8e5f96c); that has not been run.

Sign-off
--------

``make signoff-levels SIGNOFF_LEVELS=mimodet SIGNOFF_FLAGS=--record NUM_CORES=13`` on the final top
of commit f1e5f3b's flow (after the ECO above), with the rows for IR drop and structure taken out of
``signoff/pending`` before the run, 72 minutes (DRC alone 69)::

  SIGNOFF FAIL mimodet (not signed off): 26 passed; failed: clocks; open: slack, electrical

  PASS  structure    7 of 7 items passed
  OPEN  electrical   1 of 13 items passed
  OPEN  slack        32 of 39 items passed
  FAIL  clocks       16 of 17 items passed
          fail pending/*: nothing fails under the pending row mimodet:clocks: remove the row
  PASS  ir           2 of 2 items passed

Static drop is 0.84% on VDD and 0.81% on VSS (5.9 mV and 5.7 mV), worst at the spine's clock
buffers, against 4.48% and 4.55% in "Top route 04"; no lane is the worst point any more. Port skew
passes at every corner, so the only miss of ``clocks`` was its stale row, which is gone now. The
four padding bits of ``m_axis_llr_tdata`` pass ``structure`` under their ``[[allow]]`` entry.
Slack and electrical miss as the final report read them::

  fail setup/func/SS: -0.004282 ns, u_fifo_read/beat_valid$_SDFF_PN0_/QN to
       u_spine_buffer.entry[0][47]$_DFFE_PP_/D; 5 of 11693 endpoints miss
  fail hold/func/FF: -0.01904 ns, u_collector/write_data[0]$_DFF_P_/QN to
       u_collector/write_data[8]$_DFF_P_/SI; 2 of 11681 endpoints miss
  fail slew/func/SS: 30 pins over; worst wire6824/A 0.8254 ns (at most 0.32)
  fail capacitance/func/SS: 13 pins over; worst wire15326/Y 41.59 fF (at most 23.04)

DRC passes on 338 windows with no marker beyond the stock blocks' 18 rules, and the levels check
passes. Own checks on this top (``make signoff-own``): reset_xcheck, bench_figures,
lane_final_floorplan, top_final_floorplan, final_slvt_share (16.82% SLVT of 336,915 standard
cells), final_no_256x128, lane_scan_shift (16 chains, longest 498) and top_scan_shift (76 chains,
longest 516) pass. ir_drop_split passes (0.84% and 0.46% make 1.30% against 3%) when run after the
sign-off run, whose report it reads; in the batch it ran before that report existed and failed.
Flat timing fails on timing only::

  Found 3128 unannotated drivers, 3128 of them outputs connected to no net.
  FLAT TIMING: 0 paths between clocks timed on their edges, 138 on path delays
  FLAT TIMING RESULT SS setup_wns -4.3 setup_tns -7.4 hold_wns -13.8 hold_tns -13.8
  FLAT TIMING RESULT FF setup_wns 254.6 setup_tns 0.0 hold_wns -19.0 hold_tns -292.8

  u_collector/write_data[8]$_DFF_P_/SI        285.97  266.93  -19.04 (VIOLATED)
  u_lane_return1.entry[0][129]$_DFFE_PP_/D    354.26  343.48  -10.78 (VIOLATED)

The lane 1 return paths miss by up to 10.8 ps flat while the top's own timing, which reads the lane
through its FF view, meets them (analysed below).

ECO with the flow's settings
----------------------------

``make top-final`` on commit 8e5f96c's flow, from the same routed top (55 minutes, then 10 for the
final report and GDS). With the barred cells and margins kept, the ECO gave the same eight port
registers their delay cells, inserted 14 buffers for slew (19 nets over the target of 272 ps) and
159 hold buffers (hold repaired to 15 ps), and routed 377 nets again (0 violations after the fourth
pass). Its final report::

  slow: setup WNS 6.5 ps, TNS 0.0 ps; hold WNS 6.6 ps, TNS 0.0 ps
  fast: setup WNS 257.0 ps, TNS 0.0 ps; hold WNS 9.7 ps, TNS 0.0 ps

  wire6824/A                            320.00  504.35 -184.35 (VIOLATED)
  (14 pins over)

``signoff run signoff/mimodet.toml --only slack,electrical,clocks`` on that top: slack and clocks
passed (slack failed only on its pending row, since removed), capacitance passed, and slew missed
at 14 pins at SS, 10 at TT and 9 at FF. Every one of them is at the far end of a net across the
lane row. The 14 buffers of the slew repair were put over the lanes and the legalisation moved each
to the nearer edge of the row, so that a BUFx2 drove the whole crossing: ``net15333`` from
``wire15334`` (BUFx2, y = 235.6 um) to ``wire6824/A`` (y = 76.5 um) reads 7.3 kOhm and 38.4 fF in
the extracted SPEF. The clock net ``clknet_5_27_0_clk_core_regs`` crosses lane 2 the same way
(6.4 kOhm, 62.5 fF, 432.6 ps at ``wire7005/A``); its 14 registers in ``u_fifo_read`` are the port
registers that arrive 62 to 65 ps late.

Buffers in the channels
-----------------------

The ECO now gives each net across the lane row that misses the repair's slew target a buffer in
the channel nearest to it, half way down the row, ahead of its own repair
(``flow/top/eco_crossings.tcl``). ``make top-final`` from the same routed top (the ECO 59 minutes,
the final report and GDS 11)::

  crossings: 40 nets cross the lane row, 19 with over 272 ps at a far load
  crossings: clknet_5_27_0_clk_core_regs (CLOCK) from clkbuf_5_27_0_clk_core_regs/Y, 420.5 ps,
             1 loads behind BUFx12_ASAP7_75t_L at (323.57, 155.52) um
  crossings: 19 buffers in the channels
  [INFO RSZ-0034] Found 1 slew violations.
  [INFO RSZ-0032] Inserted 165 hold buffers.
  lane repeaters: moved 0 cells off the lanes
  eco: 391 nets routed again

The detailed router ended with 0 violations after its fourth pass. Final report on the whole top
extracted again, with no pin over its slew or capacitance limit::

  cells 36132 (taps, fill and macros aside), area 5049.3 um2, flops 5330
  vt mix: LVT 10335, RVT 22830, SLVT 2967 (8.2% SLVT)
  slow: setup WNS 0.8 ps, TNS 0.0 ps; hold WNS 7.1 ps, TNS 0.0 ps
  fast: setup WNS 257.0 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps

Sign-off of the final top
-------------------------

``make signoff-levels SIGNOFF_LEVELS=mimodet SIGNOFF_FLAGS=--record NUM_CORES=14`` on that top, with
the rows for slack and electrical taken out of ``signoff/pending`` before the run, 63 minutes (DRC
alone 62)::

  SIGNOFF PASS mimodet: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  PASS  electrical   13 of 13 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed (338 of 1690 windows; 167,299 markers in the stock
                     blocks' 18 rules, not judged)

  setup/func/SS  0.000794 ns, u_fifo_read/read_pointer[0]$_SDFFE_PN0P_/QN to
                 u_fifo_read/beat_data[3]$_DFFE_PP_/D
  hold/func/SS   0.015013 ns, scan_in[68] to u_assembler/slot_beat[197]$_DFF_P_/SI
  hold/func/TT   0.020687 ns, u_collector/write_data[0]$_DFF_P_/QN to u_collector/write_data[8]$_DFF_P_/SI
  hold/func/FF   0.009961 ns, u_lane1/llr_data[41] to u_lane_return1.entry[0][126]$_DFFE_PP_/D
  drop/VDD       0.83771 % (at most 2), 5.86 mV at clkbuf_5_23_0_clk_core_regs
  drop/VSS       0.80729 % (at most 2), 5.65 mV at u_regroup.u_ram_h1_m1/u_ram

The worst setup path now starts in the FIFO read side, whose registers the channel buffer on their
clock branch brought about 60 ps earlier. The lane's sign-off ran again in this session, at commit
7060cb2: SIGNOFF PASS with the same figures as before.

Own checks (``make signoff-own``; ir_drop_split after the sign-off run, whose report it reads):
reset_xcheck, bench_figures, lane_final_floorplan, top_final_floorplan, final_slvt_share (16.81% SLVT
of 337,076 standard cells), final_no_256x128, lane_scan_shift (16 chains, longest 498),
top_scan_shift (76 chains, longest 516) and ir_drop_split pass. Flat timing misses hold at FF::

  Found 3128 unannotated drivers, 3128 of them outputs connected to no net.
  FLAT TIMING: 0 paths between clocks timed on their edges, 138 on path delays
  FLAT TIMING RESULT SS setup_wns 0.8 setup_tns 0.0 hold_wns 12.0 hold_tns 0.0      (func)
  FLAT TIMING RESULT FF setup_wns 254.9 setup_tns 0.0 hold_wns -7.3 hold_tns -76.0   (func)
  FLAT TIMING RESULT SS setup_wns 603.3 setup_tns 0.0 hold_wns 12.0 hold_tns 0.0    (shift)
  FLAT TIMING RESULT FF setup_wns 803.7 setup_tns 0.0 hold_wns -7.3 hold_tns -76.0   (shift)

  u_lane_return1.entry[0][126]$_DFFE_PP_/D  359.89  352.64  -7.25 (VIOLATED)
  u_lane_return1.entry[0][138]$_DFFE_PP_/D  357.88  351.01  -6.87 (VIOLATED)

The summary of ``make signoff`` over the lane's run of this session, the top's run and the own
checks::

  make signoff: OPEN, every miss is listed in pending: top_flat_timing

All ten worst hold endpoints at FF are lane 1's LLR outputs into ``u_lane_return1``, which the
sign-off, timing the lane through its FF view, reads at +10.0 ps: the gap of 17.3 ps is the one
analysed below.

Flat timing and the lane's views
--------------------------------

``sta`` at FF on the sign-off's netlists and SPEF of the top after the first ECO, once with the
lane flat and once with its FF view, to ``u_lane_return1.entry[0][129]``::

  view: u_lane1/clk_core 84.3 ps, u_lane1/llr_data[44] 310.7 ps (226.4 through the view),
        data arrival 360.8 ps, slack +6.6 ps
  flat: lane flop CLK 242.8 ps, QN 275.5, output804/Y 293.2 ps (208.9 after the clock pin),
        data arrival 343.5 ps, slack -10.8 ps

The view's table gives 238.9 ps at 1.44 fF, the lane's late clock-to-output without derates (a view
written with the derates taken out of the SDC gave the same table), and the top derates it by
0.95. Flat timing derates each cell and wire of the lane's early path instead, which with its edges
and slews comes out 17.5 ps faster. The lane alone at FF reads 249.1 ps late and 217.5 ps early to
``llr_data[44]`` with 8 fF on the port.
