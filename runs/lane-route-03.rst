Lane route 03: the lane to GDS with the slew margin
====================================================

Run
---

``make lane-views`` from the repository root on an empty ``build/`` at 8 threads, on the RTL of
commit fb0de84 (unchanged since) and the flow of commit 6a1d53f. The only change against "Lane route
02" is ``SLEW_MARGIN = 15`` in ``flow/lane/route.mk``, so synthesis, floorplan, placement and the
clock tree came out the same as in that run, figure for figure. This is the database and the views
that ``signoff/mimodet_lane.toml`` and the top read.

Cause and fix
-------------

Sign-off's ``electrical`` check failed the previous lane on six multiplier pins at 329.3 ps against
the 320 ps slew limit at SS, while the flow's own repair after global route had seen none. The
flow estimates the wires from the global route, and the extracted wires were about 3% slower there.
The repair after global route now aims 15% under the limit::

  [INFO RSZ-0034] Found 4 slew violations.
  [INFO RSZ-0039] Resized 2 instances.
  [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
  Took 52 seconds: repair_design -verbose -slew_margin 15

The final report's check of slew, capacitance and fanout on the extracted lane lists no violator.

Figures
-------

Global route, before its repair, with no overflow on any layer (the same table as the previous
run)::

  M2              256635        139960           54.54%             0 /  0 /  0
  M3              485119        225972           46.58%             0 /  0 /  0
  M4              489545        165656           33.84%             0 /  0 /  0
  M5              561069        141765           25.27%             0 /  0 /  0
  M6              301828         56722           18.79%             0 /  0 /  0

The repair after global route then fixed 24 setup endpoints and inserted 213 hold buffers. The
detailed router ended with no violation::

  iteration 0   19,459   32 min
  iteration 1    2,364   45 min
  iteration 2    1,651   31 min
  iteration 3       71   16 min
  iteration 4        6    3 min
  last               0   132 min in all, peak 24.2 GB

From the final report (extracted parasitics, each corner with its own SPEF)::

  cells 75236 (taps, fill and macros aside), area 9730.0 um2, flops 7959
  utilisation 54.9% (cells and macros over a core of 22821 um2)
  vt mix: LVT 14665, RVT 47149, SLVT 13422 (17.8% SLVT)
  slow: setup WNS 28.5 ps, TNS 0.0 ps; hold WNS 24.0 ps, TNS 0.0 ps
  fast: setup WNS 298.9 ps, TNS 0.0 ps; hold WNS 2.9 ps, TNS 0.0 ps

The worst hold path at FF is a scan shift step from a multiply-accumulate unit into the queue
(``u_engine/gen_mac[3].u_mac/slice_mid_q[9]`` to ``u_queue/second_word[182]/SI``), 2.9 ps, where the
flow had repaired hold to a margin of 15 ps on global-route parasitics.

The floorplan check on the final database (``make lane-final-floorplan``) passes: the die is the
frozen outline, 153.360 x 153.216 um, and the placed lane is at 52.1% against 53% +- 2 points. The
routed lane is at 55.3%, since the clock tree and its 5,737 hold buffers come after placement.

The views, one session a corner, gave clock-to-output of 520.9 ps at SS, 383.8 at TT and 307.0 at FF.

=============================  ==================  ==================
item                           lane-route-02       lane-route-03
=============================  ==================  ==================
setup WNS at SS (extracted)    +22.1 ps            +28.5 ps
hold WNS at FF (extracted)     +7.5 ps             +2.9 ps
slew violators at sign-off     6 (up to 329.3 ps)  0
detailed-route violations      0                   0
utilisation, placed / routed   52.1% / 55.3%       52.1% / 55.3%
=============================  ==================  ==================

Time
----

==========================  =======
stage                       seconds
==========================  =======
synthesis                   199
floorplan to grid           151
global placement, stitch    656
detailed placement, repair  242
clock tree and repair       352
global route and repair     860
detailed route and fill     8,501
final report and GDS        515
views, 3 corners            296
==========================  =======

Trial runs of the top shared the machine during the detailed route, which was about 15 minutes
slower than in the previous run.

Sign-off
--------

``make signoff-levels SIGNOFF_LEVELS=mimodet_lane SIGNOFF_FLAGS=--record NUM_CORES=5`` on this
database, after the rows of the previous misses were taken out of ``signoff/pending`` (a first try
with them in was stopped once ``electrical`` had passed, since the stale row alone would fail it)::

  PASS  electrical   13 of 13 items passed, 1274 s
  PASS  slack        36 of 36 items passed, 1280 s
  PASS  drc          3 of 3 items passed, 2090 s
  PASS  mutants      2 of 2 items passed, 2199 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: ... setup_slack_ns=0.019895 hold_slack_ns=0.002928 ...
  SIGNOFF PASS mimodet_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Sign-off reads setup slack as 19.9 ps and hold as 2.9 ps, against 28.5 ps and 2.9 ps in the flow's
final report. The own checks on this lane (``reset_xcheck``, ``lane_final_floorplan`` and
``lane_scan_shift``, through ``make signoff-own``) pass.

Not checked here
----------------

Flat timing across both levels needs the routed top. The lane's hold margin of 2.9 ps is less than
the 4 to 6 ps by which flat timing may read hold inside a block worse than the block alone.
