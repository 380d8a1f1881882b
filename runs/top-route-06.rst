Top route 06: early derate on the lane views, crossings buffered after the tree (stopped in the ECO)
=====================================================================================================

Run
---

``make top-final`` on the flow of commit d173b68, with the lane of "Lane route 03" unchanged.
Floorplan, placement and the clock tree ran at 8 threads, global route and detailed route at 14.
Two changes answer the misses of "Top route 05":

* Hold out of the lane. The top's constraints set an early cell derate of 0.86 on the lane views
  (``constraints/mimodet.sdc``, LANE VIEWS), below the lane's smallest ratio of early arrival to
  view arrival at every corner (0.864 SS, 0.873 TT, 0.880 FF, ``make lane-output-ratio``). Every
  stage that repairs hold now times the lane's outputs at their early delay.
* Lane-row crossings. The rule that the ECO applied (``flow/top/crossings.tcl``) now runs after the
  tree too, after repair_design and before repair_timing, on placement estimates multiplied by 2.0,
  since extracted crossing wires came out at up to 1.97 times their estimate.

The session that ran it ended during the ECO's detailed route, and the build folder was lost with
the machine. The figures below are those that the stage logs printed while the run went on; no
database of this run exists, and nothing here was signed off.

Figures
-------

=====================================  ================  =======================================
item                                   Top route 05      this run
=====================================  ================  =======================================
floorplan / placement / tree           \-                198 s / 1,417 s / 739 s
crossings buffered after the tree      none              164 of 179 crossings
hold buffers after the tree            3,762             4,071 (worst hold then 14.7 ps)
hold endpoints under repair at GRT     2,547 (20 ps)     2,672 (20 ps)
hold buffers at global route           1,326             1,782
setup at SS after global route         +1.4 ps           +1.68 ps
global route time                      \-                2,553 s
detailed route, violations after 0     8,257             11,533
detailed route, last                   0                 0
detailed route time                    86 min (8 thr.)   74 min (14 threads, beside a test run),
                                                         about 18 GB
=====================================  ================  =======================================

The two worst setup paths after global route were the reset input ``rst_ingress_n`` into its
synchroniser (a flow-only bound) and the FIFO's read pointer (``u_fifo_read``) into the beat data.

ECO
---

On the extracted wires of the routed top, before any change::

  slow setup WNS +1.5 ps; fast hold WNS -7.8 ps, TNS -17.5 ps
  slew violations 0
  crossings 2, none over the slew target

The ECO put 103 hold buffers on 67 endpoints and routed 235 nets again. The detailed router's first
pass took 14.7 minutes (484 violations) and its second 15.0 minutes (160 violations); the session
ended in the third.

Findings
--------

* With the crossings buffered after the tree, the ECO found 2 crossings instead of the 19 of
  "Top route 05" and no slew miss, so the rule at the tree stage does what the ECO did before.
* The hold miss before the ECO moved from the lane's outputs to a handful of endpoints (-7.8 ps,
  TNS -17.5 ps), which the ECO's hold repair took up; whether it closed them is not known.
* A detailed route of only the ECO's nets, with every other net's wires made special and its
  guides cleared, was tried on a copy of the routed database: it took 48 minutes at 6 threads beside
  other runs, reached 0 violations, and then crashed (signal 11) while the router wrote its access
  points back (``drt::io::Writer::updateDbAccessPoints``). It is not part of the flow, so the ECO
  still routes with every net in the router.
