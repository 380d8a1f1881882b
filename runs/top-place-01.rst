Top placement 01: FIFO pulled into the spine, repeaters over the lanes
=======================================================================

Run: ``make -f flow/top/top.mk top-place NUM_CORES=4`` on the top RTL as of this run. The first two
tries used a lane abstract of the estimated size (112.32 x 111.936 um, pins on the south edge, M6
strap pairs) with timing views without arcs, because the lane had not been placed yet, so paths into
and out of the lanes were not timed there. The last two used the views that ``lane-views`` wrote
from the lane's placed database of that time, whose RTL was still incomplete.

What failed
-----------

Detailed placement stopped on two cells::

  [INFO DPL-0034] Detailed placement failed on the following 2 instances:
  [INFO DPL-0035]  place4969
  [INFO DPL-0035]  place4993
  [ERROR DPL-0036] Detailed placement failed.

Both are buffers that the resizer put on nets from ``u_ingress.beat_data`` in the north band to
inverters in the spine, at x = 241.6 and 244.5 um, y = 149 and 159 um: in the channel between
lanes 1 and 2, which is blocked, and more than 27 um (100 rows) from the nearest row outside the
lane row. Counting cells by band showed why so many nets crossed the lane row. Global placement
had pulled the FIFO storage and its read multiplexer into the spine, next to the spine buffer that
the read side feeds, so the 130 bits from the ingress register ran south over the lanes instead of
the single registered FIFO output:

================  ============  =============  =============
unit              north band    lane feed      regroup band
================  ============  =============  =============
``u_fifo_write``  0             347            1,836
``u_fifo_read``   0             290            1,675
``u_ingress``     129           2              1
================  ============  =============  =============

Fix
---

* A fence (INCLUSIVE region) over the north band holds every clk_ingress register and all of
  ``u_fifo_read``, 3,345 instances, so that only the registered FIFO output, the Gray pointers and
  the reset crossings cross the lane row.
* With the band at 8.64 um the fence had only its 6.5 um of rows, and global placement refused it::

    [INFO GPL-0015] Region area:                  4196.396 um^2
    [INFO GPL-0019] Utilization:                   125.365 %
    [ERROR GPL-0301] Utilization 125.365 % exceeds 100%.

  The north band is now 17.28 um (region area 8,358 um2, 15% utilisation), and the die grows from
  198.72 to 207.36 um in height.
* The channel blockages are soft, so that repeaters can be legalised in them.
* Before detailed placement, ``flow/top/pre_detail_place.tcl`` moves every cell that the resizer
  left over a lane straight to the nearer edge of the lane row (258 cells in this run), and adds
  every ungrouped cell in the north band to the fence (1,550 cells, mostly repair buffers), since
  the detailed placer keeps cells outside a fence out of it. Without the second step 954 cells
  failed to legalise.

A first try let the detailed placer search 60 um instead (``-max_displacement {60 60}``); it ran
for over seven minutes without finishing and was stopped.

After the fix
-------------

================  ============  =============  =============
unit              north band    lane feed      regroup band
================  ============  =============  =============
``u_fifo_write``  2,091         3              7
``u_fifo_read``   1,965         1              1
``u_ingress``     132           0              0
================  ============  =============  =============

Detailed placement legalised every cell in 2 min 37 s with no placement violation.

Second try with the lane's own views
------------------------------------

With the views of the placed lane (123.984 x 123.84 um) the fence was narrowed to 198.72 um under
the RE pins, to shorten the FIFO's read select, which had missed by 60 ps. Global placement then
diverged::

  [INFO GPL-0015] Region area:                  3448.189 um^2
  [INFO GPL-0017] Fixed instances area:         4015.332 um^2
  [INFO GPL-0019] Utilization:                  -125.241 %
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

The fixed area that the placer reports for the fence grows with the die (3,630 um2 on the 483.84 um
die, 4,015 um2 on the 530.5 um one) and not with the fence, so it is the core's, not the fence's.
The fence went back to the full band.

Result
------

The last run (``make -f flow/top/top.mk top-timing NUM_CORES=4``) placed the top with the lane's
views on a die of 530.496 x 224.64 um, lanes at y = 82.368 um (429 x 0.192). The timing reports are
``placed_timing_SS.txt`` and ``placed_timing_FF.txt`` in the top's report folder, each from a session
with one corner loaded, with placement parasitics and the 5% derates of the SDC (flow mode)::

  SS:  wns max -33.92   tns max -33.92
  FF:  worst slack min -8.76

==========================================  ==============  ==============  =======================
figure                                      estimated lane  lane's views    worst endpoint (last)
==========================================  ==============  ==============  =======================
setup WNS at SS, all groups (ps)            -507.5          -33.9           rst_core_n to tready
setup WNS at SS, clk_core (ps)              -168.0          +63.9           lane return buffer
setup WNS at SS, clk_ingress (ps)           +307.0          +741.2          ``u_ingress.ready``
hold WNS at FF (ps)                         -10.0           -8.8            memory ``wd_in``
utilisation (cells, taps, macros / core)    62%             59%
top chains                                  8 + 4           8 + 4           513 and 298 flops
==========================================  ==============  ==============  =======================

The "estimated lane" column is from the runs with the estimated lane after the detailed placement
fix; its setup figures are from before the flow mode of the SDC changed. Hold is not repaired before
the clock tree in this flow.

Its -507.5 and -168.0 ps were setup paths from ``test_mode`` and ``scan_en``, which
sign-off holds constant in both modes. The flow mode of the SDC now drops their setup paths and keeps
their hold paths. The FIFO read select, which missed by 60 ps in the run with the full-width fence
and the estimated lane, met in the last run.

The worst path left is the assertion path of ``rst_core_n`` from the south edge to
``s_axis_re_tready`` on the north edge, 378.9 ps against the 345 ps that the 1.16 ns bound leaves
after the 815 ps output budget. Placement does no timing repair, so the weak AO32 of the reset
bypass (128 ps) is still there. The resizer left 16 pins over the 320 ps slew limit, all in the
ingress reset logic, after the cells that moved off the lanes lengthened their wires.

Stage times on 4 threads: synthesis 80 to 91 s, lane views 77 s, floorplan 173 to 206 s,
placement 701 to 777 s, placed timing 44 to 46 s. A repeat of the last run with the final
files gave the same slacks and the same picture.

Not checked
-----------

* The lane's views came from a lane whose RTL was incomplete: 24 of its 64 ``llr_data`` bits have no
  timing arc, and its clock pin shows 1,284 fF of unbuffered clock load, because the lane has no
  tree yet.
* The lane was placed, not routed, so its clock is ideal and its views carry no insertion delay.
  Views written with and without the clock port's driving cell were equal for that reason.
* No clock tree, routing, drop analysis or sign-off timing of the top was run.
