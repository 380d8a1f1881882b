Top route 02: the top on the 71,035-cell lane, through global route
=====================================================================

Run
---

``make -f flow/top/top.mk top-grt NUM_CORES=6`` in a scratch build folder, on commit 3cb956d, with
the lane's views written by ``flow/top/lane_views.tcl`` from the clock-tree database of run record
"Lane route 02" (the routed lane was not finished when this run started). Then ``top-timing`` on
its placed database. The run was made to see the top with the new reset logic and the smaller
lane before the official run, not to sign anything off.

Figures
-------

The lane's outline shrank to 153.36 x 153.22 um, so the die follows at four lanes and five channels
of 6.912 um.

Placed, ideal clocks, SS (``placed_timing_SS.txt``)::

  wns max -181.23
  tns max -5501.21
  u_fifo_read/place5646/A               320.00  442.32 -122.32 (VIOLATED)

The worst path runs from ``u_fifo_read/read_pointer[1]`` through the buffer tree of the FIFO's read
select (an INVx13 with a fan-out of 97, and about 1 ns of buffers spread across the north band) into
``u_fifo_read/beat_data[16]``. The FIFO's fence spans the whole north band, so the 1,040 storage
flops and the output register spread along it. The reset path of earlier records
(``rst_core_n`` to ``s_axis_re_tready``) is gone, since both ports now come from registers.

The top's placement stage runs no setup repair. The repair after the clock tree took the same
path from -244 ps to -9.7 ps, and the repair at global route ended at::

  final |  0 | 20 | 13 | 1 | 0 | +0.0% | 3.786 | 0.0 | 0.0 | 0 | u_lane_return1.entry[0][113]
  hold: final | 0 | 389 | 0 | +0.0% | 15.003 | 0.000

with no overflow (6.79% of routing resources used). The clock-tree repair inserted 6,069 hold
buffers.

=============================  ==================  ==================
item                           top-route-01        top-route-02
=============================  ==================  ==================
lane outline (um)              163.30 x 163.01     153.36 x 153.22
placed setup WNS at SS         see record          -181.2 ps
setup WNS after global route   0                   +3.8 ps
hold WNS after global route    met                 +15.0 ps
hold buffers at the tree       6,896               6,069
=============================  ==================  ==================

Not run here
------------

Detailed route, GDS and sign-off. The read select's spread is the path to watch in the official run;
a fence sized to the FIFO, or a select register placed with each slice of the output register, are
the candidate fixes, neither tried.
