Top early views 01: the top's clock tree and global route on the lane's early views
=====================================================================================

Run
---

A scratch build on the placed top of sign-off run ``signoff-01`` (its ``3_place.odb`` and
``3_place.sdc``), with the lane's early views in place of the routed lane's:

* ``make lane-early-views`` on the globally routed lane of ``signoff-01`` (``5_1_grt.odb``, wires
  estimated from placement, clock wires as M5), 76 s for the three corners;
* ``make top-grt`` from there, the flow of commit 59e7e73 with the early views as the lane's views,
  at the flow's 8 threads, beside the top's sign-off of ``signoff-02`` (so its times are long).

Both globally routed tops, this one and that of ``signoff-01``, were then timed in a session a
corner with the routed lane's views, the flow's SDC and placement estimates (clock wires as M5).
The question was whether the top's stages up to detailed route can read the early views, so that
they run beside the lane's detailed route.

Views
-----

==============================================  ================  ================
item                                            early views       routed lane
==============================================  ================  ================
abstract (``mimodet_lane.lef``)                 byte for byte     the same file
clock to output, SS / TT / FF                   556.7 / 414.2 /   520.9 / 383.8 /
                                                334.2 ps          307.0 ps
``max_clock_tree_path`` rise, SS                339.0 ps          331.3 ps
``max_clock_tree_path`` rise, FF                205.9 ps          207.0 ps
==============================================  ================  ================

Clock tree and global route
---------------------------

==============================================  ================  ================
item                                            early views       routed lane
                                                (this run)        (``signoff-01``)
==============================================  ================  ================
``u_lane0`` clock pin, SS / FF (tree stage)     195.4 / 136.0 ps  193.6 / 135.0 ps
``u_lane3`` clock pin, SS / FF (tree stage)     202.5 / 142.7 ps  200.6 / 141.7 ps
hold buffers after the tree                     4,009             4,071
hold buffers at global route                    1,803             1,782
==============================================  ================  ================

The lanes hang on the root of the top's tree with either view (the lane pin target, 98.8 ps, lies
below the root's arrival), so the tree to them is the same; the pins differ by 1 to 2 ps in the
tree stage's own report through the views' pin loads, and not at all when both tops are timed with
the routed lane's views.

Timed with the routed lane's views (placement estimates):

==============================================  ================  ================
item                                            this run          ``signoff-01``
==============================================  ================  ================
setup WNS, SS                                   +9.8 ps           +8.9 ps
hold WNS, SS / FF                               +36.4 / +5.8 ps   +36.4 / +5.8 ps
worst hold into the top from a lane, FF         +16.3 ps          +16.3 ps
worst setup into the top from a lane, SS        +19.2 ps          +71.3 ps
==============================================  ================  ================

The worst setup into the top from a lane of this run ends at ``u_lane_return2.entry[0][48]``.

Conclusion
----------

On these figures the early views cost nothing at global route but one path out of a lane, which
keeps 19 ps of setup. The top's stages up to its detailed route therefore read the early views,
and the ECO, the first stage on the routed lane's views, checks that the two abstracts are equal.
Whether the routed top keeps these figures is not known from this run: it stopped at global route.
