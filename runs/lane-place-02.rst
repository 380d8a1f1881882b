Lane placement 02: the lane RTL with the shortened units
==========================================================

Run
---

``make -k lane-place lane-report lane-checks lane-floorplan-check lane-early lane-picture
BUILD_ROOT=<build root> SCAN_MAX_CHAIN=700``, 8 threads, on the lane RTL after the multiply-accumulate
units were restaged. Synthesis was the one of run record "Lane CI 01" (same RTL and settings, so
the same stage key). The flow now repairs setup after detailed placement on placement parasitics.
``SCAN_MAX_CHAIN=700`` is needed because the RTL holds 10,513 flops (see below).

Figures
-------

From ``make lane-report`` (placement parasitics, SS, 5% derates, 35 ps setup uncertainty, ideal
clocks)::

  cells 93869 (taps and macros aside), area 12373.9 um2, flops 10513
  vt mix: LVT 19138, RVT 58333, SLVT 16398 (17.5% SLVT, limit 35%)
  slow: setup WNS 1.8 ps, TNS 0.0 ps; hold WNS 10.9 ps
  fast: setup WNS 226.6 ps, TNS 0.0 ps; hold WNS -12.1 ps

================================  ===================  ===================
item                              run 01               run 02
================================  ===================  ===================
synthesised cells                 93,861               96,004
flops                             7,790                10,513
setup WNS at SS                   -185.9 ps            +1.8 ps
setup TNS at SS                   -140.5 ns            0
failing setup endpoints           1,690                0
SLVT share                        17.4%                17.5%
placed utilisation                50.6% (g = 1.10)     50.7% (g = 1.04)
die                               174.96 x 174.72 um   175.82 x 175.87 um
================================  ===================  ===================

Worst paths
-----------

The worst endpoints at SS are the scan enables, which the flow times at the core clock because it
leaves ``scan_en`` free: 1.8 ps from ``scan_en`` through its buffer tree to 10,513 SE pins. In
functional mode ``scan_en`` is held at 0 and in shift mode the period is 10 ns. The worst path
between registers has 27.2 ps of slack: from ``gen_mac[0].u_mac/gen_sum_stage.shift_s5[1]``
through a buffer and 20 gates in the unit, a buffer of fan-out 13 and three gates in the engine into
``gen_kind[0].gen_register[2].gen_written.gen_word.value_q[4]``. The worst output (``re_ready``)
has 158 ps and the setup repair after detailed placement found nothing to do. The hold figure at
the fast corner is before the clock tree and means nothing yet.

Checks
------

==========================================  =============================================
check                                       result
==========================================  =============================================
placed checks                               PASS
floorplan check                             FAIL: 16 chains of 657 or 658 flops, over 600;
                                            utilisation 50.7%, target 53% within 2 points
``signoff run --early``                     SIGNOFF PARTIAL
SLVT share                                  PASS, 17.5%
==========================================  =============================================

The placed cells and taps came to 12,480 um2 against 12,646 um2 for the scan netlist, a growth of
0.987, so ``LANE_AREA_GROWTH`` is now 0.99. With it, this netlist gives 52.9% and the CI variant's
placement 53.5%.

The chain length is the RTL's: with 16 scan ports, the lane can hold at most 9,600 flops. Either
the flop count comes down or the lane gets more scan ports (``LANE_SCAN_CHAINS`` in the package,
the lane's and the top's ports, and ``SCAN_DOMAINS`` in the lane flow).

Not run here: the clock tree, routing and anything after, so no hold, clock or routed figure.

Time
----

=======================================  ==========
stage                                    seconds
=======================================  ==========
floorplan, macros, taps, grid            155
global placement and scan stitch         742
resizing, detailed placement, repair     293
report, checks, early sign-off, picture  about 440 (the make took 1,629 s in all)
=======================================  ==========
