Lane power grid: M6 strap pairs and the reserved tracks
========================================================

Run
---

``make lane-floorplan``, which runs the flow's floorplan, macro placement, tap and power grid
steps with ``flow/lane/pdn.tcl``. The grid was first brought up on a trial netlist with the lane's
ports and four queue memories, before the lane RTL was complete. Each fix below was then kept for
the lane itself.

First attempt: pdngen draws the strap pairs
-------------------------------------------

The grid asked pdngen for M6 stripes of 0.032 um (one track), VDD and VSS on adjacent tracks,
pitch 1.92 um, with ``add_pdn_connect -layers {M5 M6}``. Every M5 to M6 via failed, and pdngen
then dropped every M6 strap as floating::

  [WARNING PDN-0110] No via inserted between M5 and M6 at (1.5120, 2.2240) - (1.6320, 2.2560) on VDD
  [WARNING PDN-0200] Removing floating shape: VDD (1.0800, 2.2240) - (122.9040, 2.2560) on M6

We tried M5 straps of 0.024 um, which match the kit's M6_M5 via rule, straps on track centres,
VDD and VSS three tracks apart, and a fixed via (``-fixed_vias``) of our own. None gave a via.
pdngen takes ``-offset`` to the centre of the first strap and starts with VSS unless told
otherwise; with ``-starts_with POWER`` the straps land on the intended tracks, but still get no via.

Second finding: pdngen and the M6 blockages
-------------------------------------------

With the reserved tracks already blocked when pdngen ran, even the kit's own M6 grid failed::

  [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (122.9040, 122.5890) on M5 for nets: VDD, VSS
  [ERROR PDN-0179] Unable to repair all channels.

The same grid without the blockages built cleanly.

Fix
---

* pdngen builds the kit's grid up to M5 and the macro grid (M4 to M5) only.
* ``flow/lane/post_pdn.tcl`` draws the M6 strap pairs on the second and third track of every tenth
  group, joins each to every M5 strap of its net through a single-cut V5 via defined in the block
  (cut 0.024 x 0.032 um, enclosed by 11 nm in x on both metals), and makes the straps the lane's
  VDD and VSS pins.
* The reserved-track blockages are added after that, in the same hook.

Result
------

==============================  ================  =====================================
item                            before            after
==============================  ================  =====================================
M6 straps left by pdngen        0                 63 VDD and 63 VSS (trial netlist)
M5 to M6 vias                   0                 2,792
check_power_grid VDD, VSS       not run           all shapes connected
reserved M6 tracks blocked      645 of 1,935      645 of 1,935
==============================  ================  =====================================

Not checked here: the V5 cut against the kit's DRC deck, which runs only on a routed GDS, and the
lane's static IR drop, which sign-off measures on the routed lane.
