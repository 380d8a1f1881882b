Top placement 03: the top on the routed lane's views
====================================================

Run
---

``make top-final`` from the repository root in ``build/`` at 8 threads, on commit 3cb956d, after
run record "Lane route 02" wrote the lane's abstract and its SS, TT and FF views from the routed
lane. Then ``make top-timing top-image`` on the placed database. The same make went on through the
clock tree and global route, whose figures close this record; its detailed route was still running
when the landing closed.

Figures
-------

::

  outline: lane 153.360 x 153.216 um, die 648.000 x 250.560 um

From ``placed_timing_SS.txt`` and ``placed_timing_FF.txt`` (placement parasitics, lanes by their
routed views, ideal clocks, each corner in a session of its own)::

  SS: wns max -38.45, tns max -341.96
  FF: worst slack min -9.78

18 of the failing endpoints are bits of ``u_fifo_read/beat_data``, the FIFO's output register. The
path starts at ``u_fifo_read/read_pointer[1]`` and runs through the read select's buffer tree along
the north band, as in run record "Top route 02", where the repair after the clock tree closed it.
The rest of the 32 lines are slew misses of the same tree's buffers. The FF figure is hold before
the clock tree and means nothing yet.

============================  ==================  ==================
item                          top-place-02        top-place-03
============================  ==================  ==================
lane outline (um)             163.30 x 163.01     153.36 x 153.22
die (um)                      687.74 x 259.20     648.00 x 250.56
setup WNS at SS               -44.8 ps            -38.5 ps
worst path                    rst_core_n to       FIFO read select
                              s_axis_re_tready
============================  ==================  ==================

The placed top is within the 5% of the period (58 ps) that the trial netlist aimed at.

Time
----

==========================  =======
stage                       seconds
==========================  =======
synthesis                   57
floorplan to grid           179
placement                   1,585
timing, 2 corners           49
==========================  =======

The picture is ``runs/top-placed.png``.

Clock tree and global route
---------------------------

The repair after the tree found 39 setup endpoints and 3,520 hold endpoints, and ended at +12.8 ps
of setup with 6,674 hold buffers. Global route used 7.01% of the resources, with no overflow on any
layer. Its repair found 75 slew misses, 349 setup endpoints and 547 hold endpoints, and ended at::

  setup: final | 0 | 12 | 2 | 0 | 0 | +0.0% | 0.978 | 0.0 | 0.0 | 0 | u_fifo_read/beat_data[105]
  hold:  final | 0 | 536 | 0 | +0.0% | 15.003 | 0.000 | u_egress.skid_beat[5]

==========================  =======
stage                       seconds
==========================  =======
clock tree and repair       543
global route and repair     1,038
==========================  =======
