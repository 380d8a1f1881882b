Lane floorplan
--------------

The lane is a rectangle with all of its pins on the south edge, which faces the spine. The four
queue memories stand in one row along the north edge, the multiplier pool sits under them and the
datapath drains towards the LLR pins in the south-east. The floorplan scripts find every object by
query, so they follow the RTL as it changes.

Outline
~~~~~~~

The outline is sized from the synthesised netlist to 53% utilisation, counted as standard-cell
plus macro area over core area after placement:

* cell area A_cell is the synthesised standard-cell area,
* A_scan is the area that the scan swap adds, counted exactly from the flops and their twins
  (SDFHx1 is 0.3645 um2 against 0.2916 um2 for DFFHQNx1),
* A_macro is 4 x 16.72 um x 42.0 um = 2809 um2,
* core area = ((A_cell + A_scan) x g + A_macro) / 0.53, with g the growth of the cell area from
  the scan netlist to the placed lane (``LANE_AREA_GROWTH``),
* core width = sqrt(core area), and never less than the macro row (4 x 16.72 um plus two
  channels of 12 um, 90.9 um),
* the die adds 1.08 um (four rows) on every side. Its height is rounded up to a multiple of
  0.192 um, so that the top, which places the lane on a multiple of 0.192 um, sees the lane's M6
  tracks on its own grid. Its width is rounded up to 0.432 um, a multiple of the site (0.054 um)
  and of the M5 pitch (0.048 um).

The growth g is 0.99, from the full-size placement of run record "Lane placement 02", where the
placed cells and taps came to 1.3% under the scan netlist's cell area. It is fixed with the outline
at RTL freeze, which gives a die of 153.360 x 153.216 um. The floorplan
checks hold the die to that outline (``LANE_FROZEN_DIE``) and the placed utilisation to 53% within
two points. The routed lane holds more cells than the placed one, since the clock tree and its hold
buffers come after placement, and its utilisation is reported but not held to the target.

The flow takes the frozen die (``LANE_FROZEN_DIE``, passed to the floorplan script), and the script
only prints the sized one, so a netlist changed after the freeze keeps the outline.

The exponents and 19-bit words of the inversion's pass loop make the netlist 1,147.5 um2 larger with
the platform's cell list, about 5 points of the frozen outline, and put it over sign-off's size
limit. The lane therefore maps to the kit's fractional cells (xp33 to xp67) less the two-input NAND,
NOR, XOR and XNOR (``LANE_DONT_USE``), and ABC maps without its own buffering and upsizing, which the
placer's repair does on placed wires (``flow/scripts/synth_parallel_abc.tcl``). With the pass-loop
exponents the netlist places at 53.3% in the full flow and at 51.8% in CI's lane (run record
``pass-loop-precision-03``), and with every fractional cell at 50.9% and 49.3%, under the check's
two points, so the two-input cells stay out. With the cross exponents CI's lane places at 53.6%
(``make ci`` at 05fe674). The top keeps the platform's list.

Memories and channels
~~~~~~~~~~~~~~~~~~~~~

The ``fakeram_256x64`` has all of its signal pins on its west edge (M4). The four queue memories
form two facing pairs: in each pair the west memory is mirrored (MY) and the east one is not (R0),
so both pin edges face a 12 um channel in which the queue's write and read registers are placed.
The pairs stand flush with the west and east core edges, and their top edges lie within one row of
the core's north edge. Rows stop 2 um short of every memory, which is the keep-out.

The 256-bit reads leave the channels southwards on M3 and M5. The memories' obstructions cover M1 to
M4, so only M5 and the lane's share of M6 cross them.

Pins
~~~~

All signal pins are on the south edge, on M5:

==================  ===================  ==============================================
region              from west            ports
==================  ===================  ==============================================
RE feed             0 to 42% of width    ``re_valid``, ``re_ready``, ``re_last``, ``re_data``
clock, reset, test  42% to 58%           ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
LLR return          58% to the east end  ``llr_valid``, ``llr_ready``, ``llr_last``, ``llr_tag``, ``llr_data``
==================  ===================  ==============================================

Routing layers and the M6 reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals use M2 to M6 (M1 for pin access). The top keeps every third M6 track over each lane for
the buses that cross it. M6 is horizontal with a pitch of 0.064 um and its first track at
0.016 um, so in lane coordinates the reserved tracks are those at y = 0.016 + 0.192 k um. Each is
blocked for the whole width of the lane. The blockages are added after the power grid, because
pdngen cannot repair its channels under them.

Power grid
~~~~~~~~~~

The grid is the kit's up to M5: M1 and M2 rails on every row, and M5 strap pairs (0.12 um wide,
5.4 um pitch) that also reach the memories' M4 supply rails. It ends in M6 strap pairs, one VDD and
one VSS strap on the two free tracks of one group of three, once every ten groups (1.92 um). The
straps are one track wide (0.032 um), so 90% of the free M6 tracks stay with the lane's
signals. Each strap joins every M5 strap of its net that it crosses, through one V5 cut. pdngen
builds no via onto an M6 strap this narrow, so the flow draws these straps and their vias itself
after pdngen. The M6 straps are the lane's supply pins, where the top's M7 straps land.

Scan
~~~~

After the floorplan every flop is replaced in place by its muxed-D twin (DFFHQNx1 to SDFHx1 and so
on), with SE on ``scan_en``. ASAP7's scan flops have only QN, so a chain inverts at every stage.
After global placement the flops of each clock domain are cut into strips from west to east, one
chain a strip, and each chain runs north through the west half of its strip and back south through
the east half. It therefore starts and ends near the south edge, on ``scan_in[i]`` and
``scan_out[i]`` through a buffer at each port. The lane has one domain, ``clk_core``, in 16 chains,
so a lane of up to 9,600 flops keeps every chain within 600 flops. The flow stops right after the
swap when a domain holds more flops than its chains can take. There are no lockup latches, and no
flop is left out of the chains.

Lane port budgets
-----------------

Every port delay counts from the mean clock arrival at the lane's registers, which the top matches
by balancing its own tree to the lane's insertion delay. The top launches the lane's inputs from
registers that stand beside the lane's pins and captures its outputs in the spine. The lane
registers its inputs and drives its outputs from registers.

The figures below are SS delays with the 5% derate, as read on placed runs of the lane flow:
clock to QN of SDFHx1 60 to 85 ps with its load, setup 23 to 47 ps, and 45 to 60 ps for a BUFx2
port buffer.

==============  ===========  ==========  ====================================================
direction       outside      inside      what each side holds
==============  ===========  ==========  ====================================================
input, max      465 ps       663 ps      outside: the top's clock to Q, its port buffer and the
                (40% of T)               channel wire, about 110 ps, plus the skew between the
                                         top's and the lane's registers. Inside: the input
                                         buffer, the route to the first register and its setup.
output, max     697 ps       430 ps      inside: clock to QN and the output buffer, about
                (60% of T)               125 ps (the slowest output, ``re_ready``, arrived at
                                         272 ps in run record "Lane placement 02"). Outside: the
                                         route from the lane's south edge to the collector, up
                                         to 200 um for an outer lane, and the setup of the
                                         spine register.
input, min      0 ps                     the lane holds its input registers against an input
                                         that changes at the mean clock arrival.
output, min     0 ps                     the lane's outputs change no earlier than the mean
                                         clock arrival; the top meets the hold of its spine
                                         registers beyond that.
==============  ===========  ==========  ====================================================

T is the core period of 1162.57 ps, and the inside column leaves out the 35 ps setup
uncertainty.

On the hold side the lane repairs to a margin of 15 ps. On the signed-off lane of run record "Lane
route 03", at FF, its earliest output (``scan_out[7]``) changes 27.4 ps after the mean clock arrival
and its earliest LLR output (``llr_data[30]``) 39.8 ps after it, and its input registers hold with
11.1 ps to spare against an input that changes at the mean arrival (``llr_valid``'s return
register); at SS the same figures are 66.0, 86.4 and 30.1 ps. The top holds its receiving and
launching registers (``u_lane_return*`` and ``u_lane_feed*``) to the lane's view, whose arcs it
derates by 0.77 for hold (see "Top flow"), and its own hold repair keeps 15 ps over the hold time
and the 8 ps hold uncertainty. The outputs get the larger share because the route to the spine is the longer one.
In scan shift every port gets 3.0 ns outside of the 10 ns period. Inputs are driven by
``BUFx4_ASAP7_75t_L``, and each output sees 8 fF, the wire from the south edge to the spine. The
reset ``rst_core_n`` comes from the top's synchroniser on a core edge and is timed like data.

Lane constraints and modes
--------------------------

``constraints/mimodet_lane.sdc`` serves both sign-off modes, which sign-off names in
``SIGNOFF_MODE``:

========  ==============  =============================================================
mode      clk_core        test controls
========  ==============  =============================================================
func      1162.57 ps      ``scan_en`` and ``test_mode`` held at 0
shift     10 ns           ``scan_en`` and ``test_mode`` held at 1
(flow)    1162.57 ps      both left free, so that shift paths get hold repair as well
========  ==============  =============================================================

Timing uses 5% derates early and late on cells and nets, and 10% on the memory, which has a typical
view only. The setup uncertainty is 35 ps and the hold uncertainty 8 ps.

Lane clock tree
---------------

``clk_core`` gets one tree, built by the flow's tree builder with ``BUFx12_ASAP7_75t_L`` at every
level, so the whole tree is LVT. The kit estimates clock wires at 51 ohm/um, while the tree is routed
on M4 to M6, so the clock wires are timed as M5 (19 ohm/um) while the tree is built and repaired.
The builder puts the lane's clock gates on a tree of their own and balances it against the register
tree only coarsely, so registers behind a gate are clocked earlier than free-running ones.

The four queue memories are clocked from the register tree. The builder would otherwise put them on
the tree of the clock gates, away from the registers that feed them and read them. Their
clock pins are taken off ``clk_core`` before the tree is built (``flow/scripts/clock_tree_prepare.tcl``)
and each is then connected to the leaf net whose buffer stands nearest to its pin
(``flow/scripts/clock_tree_repair.tcl``). The memory's typical-only view has a hold time of 50 ps,
which holds at every corner.

The builder places each leaf buffer by its cluster of sinks, and a cluster can span two groups of
registers that stand apart, with every leaf buffer beside one of them. The queue's even-beat
registers form such a cluster, beside their clock gate and, 24 um away, beside memory bank 1's
write-data pins, and without a rule for it two registers of the far group read 66.3 ps of clock
slew at TT in sign-off against the limit of 60 ps (run ``release-2.0-attempt-1``). The same hook
therefore gives a buffer of the tree's own kind to each group of sinks that stand more than 20 um
(x plus y, pin to pin) from their driver (``CLOCK_LEAF_REACH`` in ``flow/lane/route.mk``), placed
among them and legalised with the repairs. Sinks that are buffers of the tree are left alone.
Without the rule, registers 20 to 26 um from their leaf buffer read 30 to 46 ps in that run, and the
worst register nearer than 20 um, on the leaf that also clocks memory banks 0 and 1, read 52.4 ps.
In run ``release-2.0-attempt-2`` the rule made 14 buffers, six on the even-beat leaves, one for the
even-beat gate itself (52 um from its driver), one for memory banks 2 and 3 on the register leaf
nearest to them (30 and 42 um), and six for single registers at 20 to 24 um. The worst register
clock slew at TT was then 52.0 ps.

Once the tree is built, ``::clock_tree_built`` is set and the lane SDC is read again, so the port
budgets count from the registers' mean clock arrival (``at_mean_arrival``). Setup and then hold are
repaired at both corners on placement parasitics, with a hold margin of 15 ps, and the cells are
legalised. The flow's own repair after the tree is switched off, because it would run on the
constraints from before the tree.

The flow mode leaves ``scan_en`` free, so hold is repaired on the shift paths too. These take most
of the hold buffers, because a chain stitched by location steps between registers of the gated and
the free tree, whose clock arrivals differ by tens of picoseconds. Run record "Lane route 01" gives
the counts.

Lane routing
------------

Signals are routed on M2 to M6 and the clock on M4 to M6. The M6 reservation stays in the database
as obstructions through global and detailed routing, which keeps every lane wire off the reserved
tracks. The global router keeps back part of each layer's capacity:

=====  ==========  ==============================================================
layer  kept back   reason
=====  ==========  ==============================================================
M2     60%         pin access layer, the fullest in a trial at 45%
M3     45%         second fullest
M4     30%
M5     20%         the memories' obstructions leave only M5 and M6 over them
M6     15%         a third of the tracks is already reserved for the top
=====  ==========  ==============================================================

A trial global route of the placed lane with 45%, 30%, 25%, 20% and 15% had no overflow and filled
M2 to 48% and M3 to 38% of what was left. The settings above move a fifth of that demand to M4 and
M5, still without overflow, for 3% more wire.

After global routing the flow repairs slew and capacitance and then setup and hold on global-route
parasitics, again with a hold margin of 15 ps. ASAP7 has no antenna rules, so antenna repair finds
nothing to do. Detailed routing is followed by filler and decap cells in every gap of the rows.

The final report extracts the routed lane with the kit's extraction rules and reads the SPEF for
the slow and the fast corner separately (``flow/scripts/final_timing.tcl``), because the flow reads
it for one corner only. It writes slack, the mean clock arrival at each corner, the cell count and
the utilisation to ``build/mimodet_lane/out/final_report.txt``.

The detailed route holds up to 27 GB (26.7 GB resident in run ``release-2.0-attempt-2``), so
nothing else heavy may run beside ``make signoff``.

The repairs up to global route time the wires from global route, and the extracted wires can read
worse. On the routed lane of run ``release-2.0-attempt-2`` one scan-shift endpoint
(``u_engine/gen_kind[0].gen_register[20].gen_written.gen_word.value_q[0]``, SI) missed hold at FF by
1.9 ps once extracted, in the final report and in sign-off alike. The ECO stage (``make lane-eco``)
therefore repairs slew, setup and hold on the extracted wires of a copy of the routed lane with
``flow/scripts/routed_eco.tcl``, as the top does, and then routes again the nets on new, resized
or moved cells and the nets whose wires meet a pin away from its access point. A wire of the first
route can end at a router worker's edge on a pin's M2 bar whose access points lie in the next
worker, and the router then stops with DRT-1231 (no access point) on a pin that the ECO has not
touched (run record ``eco-route-01``). The registers below a clock net that the ECO times on
estimates or routes again take 10 ps more hold uncertainty in its repair
(``ECO_CLOCK_HOLD_MARGIN``). Its hold margin is 6 ps, the most by which hold inside a hardened
block read worse in flat timing than in the block alone on this kit in the sign-off tool's notes
(``signoff help closing``: 4 to 6 ps). Its setup margin is 10 ps, for the wires routed again,
which can cost several ps of setup. In ``release-2.0-attempt-4`` a full reroute took the worst
setup at SS from +4.4 ps on the extracted wires before the ECO to -2.2 ps in the final report,
where the ECO, at a margin of 0, had repaired no setup. The hold repair keeps the same setup
margin.

The lane's ECO balances its port registers' clocks with the top's procedures
(``flow/scripts/eco_clocks.tcl``). A register clocked through one of the clock tree stage's buffers
for far sinks can arrive later than sign-off's bound of 58.1 ps (5% of the period) after the
registers' mean. In run ``release-2.0-attempt-5``, whose lane had no such step,
``u_engine/gen_kind[1].gen_register[1].gen_written.position[0]``, a register reached from
``rst_core_n``, arrived 63.7 ps after the mean at SS. The ECO acts on a port register more than 40
ps from the mean at SS. That leaves half a delay cell (about 10 ps) and 8 ps for the new wires,
which are timed on placement estimates until the final extraction. An early register gets BUFx2
cells ahead of its clock pin, as at the top. A late one climbs the tree through its buffers to the
first net that reaches it no later than the mean, and takes its delay cells from there, so that its
pin is still driven by a cell beside it. A buffer left without a load is removed. The climb stops at
a clock gate, whose registers must stay behind it, and a register that it can't bring within the
bound is reported in the ECO's log as late and left where it was. The early registers get their
cells before any late one climbs: the climb estimates the parasitics of the nets that it touches,
and OpenROAD's estimator knows the block only once an ``insert_buffer`` has run in the session (run
``release-2.0-attempt-7``, where a climb ahead of any cell stopped the session with signal 11). With
no cell placed before them, late registers are reported and left. The ECO also gives every register
clock pin over sign-off's clock slew limit of 60 ps at SS a BUFx2 of its own, as at the top. On the
routed lane of ``release-2.0-attempt-5`` this touches four of the queue's slot registers (65 to 73
ps at SS, up to 50.9 ps at TT in sign-off). Each cell delays its register by about 30 ps at SS, so
``u_queue/read_slot[3]``, a port register of ``rst_core_n``, then reads 41.7 ps late and climbs the
tree as well.

Lane views
----------

The top reads the lane through an abstract and three timing views, all written from the routed
lane (``make lane-views``, ``flow/scripts/block_views.tcl``):

==============================  ==================================================================
file                            content
==============================  ==================================================================
``mimodet_lane.lef``            pins on the south edge, M1 to M5 blocked whole, M6 blocked in bands
                                over the lane's own two tracks of every three
``mimodet_lane_ss.lib``         timing model at SS with the extracted parasitics
``mimodet_lane_tt.lib``         the same at TT
``mimodet_lane_ff.lib``         the same at FF
==============================  ==================================================================

Each corner is written in an openroad session of its own, since a session with several corners
loaded gives the fast view the slow corner's clock-to-output. The make rule then requires the
clock-to-output to fall from SS to TT to FF. The views are written without driving cells on the
ports, because the timing model would count the driving cell into every arc while the top drives
the ports with its own cells. The clock is propagated, so every arc includes the lane's insertion
delay, which the top's tree must match.

Lane flow
---------

The lane runs OpenROAD-flow-scripts with the hooks in ``flow/lane`` and ``flow/scripts``. Up to
placement the flow reads ``flow/lane/config.mk``. From the clock tree on it reads
``flow/lane/route.mk``, which includes it and adds the later stages' settings, so a change there
leaves placement alone. Each stage is redone only when the content of its inputs or its settings
changes. ``DETAILED_ROUTE_END_ITERATION=N`` given to ``make lane-route`` caps the detailed router's
iterations for a quick look at a route, and counts in that stage's key only.

==============================  ================================================================================
target                          result
==============================  ================================================================================
``lane-place``                  synthesis, floorplan, global placement, scan chains and detailed placement
``lane-cts``                    clock tree, memory clock pins on the register tree, setup and hold repair
``lane-global-route``           global route, repair on its parasitics, congestion reports
``lane-route``                  detailed route, fillers
``lane-eco``                    slew, setup and hold repair on the extracted routed lane, changed nets routed again
``lane-final``                  extraction, final report and GDS: ``out/final.odb``, ``final.gds``, ``final.v``,
                                ``final.spef``
``lane-views``                  ``out/mimodet_lane.lef`` and the SS, TT and FF Liberty
``lane-views-check-selftest``   the corner check of the views, seen to fail on a fast view as slow as SS
``lane-routed-picture``         ``out/routed.png``
==============================  ================================================================================
