Lane route 02: the lane of 71,035 cells to GDS
===============================================

Run
---

``make top-final`` from the repository root in ``build/`` at 8 threads, on the RTL of commit
fb0de84 (accumulators sized by the schedule's proof, 71,035 synthesised cells) and the flow of
commit 3cb956d. It rebuilt the lane from synthesis through ``lane-final`` and ``lane-views``; the top
stages that follow are in their own record. This is the first lane that reached GDS, and its
database and views are the ones that ``signoff/mimodet_lane.toml`` and the top read.

Figures
-------

From the clock-tree stage (placement parasitics)::

  clock tree: clk_core mean arrival 317.8 ps at slow
  clock tree: clk_core mean arrival 188.4 ps at fast
  clock tree: slow setup WNS 11.4 ps, TNS 0.0 ps; hold WNS 35.9 ps, TNS 0.0 ps
  clock tree: fast setup WNS 283.3 ps, TNS 0.0 ps; hold WNS 13.6 ps, TNS 0.0 ps
  [INFO RSZ-0032] Inserted 5737 hold buffers.

Global route, with no overflow on any layer::

  M2              256635        139960           54.54%             0 /  0 /  0
  M3              485119        225972           46.58%             0 /  0 /  0
  M4              489545        165656           33.84%             0 /  0 /  0
  M5              561069        141765           25.27%             0 /  0 /  0
  M6              301828         56722           18.79%             0 /  0 /  0
  [INFO FLW-0009] Clock clk_core slack 0.652

The detailed router started from 19,520 violations (70% of them end-of-line keep-outs on M2) and
ended with none::

  iteration 0   19,520     24.8 min
  iteration 1    2,198
  iteration 2    1,566     26.5 min
  ...
  last               0     115 min in all

From the final report (extracted parasitics, one session with both corners)::

  cells 75232 (taps, fill and macros aside), area 9729.5 um2, flops 7959
  utilisation 54.9% (cells and macros over a core of 22821 um2)
  vt mix: LVT 14661, RVT 47149, SLVT 13422 (17.8% SLVT)
  slow: setup WNS 22.1 ps, TNS 0.0 ps; hold WNS 24.1 ps, TNS 0.0 ps
  fast: setup WNS 289.3 ps, TNS 0.0 ps; hold WNS 7.5 ps, TNS 0.0 ps

The flow's own static drop analysis read 2.49% on the worst rail (15.7 mV of 630 mV), against the
lane's share of 1.0%. It uses the flow's default activity, not the bench's, so the sign-off figure
decides; the grid is the likely next change.

The views, one session a corner, gave clock-to-output of 519.8 ps at SS, 382.7 at TT and 306.0 at
FF, with the M6 obstruction written as 798 bands that leave every third track free.

==========================  ===================  ===================
item                        lane-route-01        lane-route-02
==========================  ===================  ===================
synthesised cells           83,648               71,035
setup WNS at SS             -1.8 ps (global      +22.1 ps (extracted)
                            route)
hold WNS at FF              +15.0 ps (global     +7.5 ps (extracted)
                            route)
detailed route              stopped              0 violations
utilisation                 56% (global route)   54.9% (final)
==========================  ===================  ===================

Worst path
----------

The worst setup path at SS now starts at the ``rst_core_n`` input, whose budget outside the lane is
465 ps, and fans out through the engine to a multiply-accumulate unit's control register: 22.1 ps
of slack. The datapath paths of placement (the units' final shift and saturation) are no longer the
worst.

Time
----

==========================  =======
stage                       seconds
==========================  =======
synthesis                   154
floorplan to grid           137
global placement, stitch    700
detailed placement, repair  223
clock tree and repair       343
global route and repair     1,022
detailed route and fill     6,956
final report and GDS        642
views, 3 corners            458
==========================  =======

The detailed route shared the machine with other runs for most of its time.

Not checked here
----------------

The sign-off run of this lane is recorded in ``runs/signoff.csv`` and in the README. The top's
stages after this run are recorded separately.
