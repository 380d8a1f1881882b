Run release-2.0-attempt-1: the release 2.0 candidate from a clean checkout at 04987a3
=====================================================================================

What was run
------------

A clone of the repository at commit 04987a3 (the lane's formats for correlated channels, the own
checks ``correlated_widths`` and ``model_agreement``, and the lane held at its frozen die), with an
empty build folder: ``make kit`` and then ``make signoff SIGNOFF_FLAGS=--record``, started once at
03:25 UTC. ``--record`` was given because the change moves the lane's figures, so sign-off's
``record`` check was not applicable at either level.

``make signoff`` ended with ``make signoff: FAIL`` after 1 h 32 min (5,536 s, peak 35.2 GB in use).
Release 2.0 is therefore not signed off, and ``make handoff`` was not run. Release 1.1 (commit
8871b54) stays the signed-off release.

Two items failed:

* the lane's sign-off failed ``clocks``. Two clock pins see a slew of 66.3 ps at TT, against
  sign-off's limit of 60 ps for this kit,
* the top's ECO stage stopped in its detailed route with DRT-1231, so the top has no final database
  and its sign-off and the own checks that read it did not run.

Lane clock slew
---------------

::

  FAIL  clocks       8 of 10 items passed, 708 s
          fail slew/func/TT: 66.297 ps (at most 60), u_queue/even_beat[98]$_DFF_P_/CLK; 2 of 7951 pins over
          fail slew/shift/TT: 66.297 ps (at most 60), u_queue/even_beat[98]$_DFF_P_/CLK; 2 of 7951 pins over

Both pins are on the leaf net ``clknet_4_9_0_u_queue/even_clk`` of the queue's gated even-beat
clock. Its BUFx12 driver and four of its six flops stand near x = 25 um, and the other two flops
(``even_beat[95]`` and ``even_beat[98]``, which feed the write data of memory bank 1) stand near
x = 49 um, so the leaf carries a wire of about 24 um to them. The clock tree's sink clustering grouped
them in one leaf. Release 1.1's tree had a worst clock slew of 43.8 ps on the same RTL structure, and
a build of this RTL on the die that the sizing script gives (152.928 x 153.024 um, before the frozen
die was restored) passed ``clocks`` too, so the miss depends on where placement puts these flops. The
flow has no stage that checks the clock slew against sign-off's 60 ps, or repairs it, after the tree.

Top ECO
-------

::

  [ERROR DRT-1231] Pin u_lane_feed1.entry\[0\]\[62\]$_DFFE_PP_/SE does not have access point
  Error: density_fill.tcl, 18 DRT-1231

The top's ECO (``flow/scripts/routed_eco.tcl``) places its hold cells, removes the wires of the nets
on new, resized or moved cells and routes them again. The router then stopped, three minutes in, on
the scan-enable pin of a flop in the top's lane feed. Whether that net was among the ones routed
again was not checked. The stage has no handling for this error.

Figures
-------

Release 1.1's figures come from run ``release-1.1``, release 2.0's from this run and from the width
study (``make correlated-widths``) at 04987a3.

=======================================  ======================  ======================
figure                                   release 1.1             release 2.0 candidate
=======================================  ======================  ======================
0.7, random: BER over the reference      +2.7%                   +1.0%
0.7, random: held with reference inside  128                     44
0.9, random: BER over the reference      +6.4%                   +3.7%
0.9, random: held with reference inside  490                     31
0.9, cancelling: BER over the reference  +1.2%                   +1.2%
0.9, cancelling: held, reference inside  340                     34
0.95, random / cancelling: BER           +10.2% / +4.5%          +6.4% / +2.1%
i.i.d.: results held                     36                      0
i.i.d.: rows worse than release 1.1      \-                      3 (1 to 8 bit errors)
model agreement, sigma^2 >= 1 LSB        not stated              203 of 203
lane cells, synthesised                  71,031                  71,006
lane cells, placed (sign-off)            75,236                  75,490
lane utilisation, placed / routed        52.1% / 55.3%           52.0% / 55.4%
lane setup, SS                           +19.9 ps                +8.5 ps
lane hold, FF                            +2.9 ps                 +4.6 ps
lane clock slew, TT                      43.8 ps                 66.3 ps (limit 60)
lane power                               41.7 mW                 41.8 mW
lane IR drop                             0.46%                   0.50%
lane latency (lane bench)                174 cycles              174 cycles
top setup, hold, power                   +18.6 ps, +11.3 ps,     not measured (ECO
                                         207.6 mW                stopped)
idle and loaded latency (top bench)      190 and 261 cycles      190 and 261 cycles
                                                                 (``make ci`` at 04987a3)
=======================================  ======================  ======================

The width study's rows are pooled over modulation and SNR (100 REs a point). The pooled bit error
rate meets the 5% target up to correlation 0.9, while results held with the reference inside their
range remain at 0.7 and 0.9 and three i.i.d. rows are 1, 1.5 and 8 bit errors worse than release 1.1,
so ``correlated_widths`` stays in ``signoff/pending`` (specification, "Correlated channels").

The items that passed, from the summary::

  model_agreement        own          4 s  PASS: model_agreement: PASS
  reset_xcheck           own          5 s  PASS: reset_xcheck: PASS mimodet (1912 checks, 1206 core and 689 ingress edges)
  correlated_widths      own         27 s  FAIL, pending: correlated_widths: FAIL, 6 misses
  lane_final_floorplan   own         24 s  PASS: FLOORPLAN CHECK: PASS
  lane_scan_shift        own        151 s  PASS: scan_shift: PASS 16 chains, longest 497 flops
  mimodet_lane           level     1250 s  SIGNOFF FAIL mimodet_lane (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
  lane_output_ratio      own         46 s  PASS: lane_output_ratio: PASS (early derate 0.86 on the lane views, SS TT FF)
  make signoff: items that did not run: mimodet top_final_floorplan top_scan_shift bench_figures final_slvt_share final_no_256x128 top_flat_timing ir_drop_split

The lane's other 27 checks passed, with the lane's bench, coverage (99.58% of lines, 98.48% of
branches) and mutants (27 of 30, 20 of 20 in control) among them. The lane's routed picture is
``runs/release-2.0-attempt-1-lane-routed.png`` (``make lane-routed-picture`` in the run's clone).

Stage table (``scripts/signoff_timeline.py``)::

  mimodet_lane/synth         0:00          1.4      1.6
  mimodet_lane/global_place  0:02          3.2      2.3
  mimodet_lane/cts           0:07          2.1      2.3
  mimodet_lane/global_route  0:09          6.5      3.4
  mimodet_lane/route         0:15          38.9     29.0
  mimodet/place              0:18          11.4     26.3
  mimodet/grt                0:36          28.3     29.0
  mimodet_lane/final         0:54          4.9      6.6
  level/mimodet_lane         1:00          20.8     34.4
  mimodet/route              1:04          24.2     34.4

Before the run
--------------

* A build of the final RTL on the die that the sizing script then gave reached the lane's sign-off,
  which failed only ``goals`` (die area 23,402 um2 against at least 23,496), with setup +19.2 ps at SS
  and hold +6.0 ps at FF. This is how the die came to be frozen in the flow (specification, "Lane
  floorplan").
* ``make ci`` on a clean clone of 04987a3 with an empty home folder passed in 11.8 minutes.

What remains
------------

* The lane's clock slew: a repair of the tree's long leaf wires after clock-tree synthesis, or a
  smaller sink-clustering diameter, then a new run.
* The top's ECO. After the run, on its build, the ECO stage was run again with a retry that removes
  the wires of the net of the pin without access point and routes again (not committed). The
  router stopped on the same pin twice more, so the pin's access is blocked by the placement, most
  likely by a cell that the ECO placed or moved beside the flop, and not by the old wires. The fix
  belongs in the ECO's legalisation.
* Then one ``make signoff`` from a clean checkout and ``make handoff`` for release 2.0.
