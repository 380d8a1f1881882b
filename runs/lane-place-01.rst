Lane placement 01: first full-size placement
=============================================

Run
---

``make -k lane-ci BUILD_ROOT=<build root>`` on the lane RTL as it stood at the time, 8 threads.
Synthesis, floorplan, macros, taps, power grid, scan swap, global placement with the scan stitch,
resizing and detailed placement, then the CI checks, the floorplan check and ``signoff run
signoff/mimodet_lane.toml --early``.

Size
----

The lane came out of synthesis at 3.6 times its planned size, and the outline followed:

================================  ====================  =============================
item                              plan                  this run
================================  ====================  =============================
synthesised cells                 26,000                93,861
standard-cell area                                      11,206 um2 (scan swap +576)
flops (all scanned, 16 chains)                          7,790 (487 a chain)
placed cells, taps aside                                99,814 (12,178 um2)
die                               about 112 um tall     174.96 x 174.72 um
================================  ====================  =============================

The ten multiply-accumulate units hold 70,000 of the cells (5,900 to 8,600 each), the engine's
own logic 11,100. The sign-off configuration allows 1.5 times 52,000 cells, so this netlist would
fail the size check.

Timing
------

From ``make lane-report`` on the placed lane (placement parasitics, SS with the 5% derates and
35 ps setup uncertainty, ideal clocks)::

  slow: setup WNS -185.9 ps, TNS -140509.9 ps; hold WNS 7.3 ps
  fast: setup WNS 234.8 ps, TNS 0.0 ps; hold WNS -12.4 ps
  vt mix: LVT 25491, RVT 56958, SLVT 17365 (17.4% SLVT, limit 35%)

1,690 endpoints fail setup. Grouped by register:

=======  ==========  ==================================================
count    worst (ps)  registers
=======  ==========  ==================================================
450      -185.9      ``u_engine/gen_mac[*].u_mac/base_q[*]``
416      -149.0      ``u_engine/gen_kind[*].gen_register[*]...gen_word.value_q[*]``
284      -174.0      ``u_engine/gen_mac[*].u_mac/accumulator[*]``
114      -134.5      ``u_engine/gen_kind[*].gen_register[*]...gen_wide.value_q[*]``
81       -153.7      ``u_engine/gen_kind[*].gen_register[*]...gen_llr.value_q[*]``
72       -134.7      ``u_engine/gen_mac[*].u_mac/b_q[*]``
128      -163.3      ``u_engine/gen_mac[*].u_mac/addend_q[*]``
=======  ==========  ==================================================

The worst path starts at the engine's frame counter ``u_engine/cycle[1]``, which feeds all ten
units. Through six buffers and an inverter of its fan-out tree it reaches ``gen_mac[1].u_mac``
at 347 ps, and 26 more levels of control decode and shifting there reach ``base_q[59]`` at
1285.6 ps against 1099.7 ps required. The accumulator paths run the 64-bit sum in one cycle.
These are paths of the RTL, which its owners have to shorten (a copy of the frame counter or of
the decoded control in each unit, and a split of the accumulator add).

Checks
------

==========================================  ======================================================
check                                       result
==========================================  ======================================================
placed checks (``make lane-checks``)        PASS: no unconstrained endpoint, every SDC name found,
                                            placement legal, macros fixed in the core, every supply
                                            pin on its net, both grids connected
floorplan check                             FAIL: utilisation 50.6%, target 53% within 2 points
floorplan check on a broken lane            fails as it must (macro turned, pin moved north,
                                            reserved track open, chain cut)
no 256x128 view (netlist, masters, kit)     PASS, and the check fails on a netlist with one
signoff --early                             SIGNOFF PARTIAL: lock, placement (taps), exceptions,
                                            constrained and sdc pass
SLVT share                                  17.4%, limit 35%
==========================================  ======================================================

The outline had been sized with a growth of 1.10 on the scan netlist's cell area. The placed cells
(taps included) grew by 4.2%, so the growth is now 1.04, which gives 53.1% on this netlist.

Time
----

=====================  ===========
stage                  minutes
=====================  ===========
synthesis              16.2
floorplan to grid      16.4
placement              30.7
checks                 about 6
=====================  ===========

ABC took 15 of the 16 minutes of synthesis, mapping the ten units one after another, and the setup
repair at the floorplan took 14 minutes over all failing endpoints. Global placement took 18.5
minutes, at about two threads' load. The next run maps the kept modules in parallel and repairs the
worst tenth of the endpoints at the floorplan.
