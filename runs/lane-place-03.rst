Lane placement 03: 8 multipliers, the RTL of this landing
=========================================================

Run
---

``make lane-place NUM_CORES=6`` in an empty build folder, then the lane's place report, floorplan
check and picture on ``build/mimodet_lane/out/placed.odb``. This is the lane whose views the top
of run record "Top placement 02" reads.

Why 8 multipliers
-----------------

The plan counts cells at the first synthesis with 10 multipliers and then sets
``LANE_MULTIPLIERS`` within 8 to 12 nearest the lane's 26,000 cells:

=============  ==============  ============  ==========
multipliers    synthesised     flops         interval
=============  ==============  ============  ==========
10             96,004          10,513        56
8              83,648          9,131         72
=============  ==============  ============  ==========

Both counts come from the flow's synthesis of the same RTL (``make lane-synth``, the 10-multiplier
count from a copy with only the package line changed). Neither comes near 26,000, and 8 is the
nearest. At 8 the lane interval is 72 cycles, and four lanes give 47.8 M RE/s against the 44.7
needed. The count is also over the sign-off bound of 1.5 x 52,000 = 78,000, which stands in
``signoff/pending``. The multiply-accumulate units hold most of the cells: 64-bit accumulators,
dynamic shifters and operand multiplexers of up to 32 sources.

Figures
-------

From the place report (placement parasitics, SS, 5% derates, 35 ps setup uncertainty, ideal
clocks)::

  cells 81260 (taps and macros aside), area 10706.2 um2, flops 9131
  vt mix: LVT 16693, RVT 51054, SLVT 13513 (16.6% SLVT, limit 35%)
  slow: setup WNS 0.5 ps, TNS 0.0 ps; hold WNS 9.4 ps
  fast: setup WNS 279.7 ps, TNS 0.0 ps; hold WNS -12.3 ps

From the floorplan check::

  utilisation 52.6% (cells 10803 um2, macros 2809 um2, core 25886 um2), target 53.0%
  reserved 849 of 2547 M6 tracks
  chain 0 clk_core 570 flops ... chain 15 clk_core 571 flops
  FLOORPLAN CHECK PASS

The die is 163.296 x 163.008 um (from the abstract).

================================  ===================  ===================
item                              run 02 (10 mult.)    run 03 (8 mult.)
================================  ===================  ===================
synthesised cells                 96,004               83,648
flops                             10,513               9,131
setup WNS at SS                   +1.8 ps              +0.5 ps
setup TNS at SS                   0                    0
SLVT share                        17.5%                16.6%
placed utilisation                50.7%                52.6%
longest scan chain                658 (over 600)       571
die                               175.82 x 175.87 um   163.30 x 163.01 um
================================  ===================  ===================

Worst path
----------

The worst path runs from ``gen_mac[3].u_mac/gen_sum_stage.shift_s5[1]`` through a buffer of
fan-out 74, 17 gates of the unit's final shift and saturation, and three buffers of the engine's
result distribution into an LLR register: 1103.3 ps against 1103.8 ps required. The fan-out of the
shift select and the result distribution across the engine are where the next margin lies.

Time
----

==========================  =======
stage                       seconds
==========================  =======
synthesis                   234
floorplan to grid           150
global placement, stitch    634
detailed placement, repair  249
==========================  =======

Not run here: the clock tree, routing and anything after; the fast-corner hold figure is before
the clock tree and means nothing yet.
