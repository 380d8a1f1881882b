Lane CI 02: the CI run on the current lane RTL
===============================================

Run
---

``make -k lane-ci BUILD_ROOT=<build root> SCAN_MAX_CHAIN=700`` with an empty CI folder and the kit
copy in place, 8 threads, on the lane RTL as restaged after run record "Lane placement 02". The
CI checks now include ``lane-checks-selftest``. The chain knob no longer matters: the lane holds
9,131 flops, and every chain stays under 600.

Result
------

Every CI target passed:

============================================  ==========================================
check                                         result
============================================  ==========================================
placed checks                                 PASS
placed checks on bad inputs                   fail on each, as they must
floorplan check                               PASS: utilisation 53.2%, 16 chains of 570
                                              or 571 flops
floorplan check on a broken lane              fails on each broken item, as it must
no 256x128 view                               PASS; fails on a netlist with one
``signoff run --early``                       SIGNOFF PARTIAL
============================================  ==========================================

==============================  ==========  ==========
item                            CI 01       CI 02
==============================  ==========  ==========
synthesised cells               96,004      83,648
flops                           10,513      9,131
synthesis                       525 s       242 s
floorplan to grid               182 s       131 s
global placement, legalised     259 s       179 s
checks and make overhead        213 s       196 s
total                           1,180 s     749 s
==============================  ==========  ==========

The CI run took 12.5 minutes. The machine was shared with other jobs in both runs. Not run in CI:
resizing, detailed placement with its setup repair, and any timing figure; those come from
``make lane-place lane-report``, which was not repeated on this RTL.
