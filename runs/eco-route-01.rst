eco-route-01
============

The ECO stage of each level routed every signal net again from its guides, since routing only the
changed nets had stopped the router on DRT-1231 at both levels. In ``release-2.0-attempt-5`` the
lane's ECO took 73 minutes at 14 threads, most of it in that full reroute. This run found why the
router stopped, routed again only the nets that need it, and found and mended a hold miss that the
ECO's clock step leaves behind. It ran on copies of ``release-2.0-attempt-5``'s routed databases
(``5_route.odb`` of both levels) with the ECO of the working tree at that time, at 8 threads. No
level was signed off.

Cause of DRT-1231
-----------------

On a routed database the first pass of the detailed router sets up every worker, and counts a pin
of a routed net wherever the net's wire meets the pin's metal inside the worker's box. It stops
with DRT-1231 when that box holds none of the pin's access points. In ``release-2.0-attempt-4`` the
lane's ECO stopped on the SE pin of ``u_engine/gen_mac[1].u_mac/c_s2[5]``: an M2 wire of net7659
ended at x = 99.750 um, a worker's edge, on the M2 bar of that pin, whose access points lay 1 um
east, in the next worker. The first route leaves such meetings where a wire runs over a pin's own
metal across a worker's edge and the pin closes the connection.

Fix
---

Workers are made of whole gcells, so a net now keeps its wires only if every gcell that holds such
a meeting also holds the pin's preferred access point. Otherwise it loses its wires and is routed
again from its guides, with the nets on new, resized or moved cells (``flow/scripts/routed_eco.tcl``,
"PIN MEETINGS"). ``ECO_ROUTE_ALL = 1`` still routes every net again.

========================  =====================  =====================
figure                    lane                   top
========================  =====================  =====================
nets routed again         263 changed + 1,302    186 changed + 951
nets of the level         79,777                 36,974
detailed route            0 violations, 81 min   0 violations, 51 min
final report, SS setup    +20.4 ps               +6.5 ps
final report, FF hold     -2.0 ps (TNS -6.4 ps)  +14.9 ps
========================  =====================  =====================

Hold after the clock step
-------------------------

The lane's three hold misses were paths from ``re_data`` into ``u_queue/beat_data`` (the worst at
``beat_data[108]``), which ``release-2.0-attempt-5``'s ECO had given a hold buffer and this one did
not. Their data nets kept their wires, and none of them was routed again. The ECO's clock step,
which came after ``release-2.0-attempt-5``, had moved the late port register
``u_engine/gen_kind[1].gen_register[1].gen_written.position[0]`` onto
``clknet_6_4__leaf_clk_core_regs`` with a BUFx2, and that net drives the leaf buffer of
``beat_data[108]``. A clock net changed by the ECO is timed from placement until the final
extraction, and 8 clock nets were among those routed again, so the registers below them read a
different clock once routed. The ECO had read hold +6.0 ps at FF after its repair, at a margin of
6 ps.

The ECO now repairs hold against ``ECO_CLOCK_HOLD_MARGIN`` (10 ps) more hold uncertainty at every
register clock pin below a net that the clock step changed or that is routed again, and takes it
off before it writes the constraints. On the lane copy, with the same clock step:

===============================  =======================  ======================
figure                           without the margin       with 10 ps
===============================  =======================  ======================
clock pins given the margin      \-                       1,295 below 17 nets
hold endpoints repaired          114                      266
hold buffers                     113                      274
nets routed again                263 changed + 1,302      583 changed + 1,299
detailed route                   0 violations, 81 min     0 violations, 59 min
ECO stage, start to end          103 min                  74 min
final report, SS setup           +20.4 ps                 +20.3 ps
final report, FF hold            -2.0 ps                  +5.8 ps
routed utilisation               57.4%                    57.4%
===============================  =======================  ======================

``release-2.0-attempt-5``'s lane, with the full reroute and no clock step, read setup +12.7 ps and
hold +6.1 ps in its final report. The constraints that the ECO writes keep only the clock's own
uncertainty. The top was not run again with the margin. Both ECOs of this run used 8 threads, where
``make signoff`` gives them 14 (``ROUTE_CORES``), so their times are not those of a release run.
