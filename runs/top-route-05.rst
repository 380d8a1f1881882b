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
through its FF view, meets them; the view's clock-to-output at FF has not been compared with the flat
arrival for lane 1, whose clock pin is the earliest of the four. That is not analysed yet.
