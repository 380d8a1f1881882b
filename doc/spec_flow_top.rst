Top floorplan
-------------

The top is one row of four lanes with bands of its own logic above and below it. RE data enter on
the north edge, cross the FIFO and run south over the lane row to the spine, where the dealer feeds
the lanes from below. The LLRs come back down into the collector and the regroup memories and leave
through the readout on the south edge. From south to north the die holds:

==================  ==============  =====================================================================
band                height (um)     contents
==================  ==============  =====================================================================
south band          8.64            LLR egress pins, egress and readout registers
regroup band        51.84           six ``fakeram_256x64`` in facing pairs, collector and write path
lane feed band      17.28           lane feed and return registers (``u_lane_feed*``, ``u_lane_return*``)
lane row            lane height     four ``mimodet_lane`` west to east, plain channels between
north band          17.28           RE pins, ingress registers, FIFO storage and its read multiplexer
==================  ==============  =====================================================================

Heights are multiples of 8.64 um, which is both 32 rows of 0.27 um and 45 groups of three M6
tracks (0.192 um), so every band edge lies on the row grid and on the M6 track groups. Widths and x
positions snap to 0.432 um, a multiple of the site (0.054 um) and of the M5 pitch (0.048 um).

The outline follows from the lane's abstract. With lane width W and height H (um):

* die width = 2 x 6.912 + 4 W + 3 x 6.912, rounded up to 0.432,
* die height = 8.64 + 51.84 + 17.28 + H + 17.28, rounded up to 8.64, the rounding going to the
  lane feed band,
* core = die less 1.08 um (four rows) on every side, so that the outer rails keep their vias.

The floorplan script (``flow/top/outline.tcl``) reads W and H from the lane master in the database,
so a new lane abstract moves the die with it. The lane's die of 153.360 x 153.216 um gives a die of
648.000 x 250.560 um.

Lanes
~~~~~

The lanes stand in one row directly under the north band, in the order of their instance names, so
that the round robin runs west to east. Each lane is placed upright (R0) with its pins on its south
edge, facing the spine. Its y position is a multiple of 0.192 um: the lane's M6 track grid then
coincides with the top's, and its reserved tracks (every third, from the lane's origin) are the
top's tracks 0, 3, 6 and so on. The lane's x position is a multiple of 0.432 um.

The channels between the lanes, and the strips between the outer lanes and the die edge, are plain:
a placement blockage over the lane row keeps every top cell out of them. They are 6.912 um wide,
below the 12 um that the floorplan allows, because nothing of the top runs through them below M7.
The FIFO's core-side output and the scan and reset wires cross the lane row on M7, which the lanes
do not use. Rows beside a lane end 2 um short of it (the row halo), so the 2.9 um left in a channel
holds no row worth placing in.

Regroup memories
~~~~~~~~~~~~~~~~

The six memories are 16.72 x 42 um and have all their pins on one edge. Both halves of one bank
(``u_ram_h0_mN`` and ``u_ram_h1_mN``) share the bank's write data and feed the same read
multiplexer, so they form a facing pair: the western one mirrored (MY, pins east), the eastern one
upright (R0, pins west), with a 12.96 um logic channel between their pin edges. The three pairs
stand back to back 3.456 um apart, which is less than the two row halos and so holds no row. The
row is 6 x 16.72 + 3 x 12.96 + 2 x 3.456 = 146.1 um wide and centred on the die, under the middle
lanes and right above the egress pins.

The script finds a pair by the net on ``wd_in[0]``, which both halves share. Where the netlist has
no such pairs (a register per half), it pairs the memories whose names sort i and i + 3, which gives
the same pairs for the names in ``top_regroup``.

A channel holds the memories' pin logic and their hold buffers. At 75 inputs a memory and about
five hold buffers an input at the fast corner, a channel takes about 2 x 375 buffers of 0.073 um2,
55 um2 of its 544 um2, which leaves the rest for the write data registers and the read multiplexer.

Band sizes
~~~~~~~~~~

The bands are sized from the synthesised netlist of run ``top-place-01`` (3,392 um2 of standard
cells and 5,337 flops before the scan swap, which makes each flop 25% larger):

* North band: the FIFO storage (8 x 130 flops), the ingress registers and the write pointer come
  to about 1,200 flops, 440 um2 as scan flops, and the FIFO read multiplexer adds about 270 um2.
  At 8.64 um the rows would leave 6.5 um beside the lanes' row halo, and the placer refuses the
  fence at 125% (run ``top-place-01``). At 17.28 um the fence offers about 7,700 um2 of rows for
  about 1,250 um2 of cells with their repair buffers.
* Lane feed band: each lane has a three-entry feed buffer of 129 bits and a two-entry return
  buffer of 85 bits at its pins, 557 flops a lane and about 1,000 um2 for all four with their
  multiplexers. They sit under the lanes' pins, and the dealer and collector fill in between.
* Regroup band: the memories are 42 um tall, and the rows keep a 2 um halo around them. The band
  is 51.84 um tall, so that the collector and the write path have rows above and below the pairs.
* South band: the readout and the egress register, about 360 um2, next to the egress pins.

Placement
~~~~~~~~~

A fence over the whole north band holds every clk_ingress register, all of the FIFO read side
(``u_fifo_read``) and the ``s_axis_re_tready`` register. Only the registered FIFO output,
the Gray pointers and the reset crossings then cross the lane row. A fence only 198.72 um wide,
centred under the RE pins, would keep the FIFO's read select shorter, but the global placer counts
the fixed cells of the whole core against a fence's own area and diverges on it (GPL-0305), so the
fence spans the band.

The resizer buffers a long wire near its middle, which for a wire across the lane row lies over a
lane. Before legalisation every such cell moves straight to the nearer edge of the lane row, and
every loose cell left in the north band joins the fence, since the detailed placer keeps cells
outside a fence out of it. The channel blockages are soft, so repeaters may also land there.

Pins
~~~~

=====================================================  ======  ===================
pins                                                   edge    span
=====================================================  ======  ===================
``s_axis_re_*``, ``clk_ingress``, ``rst_ingress_n``    north   centre +- 60 um
``scan_in``/``scan_out`` 72 to 75 (clk_ingress)        north   centre +- 60 um
``m_axis_llr_*``, ``clk_core``, ``rst_core_n``         south   centre +- 40 um
``scan_en``, ``test_mode``, chains 64 to 71            south   centre +- 40 um
``scan_in``/``scan_out`` [16l +: 16] of lane l         south   outer half of lane l
=====================================================  ======  ===================

Pins are placed on M5 on both edges by the flow's pin placer inside these spans.

Routing layers
~~~~~~~~~~~~~~

Top signals use M2 to M7. Over a lane only M7 and the free third of the M6 tracks are open to them:
the lane's abstract blocks M1 to M5 whole and M6 in bands over the lane's own two tracks of every
three. M8 and M9 carry the supply mesh only.

Top clocking
------------

``clk_core`` enters in the middle of the south edge, next to the readout, and drives the top's
core registers, the six memories and the four lanes' ``clk_core`` pins. ``clk_ingress`` enters in
the middle of the north edge and drives only the north band. The two clocks meet only in the FIFO
(Gray pointers through two-flop synchronisers and the words that the synchronised pointer
qualifies) and in the reset synchronisers. Each such path is bounded to 1.16 ns from the launching
register without clock latency, and hold is not checked on it.

Trees
~~~~~

Each clock gets a tree of its own from the tree builder, in LVT buffers (BUFx4, BUFx8 and BUFx12)
with the clock wires estimated as M5 (19 ohm/um) rather than the platform's 51 ohm/um. The clock
gates (four in the assembler and one in the collector on ``clk_core``, eight FIFO entries on
``clk_ingress``) get branches of their own, which the builder balances against the register tree
with a few delay buffers.

The builder puts every macro on a separate macro tree and balances it against the registers by
delaying the whole register tree. Both kinds of macro therefore leave the clock net before the tree
is built (``flow/top/pre_cts.tcl``) and are hung on it afterwards (``flow/top/post_cts.tcl``):

* Each memory gets a buffer of the leaf buffers' size beside its clock pin, fed from the same net as
  the leaf buffer nearest to it, so that it is clocked with the registers around it.
* Each lane gets a BUFx12 beside its clock pin. A lane's registers are clocked the lane's insertion
  delay after its pin, which the lane's view states (``max_clock_tree_path``, the mean of rise and
  fall at SS). The buffer is fed from the tree net whose arrival brings the pin closest to the mean
  arrival of the top's registers less that delay. Where even the root is too late, the lane stays
  on the root and its registers trail the top's.
* A clock gate whose registers arrive more than 20 ps ahead of the mean gets a chain of BUFx2 ahead
  of its clock pin, because an early gated branch costs a hold buffer on nearly every path out of
  it.
* A register on a port path that arrives more than 25 ps ahead of the mean gets BUFx2 cells of its
  own ahead of its clock pin. Sign-off holds every port register within 5% of the period (58.1 ps)
  of the mean, and the scan chains' first and last flops count among them. The assembler's and the
  collector's lie near the root and can arrive early on the extracted wires while none is early on
  the clock-tree stage's estimates (eight at 45 to 63 ps early at SS on the routed top of run record
  "Top route 04"), so the ECO stage does the same again on the extracted wires
  (``flow/scripts/port_registers.tcl``, which the lane's ECO shares). A late port register can't be
  helped this way and is only reported. The fan-out of ``scan_en`` and ``test_mode`` is left out,
  since sign-off holds both constant in every mode, and so are clock gates.

On the routed top the delay cells' nets have no wires until the final extraction, so a chain sized
from its first cell alone, timed without those wires and without the extracted clock wire to the
pin that the cell takes over, can end far off. In run ``release-2.0-attempt-3`` that cell read
8.8 ps at ``u_collector/write_data[0]`` (``scan_out[69]``), and the six cells sized from it added
about 124 ps once routed, so the register ended 68.9 ps late at SS against the limit of 58.1 ps. In
the ECO each new cell is therefore legalised at once with every other cell locked, its nets are
estimated from placement, and the chain is timed from its first cell's input to the register's
clock pin. Cells are added one at a time until the chain lies within half a step
of the gap (``flow/scripts/eco_clocks.tcl``, which replaces the clock-tree stage's procedure in the
ECO's session only). The ECO stage then extracts its routed result once more, in a session of its
own, and reports each port register's distance from the mean arrival at SS and FF
(``flow/top/eco_port_report.tcl``, report in ``build/mimodet_eco/report``), for the registers that
the ECO balances less those of the two resets, whose paths carry no clock. The port skew itself is
judged by sign-off.

The tree builder can also hang a register on a branch net among the next level's buffers, whose
slew is far above a leaf's. On the routed top of run ``release-2.0-attempt-5`` the first stage of
the ingress-to-core reset synchroniser (``u_reset.u_ingress_to_core_sync.stage1``) hangs on
``clknet_5_20__leaf_clk_core_regs``, a BUFx8 that drives 22 BUFx8 leaf buffers (51 fF), 63.5 ps of
wire beyond its output, with no delay cell of the flow on the pin. It reads 199.6 ps of slew at SS
on the extracted wires and 186.9 ps at TT in sign-off, against 60 ps. Before the port registers
are balanced, the ECO therefore reads every register clock pin at SS, which reads above the TT
corner that sign-off judges, and gives a pin over 60 ps one BUFx2 of its own beside it. Each chain
of delay cells is read the same way once it is built, and a last cell that leaves the pin over the
limit is replaced by a BUFx4. The net that the new cell loads keeps its extracted wires, which end
at the register's old pin, so the cell's input is timed without its wire (57.4 ps early at stage1).
The balancing therefore adds back the register's arrival before the cell less the cell's input
arrival.

The builder reads the lanes' insertion delay from their Liberty views, splits ``clk_core`` into a
macro and a register tree and inserts delay buffers to balance them. With the views of a placed
lane, whose clock pin is an unbuffered 3 pF net, that meant 1,214 delay buffers and 14 ns of
register latency, and even with a built lane it delays every register of the top rather than the
four lane pins. The lanes are therefore balanced by hand as above.

After the tree the SDC is read again with ``::clock_tree_built`` set, which switches both clocks to
propagated and makes the port budgets count from the registers' mean arrival. Repair then fixes
slew and capacitance, setup and hold at both corners (hold to a margin of 15 ps), each step
followed by legalisation. Slew is repaired to half its limit from here to global route
(``SLEW_MARGIN`` = 50), because a net that crosses a lane can't take a repeater over it and
extraction reads such nets up to 64% slower than global route's estimate. Global route repairs
hold to a margin of 20 ps, since a routed top reads hold up to 40 ps worse than global route does,
and a margin of 35 ps puts 6,857 endpoints under repair, which would take over an hour (run record
"Top route 05"). The ECO stage then repairs on the extracted wires, with 15% slew margin.

The port budgets count from one register of each clock, the one nearest the mean arrival at every
corner that the session has loaded (``at_mean_arrival`` in sign-off's SDC helper). The flow writes
its constraints at each stage, so the register that the clock-tree stage chooses on placement
estimates stays the reference through global route, detailed route and the final report, and it
need not be the one that sign-off chooses on the extracted wires, a session a corner. On the routed
top of sign-off run ``signoff-01`` the flow's register (``u_readout/beat_data[34]``) received its
clock 8.6 ps earlier at SS than sign-off's (``u_lane_feed2.entry[0][294]``), so every input path
read 8.6 ps better in the flow than at sign-off, and sign-off read -7.3 ps on six egress registers
that the ECO had passed. The ECO therefore loads the routed top's constraints without their port
delays, reads the extracted parasitics and only then sources the SDC, so that the reference is
chosen on the same wires as at sign-off, and its constraints become the final stage's. On the same
top and SPEF a session with both corners chose a register within 0.2 ps of sign-off's at SS (-7.16
against -7.32 ps on that path). The ECO also repairs setup to a margin of 5 ps, for its new and
resized nets, which it times on estimates until the final extraction. Sign-off's helper refuses to
replace an input delay that has a reference pin, because OpenSTA does not survive it, and the
ECO's crash at 14 timing threads on ``signoff-01`` came in that same function
(``enqueueRefPinInputDelays``), so the ECO replaces no such delay and keeps one timing thread. On
the routed top of ``signoff-01`` this ECO finds +1.5 ps of setup at SS and -3.4 ps of hold at FF
before its repair, and leaves +5.4 and +15.1 ps (sign-off run ``signoff-02``, whose sign-off read
+5.5 ps of setup at SS).

The ECO's detailed route keeps the router's own schedule, whose first passes cover the whole die
although only the ECO's nets lack wires (47.8 of the ECO's 56.5 minutes on ``signoff-02``, for 164
nets). Stepping the router instead, one incremental pass and then only the repair passes, is no
faster, since its first repair pass covered 40% of the die after 17 minutes (run record "Top ECO
step 01").

The figures of run ``top-route-01`` after the clock-tree stage's repair (lane views from the lane's
clock-tree database, placement parasitics with clock wires as M5, the mean of the early and late
arrival of the rising edge):

=================================================  ===========  ===========
item                                               SS           FF
=================================================  ===========  ===========
``clk_core`` top registers, arrival (ps)           436 to 604   251 to 407
``clk_core`` top registers, mean arrival (ps)      492.6        316.3
``clk_ingress`` registers, arrival (ps)            210 to 221   121 to 127
lane insertion delay from the view (ps)            405.5        282.3
lane pin target when the lanes were tapped (ps)    79.2
lane clock pins, fed from the root (ps)            144 to 211   97 to 149
lane registers behind the top's mean (ps)          57 to 124    63 to 115
=================================================  ===========  ===========

The widest spread in the top's own registers is between the collector's gated branch (earliest)
and the FIFO read side in the north band, whose branch crosses the lane row (latest).

Top routing
-----------

Signal and clock wires use M2 to M7, and M8 and M9 carry the supply mesh only. The global router
keeps back a quarter of every layer's capacity (the platform's adjustment). Over a lane only M7 and
every third M6 track are open to the top, because the lane's abstract blocks M1 to M5 whole and M6
in bands over the lane's own two tracks of three. The wires that cross the lane row (the FIFO's
core-side output, the reset and scan wires and the north band's branch of the core clock) therefore
run on those tracks and on M7, or through the plain channels between the lanes.

Note that the trees are built and repaired with their wires timed as M5, while the router may put
clock wires on M2 and M3, which have about twice M5's resistance. A hook that set the clock layers
to M4 to M7 before global routing writes the same database as without it, so that setting is not
used, and the routed clocks must be judged on the extracted parasitics.

The global-route stage repairs slew and capacitance, then setup and hold at both corners, on the
parasitics of the global routes. The new cells of every repair step pass the same clean-up as in
placement before they are legalised (``flow/top/legalise.tcl``): a cell over a lane moves to the
nearer edge of the lane row, and a loose cell in the north band joins the fence. A change to the
flow is judged at this stage, whose log holds the overflow and whose reports hold the congestion map,
before detailed routing is spent on it.

The kit's technology LEF states no antenna rules and the kit has no diode cell (GRT-0246), and
neither the lane's abstract nor the memory's states antenna areas, so antenna repair after global
and detailed routing does nothing.

Detailed routing runs with the flow's settings and is followed by filler cells. The final stage
extracts the parasitics with the kit's rules, times both corners on them with each corner reading
the SPEF (``flow/scripts/final_timing.tcl``), and writes the netlist, the DEF and the GDS. The GDS
is merged by ``flow/scripts/gds_merge.py`` from the top's DEF, the kit's GDS files and the lane's own
GDS, which must exist, with each cell defined once: the first file that defines a cell gives its
layout, and a later file's cell of the same name must equal it and is skipped. Equal means the same
shapes on each layer, each as often, and the same instances; a box counts as the polygon of its
outline, since the DEF reader gives a via's rectangles as polygons where a GDS gives boxes. In run
``release-1.1`` the merge skipped 202 of the lane's 208 cells, its 194 kit cells and 8 vias that
the top's DEF defines as well, each found equal first. The flow's own merge reads every file into
one layout, which puts the lane's copies of the kit's cells and of the vias that both levels use on
top of the kit's and the top's, each shape twice, so the top does not use it. The memory stays an
empty cell, since the kit ships its abstract without a layout.
The lane's GDS keeps the flow's own merge, which reads each of its cells from one file only; the
hand-off finds each of its kit cells equal to the kit's.

The top's densest tiles lie in the strip just above the regroup memories (up to 73% of a 10 um
tile in cells in run ``top-route-01``, from 54% after placement, with about 200 hold buffers
each).

Top power grid
--------------

===========  ===========  ===========  ===========  ==============================================
layer        width (um)   pitch (um)   direction    role
===========  ===========  ===========  ===========  ==============================================
M1, M2       0.018        0.54         horizontal   rails of the top's rows
M5           0.12         5.4          vertical     top rows, and the memories' M4 rails
M6           0.288        5.4          horizontal   top rows only, never over a lane
M7           0.544        10.8         vertical     whole die, lands on the lanes' M6 strap pairs
M8           1.6          21.6         horizontal   mesh
M9           1.6          21.6         vertical     mesh, the top's supply pins
===========  ===========  ===========  ===========  ==============================================

A lane's supply pins are its M6 strap pairs, one VDD and one VSS track in every tenth group of three
M6 tracks (1.92 um). The top's M7 straps cross them every 10.8 um, and the lane grid joins them there
with V6 arrays. The top's own M5 and M6 straps stop at the lane's edge: the grid script blocks M5
and M6 over the lanes while the grid is built and frees them afterwards.

The lane's abstract states each supply strap as pieces 10.8 um long rather than as one rectangle.
The drop analysis at the top draws a hardened block's current at the centre of each of its pin
shapes, and a whole strap's centre lies up to 5.4 um from the nearest M7 via on a 32 nm wide M6
strap (64 ohm). With whole straps this puts 31 mV, 4.48% of the supply, between the M7 grid and the
lane, with less than 2 mV anywhere in the top's own rows (run record "Top route 05"). The pieces are
cut where no M7 strap of the same net crosses in any of the four lane positions
(``LANE_SUPPLY_CUT_VDD_UM`` and ``LANE_SUPPLY_CUT_VSS_UM`` in ``flow/common.mk``), so each piece
holds one via from the top in every lane, and the grid script stops if a strap crosses a cut or a
piece has no strap. With the lanes' 41.7 mW each as the only load, the pieces read 0.38% against
4.48% with whole straps (run record "Top route 05", both fed over every M9 strap, as sign-off feeds
them).

The via arrays between M6 and M7 use a cut pitch of 0.078 um, since the default arrays place V6
cuts 34 nm apart where the rules want 45. Those between M8 and M9 use 0.114 um for the same reason.
M8 and M9 have no resistance in the platform, so the final report sets it from the extraction rules
(8.4e-3 and 8.9e-3 per um of minimum width) before its drop analysis.

The static drop budget at the top is 2.0% of 0.7 V, 14 mV; each lane takes 1.0% inside itself. An
M7 strap over a lane feeds a column 10.8 um wide and is itself fed by the M8 straps every 21.6 um.
With the lane drawing about 36 mW over 12,600 um2 (four memories at 2.5 mW and about 26 mW of logic,
an estimate until the lane's power run), a segment between two M8 straps carries about 1.0 mA. At
0.40 ohm a square, a 0.544 um strap has 0.74 ohm/um, so a 21.6 um segment fed from both ends drops
1.0 mA x 16 ohm / 8 = 2 mV, 0.3% of the supply. The rest of the budget is for the M8/M9 mesh. The
sign-off configuration names no bump positions, so sign-off feeds each net at every M9 pin shape of
the top (30 a net) as an ideal source, and the drop from the chip's bumps to those straps is the
chip's.

Top flow
--------

The top runs OpenROAD-flow-scripts with the hooks in ``flow/top`` and the make rules in
``flow/top/top.mk``. Each stage is redone only when the content of its inputs or its settings
changes (``flow/scripts/stage.sh``), never because of a file's date. The stages from the clock tree
on read ``flow/top/route.mk``, which adds their settings to ``config.mk``, so that a change there
reruns nothing up to placement.

=====================  ==============================================================================
target                 result
=====================  ==============================================================================
``top-synth``          ``build/mimodet/out/synth.v``; the lane is a black box cut from its RTL's port list
``lane-views``         the lane's LEF and SS, TT and FF Liberty, one session each: from the routed lane
                       where ``lane.mk`` is loaded, else from ``build/mimodet_lane/out/placed.odb``
``lane-early-views``   the same from the globally routed lane, wires estimated from placement, into
                       ``build/mimodet_lane/early`` (where ``lane.mk`` is loaded)
``top-floorplan``      outline, lanes, memories, north-band fence, scan swap, taps and power grid; this
                       and the stages up to ``top-route`` read the lane's early views
``top-place``          pins, global placement, scan chains, repair and legalisation: ``out/placed.odb``
``top-timing``         placed setup at SS and hold at FF, each in a session with that corner alone
``top-cts``            both trees, memories and lanes hung on them, repair at both corners
``top-grt``            global route, repair on its parasitics, congestion report
``top-route``          detailed route and fillers, after the lane's detailed route and the lane's ECO
``top-eco``            after checking that the routed lane's abstract equals the early one, and on the
                       routed lane's views from here on, on a copy of the routed top in
                       ``build/mimodet_eco``: extraction, then delay cells
                       for early port registers, channel buffers on slow crossings of the lane row, slew,
                       setup and hold repair on the extracted wires and a new route of the touched nets
                       (none when nothing changed), then a new extraction that reports each port
                       register's distance from the mean arrival
``top-final``          from the ECO's database: extraction, final report, netlist and the GDS, each cell once:
                       ``out/final.odb``, ``final.gds``, ``final.v``, ``final.spef``
``top-routed-timing``  routed setup at SS and hold at FF on the extracted parasitics, a session each
``top-routed-image``   a picture of the routed top
``top-early``          ``signoff run signoff/mimodet.toml --early`` on the synthesised netlist
``top-image``          a picture of the placed top
``top-ci``             ``top-synth`` and ``top-early``, the top's share of CI
=====================  ==============================================================================

The top's stages up to its detailed route read the lane's early views, written from the globally
routed lane, so that they run beside the lane's detailed route (91 minutes on ``signoff-01``,
against 58 for the top's floorplan, placement, clock tree and global route; 33.7 against 36.0 on the
faster machine of ``signoff-03``, where the top's global route ended 3 minutes after the lane's
detailed route). The early abstract
comes from the same script, outline, pins, memories and grid as the routed one, and on
``signoff-01``'s lane the two were equal byte for byte; the ECO stage, the first to read the routed
lane's views, stops unless they are (``flow/scripts/same_abstract.sh``), because the top's database
keeps the abstract that the floorplan read. The early views' clock-to-output was 556.7 ps at SS and
334.2 ps at FF against 520.9 and 307.0 ps routed, and the lane's clock tree latency within 8 ps
(339.0 against 331.3 ps at SS). The lanes hang on the root of the top's tree in either case: with
the early views the clock-tree stage put their clock pins 1 to 2 ps later than with the routed
ones (195.4 against 193.6 ps for ``u_lane0`` at SS, 136.0 against 135.0 ps at FF) and inserted
4,009 hold buffers against 4,071, and global route 1,803 against 1,782. Timed with the routed lane's
views on placement estimates, the two globally routed tops read setup +9.8 against +8.9 ps at SS,
hold +36.4 ps at SS and +5.8 ps at FF for both, and +16.3 ps of hold at FF on the lanes' ports for
both; the worst setup out of a lane fell from +73.0 to +19.2 ps on one path
(``u_lane_return2.entry[0][48]``). These figures come from the clock-tree and global-route stages
of the top of ``signoff-01`` run again on the early views (run record "Top early views 01"). The top's detailed
route waits for the lane's detailed route and for the lane's ECO, since either beside it would
need more than the machine's 47 GB: both routers together about 46 GB (27 and 19 GB on
``signoff-01``), and in run ``release-2.0-attempt-3`` the lane's ECO (31 GB) beside the top's route
(16 GB) left under 1 GB.

Synthesis settings are the lane's: LVT first (flops, ties and clock buffers), RVT and SLVT next,
no adder map, ABC for delay at the core period, hierarchy kept above 1,000 gates and DFFHQx4 barred
because it has no scan twin. Later stages time both the slow and the fast corner.

The lane's abstract blocks M1 to M5 over the whole lane. Its M6 obstruction is rewritten as bands
over the lane's own two tracks of every three, so that the top's reserved tracks stay open. Its
timing views are written from the lane's SDC with the clock port's driving cell left out, because
the view would otherwise count that cell into every arc.

A view holds one arc a pin, the lane's late clock-to-output without derates (a view written with
the derates taken out of the SDC gave the same tables), and a parent times hold out of the lane on
the view's latest clock tree path (``max_clock_tree_path``, 207 ps at FF) plus that arc. The silicon
launches on the lane's early path, derated by 0.95 cell by cell. At FF lane 1's ``llr_data[44]``
left the lane 226.4 ps after its clock pin through the view with the global early derate of 0.95
and 208.9 ps flat, so the top read hold on the lane's outputs 17.5 ps better than flat timing,
which missed by 7.3 ps (run record "Top route 05"). The top's SDC therefore gives the lane's views an
early cell derate of its own, set from the lane's measured ratio of early arrival to the view's
arrival at each output (``make lane-output-ratio``, on sign-off's netlist and parasitics of the
lane, at 1, 4 and 8 fF and a clock slew of 20 ps, each load in a timing session of its own). On the
lane of run ``exponent-registers-01`` (run record ``lane-output-ratio-01``) the smallest ratios are:

==========  ===============  ==================================================
corner      smallest ratio   at
==========  ===============  ==================================================
SS          0.782            ``llr_data[20]`` rising, 1 fF: 365.0 against 466.6 ps
TT          0.797            ``llr_data[20]`` rising, 1 fF: 271.8 against 341.1 ps
FF          0.812            ``llr_data[38]`` rising, 1 fF: 217.4 against 267.8 ps
==========  ===============  ==================================================

The SDC takes 0.77 at every corner, 0.01 under the smallest ratio rounded down, because the flow's
sessions load the slow and the fast corner together and a derate on one library cell would reach
both. The check fails when the SDC's value lies above a corner's ratio, and when a side's arrival
at an output does not rise with the load. Flat timing has no view and keeps the global derate.
Every top stage that repairs hold (after the tree, at global route and in the ECO)
reads the same SDC, so each of them times the lane's outputs with their early delay.

Scan flops replace every flop but the four reset synchronisers after the floorplan. After global
placement the top's flops are stitched into eight chains in clk_core (ports 64 to 71) and four in
clk_ingress (72 to 75), none ending on a synchroniser's first stage. Each chain takes one strip of
its domain, west to east, and runs through the strip's registers one clock gate at a time
(``flow/top/scan_order.tcl``), because the branches of different gates differ in latency. Stitched
by location alone, 1,700 of the 5,300 steps of the chains join registers of different gates, and
the hold repair after the tree inserts 6,069 buffers, in 3,148 strings of which 2,482 end on scan
inputs. With the chains kept by gate, 59 steps cross gates and the same repair inserts 3,545 (run
record "Top route 03").

The repairs up to global route time the wires from the global route, and extracted, long repeater
nets in the north band read far slower than estimated (173 slew misses, the worst above 500 ps, and
hold at -24.0 ps on the routed top of run record "Top route 04"). The ECO stage therefore repairs
slew, setup and hold on the extracted wires of a copy of the routed top, aiming 15% under the slew
limit, and routes again the nets on new, resized or moved cells and the few described below
(``flow/scripts/routed_eco.tcl``). OpenROAD's extraction rewrites the wires that it reads, and the
router then finds hundreds of thousands of violations in the ECO's session, so the extraction runs in
a session of its own (``flow/scripts/routed_extract.tcl``) and the ECO reads only that SPEF.

On a routed database the detailed router takes the first route's wires and stored access points as
they stand, and its first pass counts a routed net's pin wherever the net's wire meets the pin's
metal inside a worker's box. Where that box holds none of the pin's access points it stops with
DRT-1231 (no access point), also on a pin that the ECO has not changed, because a wire of the first
route can end at a worker's edge on a pin's own metal whose access points lie in the next worker
(run record ``eco-route-01``). The ECO therefore routes again, from their guides, the nets on new,
resized or moved cells and every net whose wires meet a pin in a gcell that holds none of that pin's
preferred access points, and the other nets keep their wires. The registers below a clock net that
is timed on estimates or routed again take 10 ps more hold uncertainty in the ECO's repair.

Forty nets run from the north band to the spine straight across the lane row, 153 um over which no
cell can stand and only M7 and a third of the M6 tracks are open. Extracted, such a crossing carries
6 to 7 kOhm and about 40 fF, so even a BUFx12f at its near end leaves 270 to 430 ps of slew at the
far end against the limit of 320 ps. Among them is the ``clk_core`` branch to the FIFO read side,
whose registers then arrive about 63 ps late. The resizer buffers such a net near its middle, over a
lane; the legalisation then moves that buffer to the nearer edge of the row, where a BUFx2 chosen
for half the wire drives all of it (504 ps after the ECO of commit 8e5f96c, run record "Top route
05"). Each crossing that misses the slew target (the limit less 15%, 272 ps) therefore gets a buffer
in the plain channel nearest to it, half way down the row, driving the loads beyond the row, so that
each half carries about half the wire (``flow/top/crossings.tcl``; BUFx12f_ASAP7_75t_R, and
BUFx12_ASAP7_75t_L on a clock net). The decap cells on the row segment that a buffer takes give way
to it.

The clock-tree stage applies the rule first, after its slew repair and before its timing repair, so
that the timing repairs, global route and detailed route see the wires that the crossings will have.
There the slew comes from the placement estimate, which reads these nets low. On the routed top of
run ``top-route-05`` it read every crossing at 150 to 225 ps, while the extracted wires gave up to
1.97 times the estimate (401 against 203 ps), and global route's estimate is no better guide (97 ps
at global route against 331 ps extracted on one net). The estimate is therefore multiplied by 2
before it is compared. The ECO applies the same target to the extracted wires, for a crossing that
the repairs have made since.