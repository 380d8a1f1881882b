Runs
====

One row for each run that decided something. Slacks are setup at SS, with placement parasitics and
ideal clocks up to detailed placement, and with the stage's own parasitics and propagated clocks
after it. Hold is at FF. The DRC column counts the detailed router's violations.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - lane-place-01
     - lane, 10 mult., early RTL
     - detailed placement
     - -185.9
     - -140,510
     - before the tree
     - not routed
     - not run
     - 12,178
     - 99,814
   * - lane-pdn-01
     - lane, trial netlist
     - power grid
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - lane-ci-01, lane-ci-02
     - lane, CI variant
     - global placement
     - not timed
     - not timed
     - \-
     - not routed
     - not run
     - see record
     - 83,648 (synth.)
   * - lane-place-02
     - lane, 10 mult.
     - detailed placement
     - +1.8
     - 0
     - before the tree
     - not routed
     - not run
     - 12,373.9
     - 93,869
   * - lane-place-03
     - lane, 8 mult.
     - detailed placement
     - +0.5
     - 0
     - before the tree
     - not routed
     - not run
     - 10,706.2
     - 81,260
   * - top-place-01
     - top, trial lane views
     - detailed placement
     - -33.9
     - -33.9
     - before the tree
     - not routed
     - not run
     - see record
     - see record
   * - top-early-01
     - top
     - synthesis, early sign-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - top-place-02
     - top, lane views of lane-place-03
     - detailed placement
     - -44.8
     - -44.8
     - before the tree
     - not routed
     - not run
     - see record
     - see record
   * - lane-route-01
     - lane, 83,648 cells
     - global route (detailed route stopped)
     - -1.8
     - -4.0
     - +15.0
     - 0
     - not reached
     - see record
     - see record
   * - top-route-01
     - top, views of the lane's clock-tree stage
     - global route (detailed route stopped)
     - 0
     - 0
     - +15.0 (GRT repair)
     - 0
     - 11,289 after the first pass
     - see record
     - 35,096
   * - lane-route-02
     - lane, 71,035 cells
     - GDS
     - +22.1
     - 0
     - +7.5
     - 0
     - 0
     - 9,729.5
     - 75,232
   * - top-route-02
     - top, scratch, views of lane-route-02's clock tree
     - global route
     - +3.8
     - 0
     - +15.0
     - 0
     - not reached
     - see record
     - see record
   * - top-place-03
     - top, routed lane views
     - detailed placement
     - -38.5
     - -342.0
     - before the tree
     - not routed
     - not run
     - see record
     - see record
   * - top-place-03, global route
     - top, routed lane views
     - global route
     - +1.0
     - 0
     - +15.0
     - 0
     - not reached
     - see record
     - see record
   * - lane-route-03
     - lane, slew margin 15%
     - GDS
     - +28.5
     - 0
     - +2.9
     - 0
     - 0
     - 9,730.0
     - 75,236
   * - top-route-03, by location
     - top, scratch, views of lane-route-03's clock tree
     - global route
     - +3.8
     - 0
     - +15.0
     - 0
     - not reached
     - see record
     - see record
   * - top-route-03, by clock gate
     - top, scratch, views of lane-route-03's clock tree
     - detailed route
     - +0.6 (global route)
     - 0
     - +15.0 (global route)
     - 0
     - 0
     - see record
     - see record
   * - top-route-04
     - top, routed lane views
     - GDS (before the ECO)
     - +3.4
     - 0
     - -16.6 (FF), -24.4 (SS)
     - 0
     - 0
     - 4,536.9
     - 32,036
   * - top-route-05
     - top, supply pin pieces
     - detailed route, before the ECO
     - +6.5
     - 0
     - -7.7 (FF), +18.6 (SS)
     - 0
     - 0
     - see record
     - see record
   * - top-route-05, third ECO
     - top, channel buffers on lane-row crossings (8f91273)
     - GDS, SIGNOFF PASS
     - +0.8
     - 0
     - +10.0 (FF), +15.0 (SS)
     - 0
     - 0
     - 5,049.3
     - 36,132
   * - top-route-06
     - top, early derate on the lane views, crossings after the tree (d173b68)
     - ECO detailed route, stopped
     - +1.5
     - 0
     - -7.8 (FF, before the ECO)
     - 0
     - 0
     - see record
     - see record
   * - signoff-01
     - both levels, make signoff from a clean build (d117e9d, ECO at 938c118)
     - GDS, lane SIGNOFF PASS, top SIGNOFF FAIL (setup at SS)
     - -7.3 (sign-off), +1.3 (flow)
     - -30.9 (sign-off)
     - +12.5 (FF), +20.7 (SS)
     - 0
     - 0
     - 5,073.4
     - 36,597
   * - top-early-views-01
     - top, tree and global route of signoff-01's placed top on the lane's early views (scratch)
     - global route
     - +9.8 (routed lane views, placement estimates)
     - 0
     - +5.8
     - see record
     - not routed
     - see record
     - see record
   * - top-eco-step-01
     - top, signoff-01's routed top, the ECO's route stepped pass by pass (scratch)
     - stopped in the ECO's first repair pass
     - see record
     - see record
     - see record
     - 0
     - 401 (at 40% of a pass)
     - see record
     - see record
   * - signoff-02
     - both levels, make signoff at b927f06 from the ECO on, on signoff-01's lane and routed top
     - GDS, SIGNOFF PASS at both levels, make signoff PASS
     - +5.5 (sign-off and flow)
     - 0
     - +12.5 (FF), +13.4 (SS)
     - 0
     - 0
     - 5,070.6
     - 36,558
   * - signoff-03
     - both levels, make signoff from a clean build at 1765d89, one start (2 h 10 min)
     - GDS, SIGNOFF PASS at both levels, make signoff PASS
     - +18.6 (sign-off), +18.7 (flow)
     - 0
     - +11.3 (FF), +24.1 (SS)
     - 0
     - 0
     - 5,049.5
     - 36,370
   * - release-1.1
     - both levels, make signoff from a clean build at 8871b54 (release 1.1), one start (2 h 4 min), then make handoff
     - GDS with each cell once, SIGNOFF PASS at both levels with record, make signoff PASS, handoff PASS
     - +18.6 (sign-off), +18.7 (flow)
     - 0
     - +11.3 (FF), +24.1 (SS)
     - 0
     - 0
     - 5,049.5
     - 36,370
   * - release-2.0-attempt-1
     - both levels, make signoff from a clean build at 04987a3 (release 2.0 candidate), one start (1 h 32 min)
     - lane SIGNOFF FAIL (clocks, 66.3 ps slew at TT on 2 pins), top stopped in its ECO route (DRT-1231), make signoff FAIL
     - lane +8.5 (sign-off)
     - 0
     - lane +4.6 (FF)
     - 0
     - 0
     - lane 9,746.8
     - lane 75,490
   * - release-2.0-attempt-2
     - both levels, make signoff from a clean build at 7d800e0, one start (2 h 8 min)
     - lane SIGNOFF FAIL (slack, hold -1.9 ps at FF on 1 endpoint), top FAIL only levels, top_flat_timing FAIL, make signoff FAIL
     - lane +34.3 (sign-off)
     - 0
     - lane -1.9 (FF)
     - 1
     - 0
     - lane 9,744.2
     - lane 75,451
   * - release-2.0-attempt-3
     - both levels, make signoff from a clean build at cc6ab1b, one start (2 h 54 min)
     - lane SIGNOFF PASS; top SIGNOFF FAIL (clocks, port skew 68.9 ps on 1 register), top_flat_timing FAIL (hold), make signoff FAIL
     - lane +12.7, top +16.3 (sign-off)
     - 0
     - lane +6.2, top +5.8 (FF); flat -23.5 (SS)
     - 0
     - 0
     - lane 9,824.5
     - lane 76,049
   * - release-2.0-attempt-4
     - both levels, make signoff from a clean build at 963582b, stopped in the lane's ECO (DRT-1231), then again at 2184afa on the same build; the machine was shut down during the lane's sign-off
     - lane final report setup -2.2 ps at SS after the ECO's full reroute; no sign-off result
     - lane -2.2 (final report)
     - lane -5.5
     - lane +6.1 (FF)
     - \-
     - \-
     - \-
     - \-
   * - release-2.0-attempt-5
     - both levels, make signoff from a clean build at 5803cf7, one start (6 h 32 min)
     - lane SIGNOFF FAIL (rtl, clocks); top SIGNOFF FAIL (clocks, levels); top_flat_timing PASS; make signoff FAIL
     - lane +12.7, top +0.8 (sign-off)
     - 0
     - lane +6.1, top +15.0 (FF)
     - \-
     - \-
     - lane 10,278.5
     - lane 75,545 (synth.)
   * - eco-clocks-01
     - both levels, the ECO clock steps of afae71c and ec0c496 on copies of release-2.0-attempt-5's routed databases
     - clock steps in ECO sessions; the lane's ECO route stopped in its third pass
     - lane +20.1 (estimates before the route)
     - \-
     - lane +6.0 (estimates)
     - \-
     - 1,982 (lane, after pass 2)
     - \-
     - \-
   * - pass-loop-precision-01
     - lane, model experiments on the pass loop and synthesis of e109a57 and four RTL variants
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9,335 logic at e109a57, 10,519 with 22-bit pass words
     - 76,422 at e109a57
   * - pass-loop-precision-02
     - lane, per-pass Schur exponents in the model, scheduler and RTL, Gram exponent windows of 3 and 2 bits
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 10,482 logic with Schur exponents, 9,178 and 9,078 with windows of 3 and 2 bits
     - 86,835, 74,951 and 73,997
   * - eco-route-01
     - both levels, the ECO's partial reroute and clock hold margin on copies of release-2.0-attempt-5's routed databases
     - ECO and final report (lane with the margin; top without)
     - lane +20.3, top +6.5 (final reports)
     - 0
     - lane +5.8, top +14.9 (FF)
     - \-
     - 0 (both)
     - \-
     - \-
   * - pass-loop-precision-03
     - lane, per-pass Schur exponents merged, the lane's cell list and ABC script, at the RTL and flow of 75b1183
     - detailed route, stopped in its 13th pass
     - +0.19 (global route repair)
     - 0.0
     - +15.0 at the 15 ps margin (global route repair)
     - 0
     - 6 (5 on M6 of a clock root net, 1 on M1)
     - 8,639 logic (synth.), 9,253 placed
     - 75,413 logic (synth.), 77,050 placed
   * - cross-exponents-01
     - lane, measured exponents of the cross columns, new inverse entries and inverse products in the model, scheduler and RTL
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 11,607 with memories (11,403 at 2000993)
     - 78,225 (size passes)
   * - exponent-registers-01
     - lane, the pass-loop exponents in registers, the filter's capture and the schedule kept by storage, at 618a2dd and e990187
     - sign-off (SIGNOFF PASS, lane only)
     - +16.1
     - 0.0
     - +7.9 (sign-off)
     - 0
     - 0
     - 10,341
     - 76,820 synthesised, 85,996 placed
   * - lane-output-ratio-01
     - lane of exponent-registers-01, the output ratio at 1, 4 and 8 fF each in a session of its own, at 132710d
     - lane output ratio (0.7823 SS, 0.7967 TT, 0.8117 FF)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - release-2.0-attempt-6
     - both levels from a clean checkout at 132710d, then sign-off again at b152a42 in the same build
     - sign-off (SIGNOFF PASS at both levels; make signoff OPEN on two listed model checks)
     - +8.7 top, +16.1 lane
     - 0.0
     - +11.7 top, +7.9 lane (sign-off)
     - 0
     - 0
     - 5,106 top, 10,341 lane
     - 26,426 top and 76,820 lane synthesised
   * - z-format-01
     - lane with z in Q15 as a 19-bit word, from a clean checkout at c13db49, stopped at global route
     - global route (placed utilisation 55.01%, over the floorplan check's 55%)
     - +0.9 placed, +2.2 after the tree
     - 0.0
     - +14.9 after the tree
     - 0
     - not run
     - 9,745 placed
     - 77,742 synthesised
   * - release-2.0-attempt-7
     - both levels with z in Q14 from a clean checkout at 10c2cf4 (lane ECO stopped, signal 11), then e7dd8fa in the same build
     - lane sign-off (FAIL: setup and slew at SS); top global route (FAIL, 113 overflow)
     - -3.2 lane (sign-off)
     - -3.2 lane
     - +6.8 lane (final report)
     - 0 lane, 113 top
     - 0 lane
     - 10,438 lane (routed)
     - 76,921 lane synthesised
