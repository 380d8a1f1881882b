Sign-off 01: make signoff from a clean build folder (release 1.0)
=================================================================

Run
---

A clone of the repository at commit d117e9d, with an empty build folder, on a machine that had
none of the project's results: ``make signoff SIGNOFF_FLAGS=--record``. The kit copy was made
again (``make kit``), and every stage of both levels ran from synthesis on. The run stopped in the
top's ECO, where OpenSTA crashed at 14 threads (below). The fix (commit 938c118, one timing thread
in the ECO's hook) changes only ``flow/scripts/routed_eco.tcl``, and ``make signoff`` was started
again in the same clone at that commit. Every stage whose inputs were unchanged in content was then
up to date from the first start (``flow/scripts/stage.sh`` keys a stage by the content of its
inputs and settings), so the second start ran the top's ECO, its final stage, both levels'
sign-off and every own check. A second start in between was stopped after about 7 minutes, once the
same crash had repeated, and its results were dropped.

The stage tables are printed by ``scripts/signoff_timeline.py`` from each start's timeline
(``build/checks/signoff/stages``, ``memory`` and ``run``). Memory is what the whole machine had in
use, so during the first 17 minutes it includes a CI run of the repository (``.ci/run`` on a
clone at commit bbee6d5), which ran beside the lane's first stages.

First start, at d117e9d
-----------------------

::

  commit d117e9dec9f31e467bed9f2dfe23bb2b8e9079c6
  started 2026-12-21 15:22:58 UTC, took 15214 s, exit 2
  peak memory in use 27536 MB at 16:45:22 UTC

  =========================  ============  =======  ==============
  stage or item              start (h:mm)  minutes  peak GB in use
  =========================  ============  =======  ==============
  build/.stamp               0:00          0.1      \-
  own/reset_xcheck           0:00          0.2      \-
  mimodet/synth              0:00          1.1      1.1
  mimodet_lane/synth         0:00          2.5      3.9
  mimodet_lane/floorplan     0:02          1.7      14.6
  mimodet_lane/global_place  0:04          9.1      26.7
  mimodet_lane/place         0:13          2.8      4.5
  mimodet_lane/cts           0:16          4.1      4.0
  mimodet_lane/global_route  0:20          11.4     3.2
  mimodet_lane/route         0:31          91.1     26.9
  mimodet_lane/final         2:02          7.8      3.7
  mimodet_lane/views         2:10          2.5      4.6
  own/lane_final_floorplan   2:10          0.8      4.1
  own/lane_scan_shift        2:10          3.7      4.6
  level/mimodet_lane         2:13          29.0     21.6
  mimodet/floorplan          2:13          3.3      10.8
  mimodet/place              2:16          17.9     21.6
  mimodet/cts                2:34          6.3      19.2
  mimodet/grt                2:40          30.8     11.1
  own/lane_output_ratio      2:42          1.4      4.3
  mimodet/route              3:11          60.1     18.7
  =========================  ============  =======  ==============

The top's ECO then stopped after a minute (signal 11 in
``sta::ArrivalVisitor::enqueueRefPinInputDelays``, OpenSTA's seeding of the input delays that the
port budgets give with ``-reference_pin``), so the graph ended with every top item unrun. The same
ECO session on the same database, constraints and SPEF, stopped after its first timing report,
crashed again at 14 timing threads (signal 6) and timed through at one (slow setup +1.5 ps, fast
hold -7.8 ps before repair, the figures of "Top route 06"). Commit 938c118 sets one timing thread in
the ECO's hook; the detailed router keeps 14.

Second start, at 938c118
------------------------

::

  commit 938c11824ece142f91355b6010ca0518a1378db2 (tree changed)
  started 2026-12-21 19:46:02 UTC, took 8448 s, exit 0
  peak memory in use 43020 MB at 21:02:47 UTC

  ========================  ============  =======  ==============
  stage or item             start (h:mm)  minutes  peak GB in use
  ========================  ============  =======  ==============
  own/reset_xcheck          0:00          0.3      3.6
  level/mimodet_lane        0:00          45.0     37.9
  own/lane_final_floorplan  0:00          0.9      4.8
  own/lane_scan_shift       0:00          3.5      12.7
  mimodet/eco               0:00          58.2     37.9
  own/lane_output_ratio     0:45          2.0      23.3
  mimodet/final             0:58          11.4     4.2
  level/mimodet             1:09          60.9     42.0
  own/top_final_floorplan   1:09          0.2      2.3
  own/top_scan_shift        1:09          15.7     42.0
  own/bench_figures         2:10          1.2      5.5
  own/final_no_256x128      2:10          0.0      \-
  own/final_slvt_share      2:10          0.1      \-
  own/ir_drop_split         2:10          0.0      \-
  own/top_flat_timing       2:10          9.9      18.8
  ========================  ============  =======  ==============

"Tree changed" is ``runs/signoff.csv``, which ``--record`` rewrites during the run. The peak of
42 GB in use came while the top's sign-off (13 jobs) and the top's scan shift ran together, 6 GB
under the machine's 48.

Run time
--------

The stages of the first start up to the top's detailed route took 4:11, and the second start's
ECO, final stage, top sign-off and flat timing 2:20 after them, so one uninterrupted run would take
about 6:31, over the six hours that a run must fit. The critical path is the lane to its views
(2:13: detailed route 91 minutes at 14 threads), the top from floorplan to its final stage (3:08:
global route 31 minutes, of which hold repair 19; detailed route 60; ECO 58) and the top's
sign-off (61 minutes, of which DRC 61). Everything else ran beside it. The ECO's detailed route
spent 20.6 and 19.6 minutes on its first two passes over the whole die for 235 rerouted nets
(484 and 160 violations), then 3 minutes a pass; a route of only the ECO's nets would save most of
those 40 minutes, but its trial crashed while writing back pin access ("Top route 06") and is not
in the flow.

Verdicts
--------

::

  SIGNOFF PASS mimodet_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL mimodet (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.007319 ns (at least 0), m_axis_llr_tready to u_egress.skid_beat[43]$_DFFE_PP_/D;
         6 of 11693 endpoints miss, by 0.03087 ns in all

The lane is the lane of "Lane route 03" again: the same final report (cell area 9,730.0 um2, setup
+28.5 ps at SS and hold +2.9 ps at FF in the flow's own report) and the same 14 sign-off figures.

The top missed setup at SS on six endpoints of the egress skid buffer, all reached from the input
``m_axis_llr_tready``. The input path carries four hold buffers (three ahead of the input buffer
``input29``, one after it, 120 ps in all at SS) that hold repair put there for the port's 0 ps
minimum delay. Its budget counts from the reference register ``u_lane_feed2.entry[0][294]``,
whose clock arrives at 472.7 ps on the late path, while the capture clock reaches
``u_egress.skid_beat[43]`` 409.4 ps after its edge on the early path. The flow's final report, on OpenROAD's own extraction, read +1.3 ps at SS, so
the ECO saw nothing to repair. The row ``mimodet:slack:setup/func/SS`` now lists it; with that row
``signoff run signoff/mimodet.toml --only slack`` gives ``open: slack``. Every other check passed,
DRC (338 of 1,690 windows, 61 minutes) and LVS included.

Own checks
----------

::

  reset_xcheck           PASS  reset_xcheck: PASS mimodet (1912 checks, 1206 core and 689 ingress edges)
  lane_final_floorplan   PASS  FLOORPLAN CHECK: PASS
  lane_scan_shift        PASS  scan_shift: PASS 16 chains, longest 498 flops
  lane_output_ratio      PASS  lane_output_ratio: PASS (early derate 0.86 on the lane views, SS TT FF)
  top_final_floorplan    PASS  TOP FLOORPLAN CHECK: PASS
  top_scan_shift         PASS  scan_shift: PASS 76 chains, longest 516 flops
  final_no_256x128       PASS  check_no_256x128: PASS (both levels' final netlists and DEFs, the kit copy)
  ir_drop_split          PASS  ir_split: PASS (top 0.84%, lane 0.46%, together 1.30% of 3.0%)
  final_slvt_share       PASS  slvt_share: PASS 16.78% SLVT of 337541 standard cells (limit 35%)
  bench_figures          PASS  figures: PASS
  top_flat_timing        FAIL, pending  flat_timing: FAIL (func:SS func:FF shift:SS shift:FF)

  make signoff: levels that fail: mimodet
  make signoff: FAIL

Flat timing, both levels' netlists with sign-off's parasitics::

  func  SS setup WNS  -6.3 ps TNS -24.9 ps, hold WNS 27.7 ps (inside a lane 30.8 ps, through a lane's port 36.6 ps)
  func  FF setup WNS 236.6 ps,              hold WNS  3.7 ps (inside a lane  3.7 ps, through a lane's port 13.2 ps)
  shift SS setup WNS 622.9 ps,              hold WNS 27.7 ps (inside a lane 30.8 ps, through a lane's port 36.6 ps)
  shift FF setup WNS 820.1 ps,              hold WNS  3.7 ps (inside a lane  3.7 ps, through a lane's port 13.2 ps)

Hold through the lanes' ports, -7.3 ps at FF on the top of "Top route 05", is now +13.2 ps, so the
early derate on the lane views closed it where the flow repairs hold. The only flat miss is the
setup miss above (worst ``u_egress.skid_beat[43]`` at -6.3 ps). The FIFO's read side
(``u_fifo_read``) is no longer the worst setup path, but the top's setup at SS, +1.3 ps in the
flow's report, has no more margin than before.

Figures
-------

From the final report of the top (the flow's own extraction)::

  cells 36597 (taps, fill and macros aside), area 5073.4 um2, flops 5330
  utilisation 64.4% (cells and macros over a core of 160427 um2)
  vt mix: LVT 10333, RVT 23301, SLVT 2963 (8.1% SLVT)
  slow: setup WNS 1.3 ps, TNS 0.0 ps; hold WNS 20.7 ps, TNS 0.0 ps
  fast: setup WNS 239.9 ps, TNS 0.0 ps; hold WNS 12.5 ps, TNS 0.0 ps
  slow: clk_core mean arrival at the registers 442.8 ps
  fast: clk_core mean arrival at the registers 287.8 ps
  slow: clk_ingress mean arrival at the registers 204.1 ps
  fast: clk_ingress mean arrival at the registers 119.0 ps

From sign-off (``runs/signoff.csv``): top power 207.7 mW at TT, top wire length 384,702 um, cell
area 5,073.4 um2, hold +12.5 ps at FF through the lane views; bench latency 190 and 261 cycles and
47.76 M RE/s; lane power 41.7 mW, setup +19.9 ps at SS and hold +2.9 ps at FF. The ECO gave the
same eight port registers their delay cells as in "Top route 05", buffered no crossing (none over
the target after the tree stage's 164 channel buffers), inserted 103 hold buffers on 67 endpoints
and routed 235 nets again; after it, on its own extraction, setup was +1.5 ps at SS and hold +15.1
ps at FF.

Hand-off
--------

``make handoff`` in the same clone, started when the top's sign-off had ended and the own checks
were still running, passed in 35 minutes::

  handoff_output_ratio: SS smallest ratio 0.8497 over 846 arcs, scan_out[22] rise at 10 fF
  handoff_output_ratio: TT smallest ratio 0.8606 over 846 arcs, scan_out[22] rise at 10 fF
  handoff_output_ratio: FF smallest ratio 0.8699 over 846 arcs, scan_out[22] rise at 10 fF
  handoff_output_ratio: early derate 0.84 (SS TT FF, smallest ratio 0.8497)
  handoff: PASS, build/handoff/mimodet_lane and build/handoff/mimodet

Each manifest names commit 938c118 with one changed file, ``runs/signoff.csv`` as sign-off's
``--record`` left it. The manifests list these files (bytes):

==========================  ===========  ======================  ===========
``mimodet_lane/``           bytes        ``mimodet/``            bytes
==========================  ===========  ======================  ===========
mimodet_lane.gds            108,109,952  mimodet.gds             179,491,226
mimodet_lane.lef            227,376      mimodet.lef             61,553
mimodet_lane_ss.lib         201,670      mimodet_ss.lib          281,915
mimodet_lane_tt.lib         201,375      mimodet_tt.lib          281,493
mimodet_lane_ff.lib         201,114      mimodet_ff.lib          281,340
mimodet_lane.v              17,241,663   mimodet.v               4,859,987
mimodet_lane_lvs.v          25,765,602   mimodet_lvs.v           19,378,320
mimodet_lane_ss.spef        113,131,826  mimodet_ss.spef         59,783,898
mimodet_lane_tt.spef        113,131,826  mimodet_tt.spef         59,783,898
mimodet_lane_ff.spef        113,131,826  mimodet_ff.spef         59,783,898
mimodet_lane_func.sdc       119,132      mimodet_func.sdc        163,554
mimodet_lane_shift.sdc      119,386      mimodet_shift.sdc       167,552
mimodet_lane_views.sdc      461          mimodet_views.sdc       1,087
==========================  ===========  ======================  ===========
