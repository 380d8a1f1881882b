Run release-2.0-attempt-7: z in Q14, from a clean checkout at 10c2cf4, then the ECO mend at e7dd8fa in the same build
=======================================================================================================================

What was run
------------

A clone at commit 10c2cf4 (z in Q14, run record ``z-format-01`` for the format before it) with an
empty build folder: ``make kit``, then ``make signoff SIGNOFF_FLAGS=--record``, started at 18:57:50
UTC. It ended after 3,345 s with exit 2, with peak memory in use of 31.8 GB. Two stages failed:

* the lane's ECO (``lane-eco``, step 6_1_fill) stopped the OpenROAD session::

    eco: 0 clock pins over 60 ps of slew given a cell of their own
    Signal 11 received
    ...
     2# est::EstimateParasitics::computeAverageCutResistance(sta::Scene*) in /usr/local/bin/openroad.bin
     3# est::EstimateParasitics::parasiticNodeConnectPins(...)
     4# est::EstimateParasitics::estimateWireParasiticSteiner(sta::Pin const*, sta::Net const*, sta::SpefWriter*)

* the top's global route (``top-grt``) ended with ``[ERROR GRT-0116] Global routing finished with
  congestion``.

The own checks that did not need the layouts ran: ``reset_xcheck`` passed, ``model_agreement``
failed on its three listed LLRs and ``correlated_widths`` on its seven listed misses.

Commit e7dd8fa then mended the ECO (below). ``git pull`` brought the clone to e7dd8fa, and
``make signoff SIGNOFF_FLAGS=--record`` ran again in the same build from 21:07 UTC. The lane's
stages up to detailed route and the top's up to placement were up to date. The lane's ECO, final
stage and views ran again, and so did the top's clock tree stage, whose hook reads the changed
``flow/scripts/port_registers.tcl``. The top's global route failed again in the same way.

Stages of the first run (``stage: ... took`` lines of the log, in minutes)::

  mimodet_lane  synth 1.7, floorplan 1.9, global place 5.4, place 1.6, cts 2.1,
                global route 8.1, early views 0.7, route 32.5
  mimodet       synth 0.6, floorplan 1.2, place 9.6, cts 2.7

and of the second: lane eco 27.6, final 3.8, views 0.9; top cts 2.8.

The lane's ECO
--------------

The routed lane had no register clock pin over the slew limit, so the first port register that the
ECO balanced was a late one, ``u_queue/beat_last``. Moving it up the tree calls
``est::estimate_parasitic_net`` before any ``insert_buffer`` had run in the session, and OpenROAD's
estimator knows the block only once a resizer edit has opened its incremental-parasitics guard. The
stop reproduced twice on the run's route database. Initialising the estimator with
``estimate_parasitics -placement`` before ``read_spef`` kept the timing (the same WNS before the
repair) but left the moved nets marked for estimation, and the next ``insert_buffer`` stopped with
``EST-0104 inconsistent parasitics state``. In ``release-2.0-attempt-6`` three clock pin repairs had
placed cells before the first move.

Commit e7dd8fa gives the early registers their delay cells first, counts the resizer edits, and
moves a late register only after one; with none, it reports the register and leaves it. On the
same database the ECO then gave ``u_llr_return/g_entry[1].stored[202]`` (42.2 ps early) two delay
cells and moved the two late registers::

  eco: port register u_queue/beat_last$_DFF_P_ (re_last) 46.2 ps late, moved to clknet_6_29__leaf_clk_core_regs, 1 x BUFx2_ASAP7_75t_L of 21.0 ps ahead of its clock pin, now -5.1 ps
  eco: port register u_engine/gen_mac[0].u_mac/control[42]$_SDFF_PP0_ (rst_core_n) 84.7 ps late, moved to clknet_6_15__leaf_clk_core_regs, 1 x BUFx2_ASAP7_75t_L of 19.8 ps ahead of its clock pin, now +1.5 ps
  eco: 640 port registers, 3 given delay cells, 0 late beyond 40 ps

The lane
--------

======================================  ======================================  =======================
figure                                  this run                                release-2.0-attempt-6
======================================  ======================================  =======================
cells, synthesised                      76,921                                  76,820
placed utilisation                      54.8% (floorplan check PASS)            54.8%
placement repair, setup at SS           -50.5 to +1.0 ps                        not recorded
after the tree, setup SS / hold FF      0.0 / +10.7 ps                          not recorded
global route overflow                   0                                       0
detailed route violations               0                                       0
ECO's own reading, setup SS             -5.8 to +13.6 ps                        not recorded
ECO's own reading, hold FF              -2.2 to +6.8 ps                         not recorded
final report, setup SS / hold FF        -3.2 / +6.8 ps                          sign-off +16.1 / +7.9 ps
routed utilisation                      58.0%                                   58.0%
======================================  ======================================  =======================

The final report's worst setup path runs from ``u_engine/input_q[484]`` to
``u_engine/window_q[0][94]`` through ``u_engine/hold17541``, an HB4xp67 of 126.8 ps that the ECO's
hold repair placed. The ECO read setup +13.6 ps after it on its own estimate of the wires that it
routed again, and the final extraction read -3.2 ps. The lane's sign-off::

  SIGNOFF FAIL mimodet_lane (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 8 pins over; worst u_engine/gen_mac[1].u_mac/_09366_/A1 0.3443 ns (at most 0.32), u_engine/gen_mac[0].u_mac/_10438_/B2 0.3441 ns (at most 0.32)
  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.003183 ns (at least 0), u_engine/input_q[484]$_DFF_P_/QN to u_engine/window_q[0][94]$_DFF_P_/D; 1 of 17145 endpoints miss, by 0.003183 ns in all

Every other item that applies passed, bench, coverage, mutants, gatesim, drc, ir and clocks among
them. One of the eight slew pins is the output of the long-wire buffer ``u_engine/wire17697``
(0.338 ns); the others are cell inputs in multiply-accumulate units 0, 1 and 3 and in the inverse
exponent unit (0.339 to 0.344 ns). The ECO read no slew miss on the wires of the first route, and
its detailed route routed 150 changed nets and 1,123 nets at off-grid pins again; which of those
nets carry the eight pins was not traced. ``record`` was not compared, since the
run wrote the figures into the clone's ``runs/signoff.csv``; that file is not taken into the
repository, because the run failed.

The second start ran 3,094 s, with peak memory in use of 40.2 GB, and ended::

  lane_final_floorplan   own         20 s  PASS: FLOORPLAN CHECK: PASS
  lane_scan_shift        own        122 s  PASS: scan_shift: PASS 16 chains, longest 528 flops
  mimodet_lane           level     1000 s  SIGNOFF FAIL mimodet_lane (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  lane_output_ratio      own        155 s  PASS: lane_output_ratio: PASS (early derate 0.77 on the lane views, SS TT FF)
  make signoff: items that did not run: mimodet top_final_floorplan top_scan_shift bench_figures final_slvt_share final_no_256x128 top_flat_timing ir_drop_split
  make signoff: levels that fail: mimodet_lane
  make signoff: FAIL

with ``reset_xcheck`` passing and the two model checks failing as listed in ``signoff/pending``.

The top
-------

The top's global route, after 30 extra passes::

  M3             2216408        154286            6.96%             0 /  1 / 32
  M4             1699804        176072           10.36%             1 /  0 /  8
  M5             1668297         48587            2.91%             0 /  2 / 57
  M6             1117525         85623            7.66%             1 /  0 /  1
  M7             1105164         14805            1.34%             0 /  1 / 15
  Total          9572319        676127            7.06%             2 /  4 / 113

The congestion report names 38 gcells, 36 of them on two nets, ``cts_crossing_180_net8722`` and
``net7883``, routed through gcells of zero capacity at the west edge of lane 2 (x 327 to 331 um, y
217 to 231 um), beside the plain channel between lanes 1 and 2 (x 320.5 to 327.5 um). Both nets
start at crossing buffers in that channel. The tree stage's crossing step
(``flow/top/crossings.tcl``) reported::

  crossings: 195 nets cross the lane row, 193 with over 272 ps at a far load (136.0 ps as estimated)
  crossings: 193 buffers in the channels

and placed 192 of the 193 buffers in that one channel (x 323.5 um). 185 of the nets are driven by
the resizer's long-wire buffers (``wire*``, 25 of them in ``u_fifo_read``). Run ``top-route-05``
reports 40 crossings and 19 buffers at its ECO stage, on extracted wires.

For comparison, a clean clone of b152a42, the design of ``release-2.0-attempt-6``, ran ``make kit``
and ``make top-cts`` after this run (44 minutes). Its tree stage reported::

  crossings: 178 nets cross the lane row, 177 with over 272 ps at a far load (136.0 ps as estimated)
  crossings: 177 buffers in the channels

with 176 of them in the same channel and 11 driven from ``u_fifo_read``. So the crossing step
already put about 180 buffers into one 6.9 um channel in the design whose top routed in attempt 6
(its global route took 31 minutes), and the present design adds 16, 14 of them from
``u_fifo_read``. The top's stages after global route did not run, and no change was tried.

What is open
------------

* The lane with z in Q14 misses setup at SS by 3.2 ps on one endpoint, behind a hold buffer of the
  ECO, and slew at SS on eight pins of the multiply-accumulate units.
* The top does not route globally: 192 crossing buffers stand in the channel between lanes 1 and
  2, where the design of attempt 6 already had 176.
* No ``make signoff`` has passed at both levels with z in Q14. The last one that did is
  ``release-2.0-attempt-6`` at b152a42, with z in Q13.
* The hand-off was not run.

Picture: ``runs/release-2.0-attempt-7-lane-routed.png``, the routed lane of this run, made from its
final database by ``flow/scripts/save_picture.tcl`` after the run. The top has no routed database.
