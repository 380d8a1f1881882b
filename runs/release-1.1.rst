Run release-1.1: release 1.1 from a clean checkout at 8871b54
===============================================================

What was run
------------

A clone of the repository at commit 8871b54 (the top's GDS with each cell defined once,
``flow/scripts/gds_merge.py``), with an empty build folder and the kit copy made again by
``make kit``: ``make signoff`` without ``--record``, started once and not restarted, so that
sign-off's ``record`` check compared both levels with the committed ``runs/signoff.csv``; then
``make handoff`` in the same clone. The flow is the one of ``signoff-03`` except for the top's GDS
merge (specification, "Top-level flow").

``make signoff`` ended with ``make signoff: PASS`` in 2 h 4 min (7,465 s), exit 0. ``make handoff``
ended with ``handoff: PASS`` in 15.1 minutes, exit 0. The working tree was clean before and after
both.

The machine was the 15-core, 47 GB machine of ``signoff-03``'s kind. For the first 8 minutes of the
run (to 22:11 UTC) a sign-off DRC of the top's new GDS on an earlier build (below, "Before the
run") ran beside it, at 13 threads and about 3 GB; nothing else ran during the run.

Stage table (``scripts/signoff_timeline.py`` on ``build/checks/signoff``)::

  commit 8871b549de9e9fd29d114aae444ee3a2f582a668
  started 2026-12-22 22:03:37 UTC, took 7465 s, exit 0
  peak memory in use 40156 MB at 23:44:41 UTC

  =========================  ============  =======  ==============
  stage or item              start (h:mm)  minutes  peak GB in use
  =========================  ============  =======  ==============
  mimodet/synth              0:00          0.7      1.3
  mimodet_lane/synth         0:00          1.7      1.6
  own/reset_xcheck           0:00          0.1      0.8
  mimodet_lane/floorplan     0:01          1.1      1.7
  mimodet_lane/global_place  0:02          4.5      2.2
  mimodet_lane/place         0:07          1.9      2.0
  mimodet_lane/cts           0:09          2.3      2.3
  mimodet_lane/global_route  0:11          4.9      3.4
  mimodet_lane/early_views   0:16          0.6      4.8
  mimodet_lane/route         0:16          33.4     29.5
  mimodet/floorplan          0:16          1.4      7.3
  mimodet/place              0:18          9.9      26.9
  mimodet/cts                0:28          2.9      28.1
  mimodet/grt                0:31          20.7     29.5
  mimodet_lane/final         0:49          4.1      10.7
  mimodet/route              0:51          25.1     36.9
  own/lane_final_floorplan   0:53          0.3      14.7
  own/lane_scan_shift        0:53          2.4      22.5
  mimodet_lane/views         0:53          1.1      17.0
  level/mimodet_lane         0:54          19.9     36.9
  own/lane_output_ratio      1:14          0.8      19.8
  mimodet/eco                1:16          15.5     20.1
  mimodet/final              1:32          5.8      4.1
  level/mimodet              1:38          20.6     39.2
  own/top_final_floorplan    1:38          0.1      \-
  own/top_scan_shift         1:38          10.6     39.2
  own/bench_figures          1:58          0.6      4.6
  own/final_no_256x128       1:58          0.0      \-
  own/final_slvt_share       1:58          0.1      \-
  own/ir_drop_split          1:58          0.0      \-
  own/top_flat_timing        1:58          5.6      17.5
  =========================  ============  =======  ==============

Memory is what the whole machine had in use. The peak, 40.2 GB, came while the top's sign-off and
its scan-shift check ran side by side.

The top's GDS
-------------

The top's final stage (``mimodet/final``) merged its GDS with each cell read once::

  gds_merge: mimodet: 219 cells in its own layout, 197 waiting for their layout
  gds_merge: read .../kit/asap7/gds/asap7sc7p5t_28_L_220121a.gds: 212 cells, 0 of them already defined and skipped
  gds_merge: read .../kit/asap7/gds/asap7sc7p5t_28_R_220121a.gds: 212 cells, 0 of them already defined and skipped
  gds_merge: read .../kit/asap7/gds/asap7sc7p5t_28_SL_220121a.gds: 212 cells, 0 of them already defined and skipped
  gds_merge: read .../mimodet_lane/out/final.gds: 208 cells, 202 of them already defined and skipped
  gds_merge: .../6_final.gds: 253 cells, each defined once

The 202 skipped cells of the lane's GDS are the 194 kit cells that the lane places and 8 vias that
the top's DEF defines too; each was first found equal to the cell already read. The flow's own merge
had added each of them a second time.

Verdicts
--------

::

  SIGNOFF PASS mimodet_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mimodet: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed at both levels, 23 items at the top and 16 at the lane, each figure within its
tolerance of ``runs/signoff.csv`` ("0 figures are not in runs/signoff.csv", "0 recorded figures
were not measured"). It is the one check more than in ``signoff-03`` (28 and 29 passed), where it
was not applicable because that run recorded.

The summary that ``make signoff`` printed (``signoff/pending`` holds only ``model_agreement`` and
``correlated_widths``)::

  SIGN-OFF SUMMARY
    reset_xcheck           own          8 s  PASS: reset_xcheck: PASS mimodet (1912 checks, 1206 core and 689 ingress edges)
    lane_final_floorplan   own         21 s  PASS: FLOORPLAN CHECK: PASS
    lane_scan_shift        own        145 s  PASS: scan_shift: PASS 16 chains, longest 498 flops
    mimodet_lane           level     1196 s  SIGNOFF PASS mimodet_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    lane_output_ratio      own         51 s  PASS: lane_output_ratio: PASS (early derate 0.86 on the lane views, SS TT FF)
    top_final_floorplan    own          6 s  PASS: TOP FLOORPLAN CHECK: PASS
    top_scan_shift         own        635 s  PASS: scan_shift: PASS 76 chains, longest 516 flops
    mimodet                level     1237 s  SIGNOFF PASS mimodet: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    final_no_256x128       own          0 s  PASS: check_no_256x128: PASS (both levels' final netlists and DEFs, the kit copy)
    ir_drop_split          own          0 s  PASS: ir_split: PASS
    final_slvt_share       own          3 s  PASS: slvt_share: PASS 16.80% SLVT of 337314 standard cells (limit 35%)
    bench_figures          own         34 s  PASS: figures: PASS
    top_flat_timing        own        335 s  PASS: flat_timing: PASS (func:SS func:FF shift:SS shift:FF)
  make signoff: PASS

(The line of ``final_no_256x128`` lists the five paths that it read; they are shortened here.)

Figures
-------

Every figure below that ``signoff-03``'s record gives is equal to it to the last digit. The
GDS change moves none of them: timing, power, IR drop, sizes and routing come from the databases,
which the change does not touch. Stage times moved by a minute or less, except the top's sign-off,
which took 20.6 minutes against 26.1; the cause was not measured. ``make top-routed-image`` and
``make lane-routed-picture`` in the same clone after the run wrote pictures byte for byte equal to
``runs/top-routed.png`` and ``runs/lane-routed.png``.

=================================  ===========================================================
figure                             value
=================================  ===========================================================
top setup, SS                      +18.6 ps, ``m_axis_llr_tready`` to ``u_egress.skid_beat[30]``
top setup, TT and FF               +161.5 ps and +235.4 ps, the same path
top hold, SS / TT / FF             +24.1 / +20.5 / +11.3 ps
top port skew, clk_core            41.3 / 43.1 / 44.7 ps at SS / TT / FF (at most 58.1)
top slew and capacitance           no miss; worst slew 255 ps at SS (at most 320)
top IR drop                        0.82% and 0.81% (at most 2%)
top power                          207.6 mW (TT, the workload run)
top DRC                            0 violations; 167,129 markers in the 17 rules that sign-off
                                   does not judge
top cells (sign-off ``size``)      24,092, buffers and ties aside
lane setup, SS                     +19.9 ps, ``rst_core_n`` to ``u_engine/gen_mac[7].u_mac/control[44]``
lane hold, FF                      +2.9 ps
lane IR drop                       0.46% and 0.39% (at most 1%)
lane power                         41.7 mW
lane cells (sign-off ``size``)     65,981, buffers and ties aside; 71,031 synthesised
coverage (sign-off ``coverage``)   top 99.56% of lines and 98.26% of branches; lane 99.58% and
                                   97.47%
mutants (sign-off ``mutants``)     top 27 of 30 killed (19 of 20 in control); lane 28 of 30
                                   (20 of 20)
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

The top's ECO gave the lines of ``signoff-03`` again: before it, setup +18.8 ps at slow and hold
+1.8 ps at fast; 650 port registers, 7 given delay cells, 188 nets routed again; after it, hold
+15.8 ps at slow and +15.2 ps at fast. The flow's final report: 36,370 cells, area 5,049.5 um2,
slow setup +18.7 ps, fast hold +11.3 ps.

Hand-off
--------

``make handoff`` in the same clone, after the run (15.1 minutes, against 13.0 in ``signoff-03``, with
a ``.ci/run`` beside it)::

  handoff: 19 inputs present, 2 equal to sign-off's copies, 9 as sign-off read them
  handoff: .../mimodet_lane/mimodet_lane.gds: 208 cells, empty: fakeram_256x64
  handoff: kit: 194 cells of the kit checked, 194 equal to the kit's, 0 hold repeated shapes, 0 differ
  handoff: GDS PASS .../mimodet_lane/mimodet_lane.gds
  handoff: ABSTRACT PASS .../mimodet_lane/mimodet_lane.lef
  handoff: NETLISTS PASS
  handoff: .../mimodet_lane/MANIFEST.txt lists 13 files at commit 8871b549de9e (clean working tree)
  handoff: .../mimodet/mimodet.gds: 253 cells, empty: fakeram_256x64
  handoff: kit: 225 cells of the kit checked, 225 equal to the kit's, 0 hold repeated shapes, 0 differ
  handoff: mimodet_lane: 208 cells of .../mimodet_lane/mimodet_lane.gds checked, 699561 shapes in mimodet_lane itself, placed 4 times, 208 equal, 0 hold repeated shapes, 0 differ
  handoff: GDS PASS .../mimodet/mimodet.gds
  handoff: ABSTRACT PASS .../mimodet/mimodet.lef
  handoff: NETLISTS PASS
  handoff_output_ratio: SS smallest ratio 0.8456 over 846 arcs, scan_out[22] rise at 10 fF, early 488.4 ps, view 577.6 ps
  handoff_output_ratio: TT smallest ratio 0.8567 over 846 arcs, scan_out[22] rise at 10 fF, early 373.7 ps, view 436.2 ps
  handoff_output_ratio: FF smallest ratio 0.8661 over 846 arcs, scan_out[22] rise at 10 fF, early 308.2 ps, view 355.9 ps
  handoff_output_ratio: early derate 0.84 (SS TT FF, smallest ratio 0.8456)
  handoff: .../mimodet/MANIFEST.txt lists 13 files at commit 8871b549de9e (clean working tree)
  handoff: PASS, .../handoff/mimodet_lane and .../handoff/mimodet

(Lines about the pins, the SDC read-back and the netlists' instance counts are left out here.)

Both manifests name commit 8871b549de9e9fd29d114aae444ee3a2f582a668 and a clean working tree. They
list, for the lane: ``mimodet_lane.gds``, ``mimodet_lane.lef``, ``mimodet_lane_ss.lib``,
``mimodet_lane_tt.lib``, ``mimodet_lane_ff.lib``, ``mimodet_lane.v``, ``mimodet_lane_lvs.v``,
``mimodet_lane_ss.spef``, ``mimodet_lane_tt.spef``, ``mimodet_lane_ff.spef``,
``mimodet_lane_func.sdc``, ``mimodet_lane_shift.sdc`` and ``mimodet_lane_views.sdc``; for the top:
``mimodet.gds`` (177,385,902 bytes), ``mimodet.lef``, ``mimodet_ss.lib``, ``mimodet_tt.lib``,
``mimodet_ff.lib``, ``mimodet.v``, ``mimodet_lvs.v``, ``mimodet_ss.spef``, ``mimodet_tt.spef``,
``mimodet_ff.spef``, ``mimodet_func.sdc``, ``mimodet_shift.sdc`` and ``mimodet_views.sdc``.

Before the run
--------------

On a build of both levels at e65a840 on this machine (stopped in the top's sign-off, once the
top's final stage had written its GDS), ``flow/scripts/gds_merge.py`` was run by hand on the top's
final DEF, the kit's GDS and the lane's GDS. Against the flow's own merge of the same build it gave
the same 253 cells, 51 of them equal and 202 holding each shape once where the flow's merge held it
twice. ``flow/scripts/handoff_gds.py`` failed the flow's merge (194 kit cells and 202 cells of the
lane holding repeated shapes) and passed the new one. ``signoff run signoff/mimodet.toml --only
drc,lvs`` on the new GDS in that build passed both checks (DRC 1,100 s, LVS 425 s). A first version
of the merge's equality test failed on three vias that the top's DEF reader gives as polygons and the
lane's GDS as boxes of the same outline; the test compares outlines since.

What this run does not show
---------------------------

* The ECO's detailed route still covers the whole die for 188 nets (15.5 minutes for the ECO).
* Setup at SS keeps 18.6 ps at the top and 19.9 ps at the lane; hold at FF keeps 2.9 ps in the lane
  (3.6 ps flat).
* The lane's GDS keeps the flow's own merge, which reads each of its cells from one file; the
  hand-off found each of its kit cells equal to the kit's.
* The items of ``signoff/pending`` (``model_agreement``, ``correlated_widths``) and the surviving
  mutants are not touched by this run.
