Sign-off 03: make signoff from a clean build folder, in one piece
=================================================================

Run
---

A clone of the repository at commit 1765d89, with an empty build folder, on a machine that had none
of the project's results (the kit copy was made again by ``make kit``):
``make signoff SIGNOFF_FLAGS=--record``, started once and not restarted. Every stage of both levels
ran from synthesis on, in the order that the Makefile's dependencies give (specification, "Sign-off
run"): the top's floorplan to global route on the lane's early views beside the lane's detailed
route, the top's detailed route after the lane's, the lane's sign-off and own checks beside the top's
detailed route and ECO, the top's sign-off after the lane's. It ended with ``make signoff: PASS`` in
2 h 10 min (7,780 s), exit 0.

The machine was a new one of the same kind (15 cores, 47 GB; ``lscpu`` names an AMD EPYC). Its
stages ran 2 to 3 times faster than on the machine of ``signoff-01`` and ``signoff-02`` (lane
detailed route 33.7 minutes here against 91.1 there, at the same 14 threads and with the same
result). The run time below therefore answers the six-hour limit on this machine; how much of the
gain against ``signoff-01`` (6 h 31 min) is the flow's reordering and how much is the machine was not
measured.

Stage table (``scripts/signoff_timeline.py`` on ``build/checks/signoff``)::

  commit 1765d89abf4b65e58008f5e4a186a7e9221bacf3 (tree changed)
  started 2026-12-22 09:14:12 UTC, took 7780 s, exit 0
  peak memory in use 41311 MB at 10:56:17 UTC
  
  =========================  ============  =======  ==============
  stage or item              start (h:mm)  minutes  peak GB in use
  =========================  ============  =======  ==============
  build/.stamp               0:00          0.1      \-
  own/reset_xcheck           0:00          0.1      \-
  mimodet/synth              0:00          0.6      1.2
  mimodet_lane/synth         0:00          1.5      1.3
  mimodet_lane/floorplan     0:01          1.1      0.8
  mimodet_lane/global_place  0:02          4.2      1.9
  mimodet_lane/place         0:06          1.6      1.6
  mimodet_lane/cts           0:08          2.4      1.9
  mimodet_lane/global_route  0:10          5.1      3.0
  mimodet_lane/early_views   0:15          0.7      4.5
  mimodet_lane/route         0:15          33.7     29.4
  mimodet/floorplan          0:16          1.5      4.0
  mimodet/place              0:18          10.8     26.2
  mimodet/cts                0:28          3.0      27.7
  mimodet/grt                0:31          20.6     29.4
  mimodet_lane/final         0:49          3.9      5.7
  mimodet/route              0:52          24.7     36.5
  mimodet_lane/views         0:53          1.1      13.2
  own/lane_final_floorplan   0:53          0.3      5.3
  own/lane_scan_shift        0:53          2.0      19.5
  level/mimodet_lane         0:54          19.5     36.5
  own/lane_output_ratio      1:14          0.7      21.6
  mimodet/eco                1:17          15.7     19.9
  mimodet/final              1:32          5.7      4.2
  level/mimodet              1:38          26.1     40.3
  own/top_final_floorplan    1:38          0.1      \-
  own/top_scan_shift         1:38          10.5     40.3
  own/bench_figures          2:04          0.5      5.2
  own/final_no_256x128       2:04          0.0      \-
  own/final_slvt_share       2:04          0.0      \-
  own/ir_drop_split          2:04          0.0      \-
  own/top_flat_timing        2:04          5.0      17.5
  =========================  ============  =======  ==============

"Tree changed" is ``runs/signoff.csv``, which ``--record`` rewrites; nothing else in the clone
changed. Memory is what the whole machine had in use, and nothing else ran on it. The peak, 41.3 GB,
came while the top's sign-off and its scan-shift check ran side by side. The top's detailed route
(24.7 minutes, 14 threads) shared the cores with the lane's final stage, views, sign-off and own
checks.

Routing and ECO
---------------

The lane's detailed route took 1,976 s and the top's 1,438 s, each ending with no violation. The
lane's figures in ``runs/signoff.csv`` came out equal to those of ``signoff-01``, and its routed
picture byte for byte equal to ``runs/lane-routed.png``, at the same pinned thread counts.

The top's ECO on its extracted wires (``flow/scripts/routed_eco.tcl``)::

  eco: clk_core mean arrival 439.6 ps at slow
  eco: clk_core mean arrival 285.2 ps at fast
  eco: port budgets of clk_core count from u_reset.u_ingress_to_core_sync.stage1$_DFF_PN0_/CLK
  eco: port budgets of clk_ingress count from u_fifo_write/storage[1038]$_DFF_P_/CLK
  eco: before slow setup WNS 18.8 ps, TNS 0.0 ps; hold WNS 19.3 ps, TNS 0.0 ps
  eco: before fast setup WNS 235.4 ps, TNS 0.0 ps; hold WNS 1.8 ps, TNS 0.0 ps
  eco: before slew violations 0, capacitance violations 0
  eco: 650 port registers, 7 given delay cells
  eco: 188 nets routed again
  eco: after slow setup WNS 18.8 ps, TNS 0.0 ps; hold WNS 15.8 ps, TNS 0.0 ps
  eco: after fast setup WNS 235.4 ps, TNS 0.0 ps; hold WNS 15.2 ps, TNS 0.0 ps
  eco: after slew violations 0, capacitance violations 0

The routed top came to its ECO with setup met at both corners and hold met at FF by 1.8 ps (the
routed top of ``signoff-01`` had +1.5 ps of setup and -3.4 ps of hold). The ECO took 15.7 minutes;
its detailed route (12.5 minutes in all) still covers the whole die: two full passes of about
5 minutes each (382 and 166 violations left), then two of about a minute each (161, then none).

Final report of the top (the flow's own extraction)::

  cells 36370 (taps, fill and macros aside), area 5049.5 um2, flops 5330
  utilisation 64.4% (cells and macros over a core of 160427 um2)
  vt mix: LVT 10326, RVT 23079, SLVT 2965 (8.2% SLVT)
  slow: setup WNS 18.7 ps, TNS 0.0 ps; hold WNS 24.1 ps, TNS 0.0 ps
  fast: setup WNS 235.3 ps, TNS 0.0 ps; hold WNS 11.3 ps, TNS 0.0 ps

Verdicts
--------

::

  SIGNOFF PASS mimodet_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mimodet: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The summary that ``make signoff`` printed (``scripts/signoff_summary.sh`` on the run's results and
``signoff/pending``, which holds only ``model_agreement`` and ``correlated_widths``)::

  SIGN-OFF SUMMARY
    reset_xcheck           own          6 s  PASS: reset_xcheck: PASS mimodet (1912 checks, 1206 core and 689 ingress edges)
    lane_final_floorplan   own         20 s  PASS: FLOORPLAN CHECK: PASS
    lane_scan_shift        own        121 s  PASS: scan_shift: PASS 16 chains, longest 498 flops
    mimodet_lane           level     1168 s  SIGNOFF PASS mimodet_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    lane_output_ratio      own         44 s  PASS: lane_output_ratio: PASS (early derate 0.86 on the lane views, SS TT FF)
    top_final_floorplan    own          5 s  PASS: TOP FLOORPLAN CHECK: PASS
    top_scan_shift         own        629 s  PASS: scan_shift: PASS 76 chains, longest 516 flops
    mimodet                level     1564 s  SIGNOFF PASS mimodet: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    final_no_256x128       own          0 s  PASS: check_no_256x128: PASS (both levels' final netlists and DEFs, the kit copy)
    ir_drop_split          own          0 s  PASS: ir_split: PASS
    final_slvt_share       own          2 s  PASS: slvt_share: PASS 16.80% SLVT of 337314 standard cells (limit 35%)
    bench_figures          own         32 s  PASS: figures: PASS
    top_flat_timing        own        298 s  PASS: flat_timing: PASS (func:SS func:FF shift:SS shift:FF)
  make signoff: PASS

(The line of ``final_no_256x128`` lists the five paths that it read; they are shortened here.)

Figures
-------

Sign-off's figures (``build/signoff/<level>/report.json``):

=================================  ===========================================================
figure                             value
=================================  ===========================================================
top setup, SS                      +18.6 ps, ``m_axis_llr_tready`` to ``u_egress.skid_beat[30]``
top setup, TT and FF               +161.5 ps and +235.4 ps, the same path
top hold, SS / TT / FF             +24.1 / +20.5 / +11.3 ps; at FF ``u_lane3/llr_data[17]`` to
                                   ``u_lane_return3.entry[0][17]``
top port skew, clk_core            41.3 / 43.1 / 44.7 ps at SS / TT / FF (at most 58.1)
top slew and capacitance           no miss; worst slew 255 ps at SS (at most 320)
top IR drop                        VDD 0.82%, VSS 0.81% (at most 2%)
top power                          207.6 mW (TT, the workload run)
top cells (sign-off ``size``)      24,092, buffers and ties aside
lane setup, SS                     +19.9 ps, ``rst_core_n`` to ``u_engine/gen_mac[7].u_mac/control[44]``
lane hold, FF                      +2.9 ps, ``u_engine/gen_mac[3].u_mac/slice_mid_q[9]`` to
                                   ``u_queue/second_word[182]`` (scan input)
lane IR drop                       VSS 0.46%, VDD 0.39% (at most 1%)
lane power                         41.7 mW
lane cells (sign-off ``size``)     65,981, buffers and ties aside; 71,031 synthesised
=================================  ===========================================================

Own checks' figures::

  flat_timing: func SS setup WNS 23.9 ps TNS 0.0 ps, hold WNS 24.1 ps TNS 0.0 ps (inside a lane 30.8 ps, through a lane's port 37.7 ps)
  flat_timing: func FF setup WNS 237.7 ps TNS 0.0 ps, hold WNS 3.6 ps TNS 0.0 ps (inside a lane 3.6 ps, through a lane's port 5.7 ps)
  flat_timing: shift SS setup WNS 644.2 ps TNS 0.0 ps, hold WNS 24.1 ps TNS 0.0 ps (inside a lane 30.8 ps, through a lane's port 37.7 ps)
  flat_timing: shift FF setup WNS 837.1 ps TNS 0.0 ps, hold WNS 3.6 ps TNS 0.0 ps (inside a lane 3.6 ps, through a lane's port 5.7 ps)
  ir_split: top and lane together 1.28%, limit 3.0%
  slvt_share: PASS 17.84% SLVT of 75236 standard cells (limit 35%)       (the lane)
  slvt_share: PASS 16.80% SLVT of 337314 standard cells (limit 35%)      (the whole block)
  figures: latency_cycles 190, bound 236 (3T + 20), within
  figures: loaded_latency_cycles 261, bound 307 (4T + 19), within
  figures: re_rate_mres 47.76, required 44.7, met
  lane_output_ratio: SS smallest ratio 0.8642 over 618 arcs, scan_out[6] rise at 8 fF, early 340.3 ps, view 393.8 ps

Flat setup at SS (+23.9 ps) is 5.3 ps better than the top's sign-off through the lane's views
(+18.6 ps); flat hold at FF is the lane's own, +3.6 ps inside a lane, and
+5.7 ps through a lane's port where sign-off through the views reads +11.3 ps.

Picture and hand-off
--------------------

``runs/top-routed.png`` is this run's routed top (``make top-routed-image`` in the same clone,
after the run); ``runs/lane-routed.png`` (``make lane-routed-picture``) came out unchanged.
``make handoff`` in the same clone, after the run, passed in 13.0 minutes::

  handoff_output_ratio: SS smallest ratio 0.8456 over 846 arcs, scan_out[22] rise at 10 fF, early 488.4 ps, view 577.6 ps
  handoff_output_ratio: TT smallest ratio 0.8567 over 846 arcs, scan_out[22] rise at 10 fF, early 373.7 ps, view 436.2 ps
  handoff_output_ratio: FF smallest ratio 0.8661 over 846 arcs, scan_out[22] rise at 10 fF, early 308.2 ps, view 355.9 ps
  handoff_output_ratio: early derate 0.84 (SS TT FF, smallest ratio 0.8456)
  handoff: PASS

Its manifests name commit 1765d89 with one changed file (``runs/signoff.csv``).

What this run does not show
---------------------------

* The ECO's detailed route still covers the whole die for 188 nets; on this machine that cost 12.5 of
  the ECO's 15.7 minutes.
* Setup at SS keeps 18.6 ps at the top and 19.9 ps at the lane; hold at FF keeps 2.9 ps in the lane
  (3.6 ps flat).
* The items of ``signoff/pending`` (``model_agreement``, ``correlated_widths``) and the surviving
  mutants are not touched by this run.
