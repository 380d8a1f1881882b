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

The growth g is set from the placed area and fixed with the outline at RTL freeze. It is now
0.99, from the second full-size placement of the lane (run record "Lane placement 02"), where the
placed cells and taps came to 1.3% under the scan netlist's cell area. The floorplan check holds
the placed utilisation to 53% within two points.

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
either, min     0 ps                     hold of the receiving register is met by the driving
                                         side's clock to Q; the lane repairs hold to its
                                         registers with a margin of 15 ps.
==============  ===========  ==========  ====================================================

T is the core period of 1162.57 ps, and the inside column leaves out the 35 ps setup
uncertainty. The outputs get the larger share because the route to the spine is the longer one.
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
