Top route 04: the top to GDS on the routed lane's views
=======================================================

Run
---

``make top-final`` from the repository root in the same build as "Lane route 03", at 8 threads, on
the flow of commit 65b1e93 (chains kept by clock gate) and the views that ``lane-views`` wrote from
the routed lane. The first pass ran the final report straight after detailed route. The ECO stage
(``top-eco``, then ``top-final`` from its database) was added while that final report ran, once it
was clear that the routed top missed slew and hold on its extracted wires.

Figures up to detailed route
----------------------------

The hold repair after the tree inserted 3,754 buffers (3,545 in the scratch run of "Top route 03"),
and the repair at global route 496 more. Global route had no overflow, with 6.87% of the routing
resources used and 433,315 um of wire, and ended at +2.4 ps of setup at SS and +15.0 ps of hold at FF
on its own parasitics. Detailed route ended with no violation::

  iteration 0   11,271   26 min
  iteration 1    1,445   29 min
  iteration 2      897   13 min
  iteration 3       18    7 min
  last               0   78 min in all, peak 15.8 GB

Final report without the ECO
----------------------------

On the extracted wires, each corner with its own SPEF::

  cells 32036 (taps, fill and macros aside), area 4536.9 um2, flops 5330
  vt mix: LVT 9446, RVT 19855, SLVT 2735 (8.5% SLVT)
  slow: setup WNS 3.4 ps, TNS 0.0 ps; hold WNS -24.4 ps, TNS -24.4 ps
  fast: setup WNS 246.4 ps, TNS 0.0 ps; hold WNS -16.6 ps, TNS -63.6 ps

and 183 pins over the limits, nearly all slew at the inputs of the repeaters that global route's
repair had put on long nets::

  wire6427/A                            320.00  525.79 -205.79 (VIOLATED)
  input31/A                             320.00  515.34 -195.34 (VIOLATED)
  wire6763/A                            320.00  508.02 -188.02 (VIOLATED)

The worst hold path at FF runs from ``u_assembler/slot_beat[11]`` to ``u_dealer.feed_data[11]``
(-16.6 ps). The repairs before detailed route time those nets from the global route, which read them
far faster than the extracted wires do.

ECO
---

The ECO stage extracts the routed top in a session of its own, then repairs on those wires::

  eco: before slow setup WNS 3.4 ps, TNS 0.0 ps; hold WNS -24.0 ps, TNS -24.0 ps
  eco: before fast setup WNS 251.3 ps, TNS 0.0 ps; hold WNS -20.2 ps, TNS -71.9 ps
  eco: before slew violations 173, capacitance violations 0
  [INFO RSZ-0034] Found 155 slew violations.
  [INFO RSZ-0038] Inserted 133 buffers in 137 nets.
  [INFO RSZ-0094] Found 21 endpoints with setup violations.
  [INFO RSZ-0032] Inserted 20 hold buffers.
  eco: 348 nets routed again

Its detailed route was killed by the kernel at 17 GB, out of memory, in the second pass (2,661
violations at 60%), while the top's sign-off run and the flat timing check shared the machine. A
second ECO run, started at once, ended its first pass with 5,072 violations after 21 minutes and was
stopped in its second pass to leave the machine to the sign-off run, so there is no database, final
report or sign-off of the top after the ECO. Beside other heavy runs, the ECO's router needs about
18 GB and a machine of its own; its full pass over the top is about as long as the first pass of the
top's own detailed route. The checks below judge the routed top
before the ECO, whose final files (``make top-final`` before the ECO stage existed) were still in
``build/mimodet/out``.

Sign-off
--------

``make signoff-levels SIGNOFF_LEVELS=mimodet SIGNOFF_FLAGS=--record NUM_CORES=8`` on the final top
before the ECO, 85 minutes, with the pending rows written before the run::

  SIGNOFF FAIL mimodet (not signed off): 9 passed; failed: gatesim, size, equiv, rtl, crossings,
  placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, levels, record;
  open: structure, ir, slack, clocks, electrical

Every check in the "failed" list passed all of its own items and failed only because its pending
row no longer covered a miss (DRC with only stock-block markers, LVS, equivalence, gate simulation,
crossings and the levels check among them); those rows are gone. Five checks miss:

  fail constant_output: 4 constant outputs not listed under [[allow]]: m_axis_llr_tdata[60] ... [63]
  fail slew/func/SS: 173 pins over; worst wire6427/A 0.5258 ns (at most 0.32)
  fail hold/func/SS: -0.014142 ns (at least 0), scan_in[65] to u_lane_feed1.entry[0][307]$_DFFE_PP_/SI
  fail port_skew/func/SS/clk_core: 0.062903 ns (at most 0.058129), 5 of 144 port registers over
  fail drop/VDD: 4.4847 % (at most 2), 31.4 mV at u_lane0 (83.592, 155.792)

The own check ``ir_drop_split`` then fails too, since the top's 4.55% and the lane's 0.46% add to
5.01% against 3%.

Own checks on the final top
---------------------------

Run through ``make signoff-own`` on the top's sign-off output, before the ECO::

  top_final_floorplan: PASS, TOP FLOORPLAN CHECK: PASS
  final_slvt_share: PASS, slvt_share: PASS 16.94% SLVT of 332980 standard cells (limit 35%)
  final_no_256x128: PASS
  top_scan_shift: PASS, scan_shift: PASS 76 chains, longest 516 flops
  bench_figures: PASS, figures: PASS
  flat_timing: func SS setup WNS 3.4 ps TNS 0.0 ps, hold WNS -15.3 ps TNS -15.3 ps
  flat_timing: func FF setup WNS 240.5 ps TNS 0.0 ps, hold WNS -16.0 ps TNS -459.1 ps
  flat_timing: shift SS setup WNS 598.2 ps TNS 0.0 ps, hold WNS -15.3 ps TNS -15.3 ps

Flat timing finds the hold misses at FF between each lane's LLR output register and the top's
return buffer::

  250.8  250.8   clock network delay (propagated)
  ...    u_lane1/u_llr_return/llr_data[47]$_DFF_P_/CLK
  348.9          data arrival time
  354.5  354.5   clock network delay (propagated)
  ...    u_lane_return1.entry[0][132]$_DFFE_PP_/CLK
  -16.0   slack (VIOLATED)

The top's registers there are clocked 104 ps after the lane's. The top's own repair saw these paths
through the lane's timing view and met hold by 15 ps, so the view and the flat netlist disagree by
about 30 ps on the lane's output. Each session also fails on 3,128 drivers without parasitics and on
a warning that clk_core and clk_ingress have no common period; neither was traced.

Time
----

==========================  =======
stage                       seconds
==========================  =======
floorplan to grid           150
placement, stitch, repair   1,364
clock tree and repair       365
global route and repair     729
detailed route and fill     4,997
final report and GDS        701
==========================  =======
