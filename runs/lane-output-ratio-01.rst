Run lane-output-ratio-01: the lane's output ratio at each load, on the lane of exponent-registers-01
======================================================================================================

What was run
------------

``scripts/lane_output_ratio.sh`` as committed in 132710d, on sign-off's netlist and parasitics and
the timing views of the lane of run ``exponent-registers-01`` (commit e990187), at SS, TT and FF
with 1, 4 and 8 fF on every output, each load in a timing session of its own (3 min 24 s, 18
sessions), first against the top's constraints with the early derate of 0.86 on the lane views,
then, with ``--arrivals`` on the same lists, against those of 132710d with 0.77.

Why
---

The check's earlier lane side set each load after reading the lane's constraints in one session,
and read the same arrival at every load (``llr_data[20]`` rising at SS: 418.57 ps at 1, 4 and 8
fF). The constraints' clock means time the lane with their own 8 fF; a ``set_load`` after that
left the port net at its first total, and ``report_net`` read 1.00 fF of pin and 7.12 fF of wire
after ``set_load 1`` (wire alone is 0.12 fF). A session that set 1 fF before any timing read 386.74
ps on the same arc with the constraints' clock driver. The check now sets the load before the
constraints, ignores theirs, and fails where a side's arrival does not rise with the load; the
arrival lists of the earlier run fail that test on 206 arcs.

Result
------

::

  lane_output_ratio: SS smallest ratio 0.7823 over 618 arcs, llr_data[20] rise at 1 fF, early 365.0 ps, view 466.6 ps
  lane_output_ratio: TT smallest ratio 0.7967 over 618 arcs, llr_data[20] rise at 1 fF, early 271.8 ps, view 341.1 ps
  lane_output_ratio: FF smallest ratio 0.8117 over 618 arcs, llr_data[38] rise at 1 fF, early 217.4 ps, view 267.8 ps

Against the earlier derate of 0.86 the check misses at every corner; against 0.77 it passes at
every corner. The smallest ratio lies at the smallest load at each corner: from 8 to 1 fF at SS,
``llr_data[20]`` rising falls by 53.6 ps early (418.57 to 364.97 ps) and by 56.1 ps in the view
(522.70 to 466.56 ps), so the gap of about 100 ps between the two weighs more on the shorter arc.
The top's constraints take 0.77 from these figures. The
port buffers (HB3xp67 on 216 of 220 ports) were not changed, and a stronger buffer was not tried.
