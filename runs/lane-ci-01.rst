Lane CI 01: the lane through global placement in CI
=====================================================

Run
---

``make lane-ci BUILD_ROOT=<build root> SCAN_MAX_CHAIN=700`` from a build with only the kit in place,
8 threads, on the lane RTL of 96,004 synthesised cells. The machine was shared with other jobs
(simulations and a second flow) during the run.

``lane-ci`` builds the CI variant in ``mimodet_lane_ci``: the full synthesis and floorplan, global
placement without the timing- and routability-driven passes and without the setup repair at the
floorplan, the scan stitch, and legalisation. Its checks then run four at a time.

The lane RTL holds 10,513 flops, more than 16 chains of 600 can take, and with the flow's default
the floorplan stops right after the scan swap::

  [ERROR FLW-0905] scan: clk_core has 10513 flops, over 16 chains of 600

``SCAN_MAX_CHAIN=700`` let this run reach placement. The floorplan check keeps its own target of
600 flops a chain and failed on every chain, as it must.

First attempt without legalisation
----------------------------------

The first CI variant stopped at the unlegalised global placement. There the grid check failed,
because cells off the rows reach no rail, and cells lay in the memories' keep-outs::

  [ERROR PSM-0069] Check connectivity failed on VDD.
  FLOORPLAN CHECK: 64 cells inside the keep-out of u_queue/g_bank\[1\].u_sram/u_ram

The variant now legalises right after the stitch, and the memories' halos carry hard placement
blockages, so the placer keeps out of them from the start.

Result
------

======================================  ===============================================
check                                   result
======================================  ===============================================
placed checks                           PASS
floorplan check                         FAIL: 16 chains of 657 flops, over 600;
                                        utilisation 51.3% (target 53% within 2 points)
floorplan check on a broken lane        fails on all four broken items, as it must
no 256x128 view                         PASS; fails on a netlist with one, as it must
``signoff run --early``                 SIGNOFF PARTIAL (lock, placement, exceptions,
                                        constrained and sdc pass)
======================================  ===============================================

Time
----

===========================================  ==========
stage                                        seconds
===========================================  ==========
synthesis (ABC over 21 modules, 8 at once)   525
floorplan, macros, taps, grid                182
global placement, stitch, legalisation       259
checks, four at a time                       about 210
total, from the start of the make            1,180 (19.7 minutes)
===========================================  ==========

This is inside the 20 minutes but not well inside them, and it is for a lane of 96,000 cells
against the 26,000 of the plan. The placed checks' own negative test (``lane-checks-selftest``: an
SDC without port delays that names a missing port, and two memories moved onto each other) was
added to the CI checks after this run; alone it took 198 s, and it runs beside the other checks.
Synthesis alone took 971 s before ABC ran on the kept modules in parallel (run record "Lane
placement 01").
