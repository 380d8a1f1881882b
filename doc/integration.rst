Qeshm-MIMODET integration notes
===============================

The detector ``mimodet`` is one hard block of 648.000 x 250.560 um on ASAP7. It takes resource
elements (REs) on a 128-bit AXI4-Stream input in its ingress clock and returns max-log LLRs on a
64-bit AXI4-Stream output in its core clock, with the configuration in band on the input. It holds
four copies of the hardened lane ``mimodet_lane`` and six ``fakeram_256x64`` memories, and each lane
holds four more. The chip carries four detectors, and they share nothing. Each has its own ports,
clock pins, resets and scan chains.

The packet formats, the readout order and the cycle behaviour at the ports are stated in the
interface document and are not repeated here. Every figure below that comes from a layout run
stands in the table under "Figures of the hand-off", with the run that gave it, so that a new
build changes them in one place. The latency figures, which come from the bench, stand with their
measurement.

Clocks and modes
----------------

===============  ============  ======  ========  =================  ================
clock            func          shift   domain    setup uncertainty  hold uncertainty
===============  ============  ======  ========  =================  ================
``clk_core``     1162.57 ps    10 ns   core      35 ps              8 ps
                 (860.16 MHz)
``clk_ingress``  2034.5 ps     10 ns   ingress   60 ps              8 ps
                 (491.52 MHz)
===============  ============  ======  ========  =================  ================

The two clocks are asynchronous and the parent needs no relation between them in either mode. They
meet only in the FIFO behind the ingress register, whose Gray pointers pass through two-flop
synchronisers and whose words are read once the synchronised pointer has passed them, and in the
reset synchronisers. Each such path is bounded to 1.16 ns from the launching register without
clock latency, and hold is not checked on it.

One SDC (``constraints/mimodet.sdc``) serves both sign-off modes:

=======  ==========================  =============================  ==========================
mode     clocks                      ``scan_en``, ``test_mode``     resets
=======  ==========================  =============================  ==========================
func     860.16 MHz and 491.52 MHz   held at 0                      asynchronous inputs,
                                                                    bounded to 1.16 ns
shift    both 100 MHz                held at 1                      held at 1
=======  ==========================  =============================  ==========================

Timing uses derates of 5% early and late on cells and wires, and 10% on the memory, which has a
typical view only. Sign-off times setup and hold at SS (0.63 V, 100 C), TT and FF in both modes, on
extracted parasitics.

Ports and budgets
-----------------

The budget is the share of the period used outside the block, for the maximum delay. The minimum
delay outside is 0 ps on every port, so the block meets hold with nothing outside.

==========================  ===  =====  ===========  ==================  ==============
port                        dir  width  clock        outside, func       outside, shift
==========================  ===  =====  ===========  ==================  ==============
``s_axis_re_tdata``         in   128    clk_ingress  815 ps              3.0 ns
``s_axis_re_tvalid``        in   1      clk_ingress  815 ps              3.0 ns
``s_axis_re_tlast``         in   1      clk_ingress  815 ps              3.0 ns
``s_axis_re_tuser``         in   1      clk_ingress  815 ps              3.0 ns
``s_axis_re_tready``        out  1      clk_ingress  815 ps              3.0 ns
``m_axis_llr_tdata``        out  64     clk_core     630 ps              3.0 ns
``m_axis_llr_tvalid``       out  1      clk_core     630 ps              3.0 ns
``m_axis_llr_tlast``        out  1      clk_core     630 ps              3.0 ns
``m_axis_llr_tuser``        out  2      clk_core     630 ps              3.0 ns
``m_axis_llr_tready``       in   1      clk_core     630 ps              3.0 ns
``scan_in[71:0]``           in   72     clk_core     465 ps              3.0 ns
``scan_out[71:0]``          out  72     clk_core     465 ps              3.0 ns
``scan_in[75:72]``          in   4      clk_ingress  465 ps              3.0 ns
``scan_out[75:72]``         out  4      clk_ingress  465 ps              3.0 ns
``scan_en``, ``test_mode``  in   1      both         held at 0           held at 1
``rst_core_n``              in   1      none         bounded, 1.16 ns    held at 1
``rst_ingress_n``           in   1      none         bounded, 1.16 ns    held at 1
==========================  ===  =====  ===========  ==================  ==============

The RE input takes 815 ps because the FFT neighbour abuts, and the LLR output 630 ps because the
LDPC decoder sits across the die. Each ready signal takes the budget of its stream. The chain ports
take 40% of the core period in functional mode, where sign-off holds ``scan_en`` and ``test_mode``
at 0. The resets have no clock, and their paths to the first synchroniser stages are bounded by
``set_max_delay`` to 1.16 ns.

Inputs are timed with a ``BUFx4_ASAP7_75t_L`` driver and outputs with a load of 5 fF. Note that
the budgets count from the mean clock arrival at the top's own registers, not from the clock pins,
so the parent must launch into the block and capture from it against the clock as it reaches those
registers. The block's mean arrivals are given with the other figures. ``s_axis_re_tready`` and
``m_axis_llr_tvalid`` come straight from registers. Bits 63 to 60 of ``m_axis_llr_tdata`` are
always 0.

Resets
------

Both resets are active low and asynchronous, may change at any time and may be of any length. Each
is caught without a clock edge by the first two stages of a four-stage synchroniser in each clock,
and then asserts and releases at that clock's edges, so every output port changes only at an edge
of its own clock. ``test_mode`` bypasses the synchronisers.

At power-up:

* hold ``rst_core_n`` and ``rst_ingress_n`` low from the start, with ``scan_en`` and ``test_mode``
  low,
* start both clocks in any order, and keep both resets low until each clock has run at least five
  rising edges. ``s_axis_re_tready`` and ``m_axis_llr_tvalid`` are unknown until their clock has
  run three edges with the resets low, and a reset that is asserted while a clock is stopped must
  be held for five of its edges,
* release the two resets in either order. ``s_axis_re_tready`` can rise at the seventh
  ``clk_ingress`` edge after the later release, and stays low while the FIFO is full,
* send a configuration packet before the first RE unless the reset values (QPSK on every layer, LLR
  scale 16, block length 1) are wanted.

Either domain can be reset alone in traffic. Edge numbers count the rising edges of the named clock
from the first one after the reset input falls, and each can be one later when the fall lands in
that edge's setup or recovery window.

=====================  ============================  =================================  ============================
reset                  ports                         lost                               kept
=====================  ============================  =================================  ============================
``rst_ingress_n``      ``s_axis_re_tready`` falls    every beat taken from the first    every RE already framed,
alone                  at ``clk_ingress`` edge 3     ingress edge after the assertion,  which finishes, the LLR
                                                     and the beats not yet framed: at   output, the configuration
                                                     most three complete REs, and       and the block count
                                                     never one followed by at least 12
                                                     beats before the assertion
``rst_core_n`` alone,  ``m_axis_llr_tvalid`` falls   every RE, packet and LLR in the    nothing, the configuration
or both                at ``clk_core`` edge 3,       core domain and every beat taken   returns to its reset values
                       ``s_axis_re_tready`` at       before tready fell. A block being
                       ``clk_ingress`` edge 3        read out ends without tlast
=====================  ============================  =================================  ============================

What the parent must handle:

* An ingress reset that leaves a regroup block open closes it with one pad RE (all zero, block end
  set), so the decoder receives a block of at most its configured length whose last RE is the pad.
  Every LLR of the pad is 0. A packet sent shortly before an ingress reset can be lost with the FIFO
  and should be sent again.
* After a core reset the decoder must drop the block that ended without tlast, and the source must
  send its configuration again.
* After either reset the first beat taken starts an RE or a packet, so a packet or a complete RE
  that the source sends first after the reset is taken.

Scan
----

The block has full scan with muxed-D flops. Every flop except those of the four reset
synchronisers is on one of 76 chains, each within one clock domain, of at most 600 flops and with
no lockup latches.

==========  ======================================  ===========  ==================================
chains      ports                                   clock        pins
==========  ======================================  ===========  ==================================
0 to 63     ``scan_in``/``scan_out`` [16l+15:16l]   clk_core     south edge, under the outer half
            for lane l                                           of lane l
64 to 71    the top's own                           clk_core     south edge, centre +- 40 um
72 to 75    the top's own                           clk_ingress  north edge, centre +- 60 um
==========  ======================================  ===========  ==================================

To shift, drive ``scan_en`` and ``test_mode`` high, hold both resets high and run both clocks at
100 MHz. No chain crosses between the clocks, so their phase is free. ``scan_en`` drives the scan
enable of every flop, and ``scan_en`` or ``test_mode`` the test enable of every clock gate. Each port
has 3.0 ns of the 10 ns period outside. ASAP7's scan flops have only an inverted output, so a chain
inverts at every flop and one of odd length returns its input inverted. The chain lengths are given
with the other figures.

The scan shift check (``make scan-shift LEVEL=mimodet``) traces the length and parity of each chain
from both final netlists and shifts a pseudo-random stream through all 76 at 100 MHz with functional
cell models. Only shift is constrained and signed off. No capture mode is timed, and no test patterns
have been generated.

Outline and layers
------------------

The die is 648.000 x 250.560 um, with its core 1.08 um inside on every side. The four lanes, each
153.360 x 153.216 um, stand upright (R0) in one row under the north band, west to east in the order
of the round robin, with plain channels of 6.912 um between them and to the die edges. In the final
top their origins are at x = 6.912, 167.184, 327.456 and 487.728 um and y = 78.912 um, a multiple
of 0.192 um. From south to north the die holds the egress band (8.64 um), the regroup band with the
six memories (51.84 um), the lane feed band (17.28 um), the lane row and the ingress band with the
FIFO (17.28 um).

=====================================================  ======  =====================
pins                                                   edge    span
=====================================================  ======  =====================
``s_axis_re_*``, ``clk_ingress``, ``rst_ingress_n``,   north   centre +- 60 um
``scan_in``/``scan_out`` 72 to 75
``m_axis_llr_*``, ``clk_core``, ``rst_core_n``,        south   centre +- 40 um
``scan_en``, ``test_mode``, chains 64 to 71
chains of lane l (16l to 16l+15)                       south   outer half of lane l
=====================================================  ======  =====================

Every signal pin is on M5.

=====  ==================================================  =============================================
layer  lane                                                top
=====  ==================================================  =============================================
M1     pin access, supply rails                            supply rails
M2     signals, supply rails                               signals, supply rails
M3     signals                                             signals
M4     signals and clock                                   signals
M5     signals and clock, supply straps                    signals, supply straps beside the lanes, pins
M6     signals and clock on two tracks of every three,     signals and supply straps beside the lanes,
       supply strap pairs (the lane's supply pins)         every third track over the lanes left free
M7                                                         signals, supply straps over the whole die
M8                                                         supply mesh
M9                                                         supply mesh, the block's supply pins
=====  ==================================================  =============================================

Over each lane every third M6 track is left to the buses that cross the block. These are the
lane's tracks 0, 3, 6 and so on from its origin, on the top's grid because the lane stands on a
multiple of 0.192 um. The lane keeps its own wires off them, and its abstract blocks M1 to M5 whole
and M6 only in bands over its own two tracks of three. The top's floorplan check finds no top wire
on them in the final top. That check covers only the tracks over the lanes. In the channels and
the side strips of the lane row the top's own M6 straps and a few of its signal wires lie on some of
these tracks, so a bus that must run the whole width on one track meets them there (on the top of
``top-route-05``, 92 of the 798 tracks were crossed by supply straps and 32 by signal wires, counted
on its final database; not counted on later builds).

Power
-----

The lane's grid ends in M6 strap pairs, one VDD and one VSS strap of one track on the two free
tracks of one group of three, every tenth group (1.92 um). These straps are the lane's supply pins,
and its abstract writes each one as pieces of 10.8 um. The top's M7 straps (0.544 um at a pitch of
10.8 um) cross the whole die, lanes included, and land on those pieces. M8 (horizontal) and M9
(vertical) form the top's mesh, 1.6 um straps at a pitch of 21.6 um, and carry no signal. The
block's supply pins are its M9 straps, 30 of VDD and 30 of VSS, and the parent feeds the block
there.

The static drop budget of 3% a rail (21 mV of 0.7 V) is split between the levels, since their drops
add: 2.0% for the top and 1.0% inside each lane. Each level's sign-off holds its own share, and the
project's ``ir_drop_split`` check holds the worst rail of the top and that of a lane together to 3%.
The figures assume ideal supplies at these points:

* the top: every M9 pin shape of the net, 30 for VDD and 30 for VSS, with each lane's current drawn
  at the centres of its supply pin pieces,
* the lane: every one of its M6 supply pin shapes (78 a net).

Neither ``signoff/mimodet.toml`` nor ``signoff/mimodet_lane.toml`` gives ``power.sources``, so no
bump position was modelled. The drop from the bumps to the M9 straps belongs to the parent, which
must either hold every M9 strap at the supply or analyse the drop again with its own bump map.

Sign-off computes power at TT in functional mode from the activity of the bench's ``workload`` run
on the final netlist with extracted parasitics. The run carries 1,024 REs in eight blocks of 128 at
the full ingress pace, which keeps all four lanes at their own rate. The whole run is averaged, its
start and drain included, since the sign-off configuration sets no window. Each lane counts with
the figure of its own sign-off run, on the lane bench's workload of 400 REs back to back, one every
72 cycles. Every memory counts with the power that its Liberty gives at its activity plus the
2.5 mW that the limits add to each memory (``power.macro_mw``). The activity comes from a simulation without cell delays, so glitches are not
counted, and the memory has a typical view only, so power and IR drop are estimates. No other corner
was run. On these figures the four detectors of the chip draw about 830 mW at TT.

Hand-off
--------

``make handoff`` writes one folder for each level, ``build/handoff/<level>/``:

=======================  =====================================================================
content                  notes
=======================  =====================================================================
GDS                      the top's GDS merges the lane's, and ``fakeram_256x64`` stays an empty
                         cell, since the kit ships the memory as an abstract without layout
LEF abstract             pins and obstructions, for the lane with every third M6 track open
Liberty, SS, TT and FF   one timing view a corner
netlist for simulation   the final netlist
netlist for LVS          the final netlist with its supply connections
SPEF, SS, TT and FF      ASAP7 has one set of extraction rules, so the corners carry the same
                         resistances and capacitances
SDC, func and shift      plain constraints for each mode, without the sign-off helpers
``<level>_views.sdc``    the early cell derate that a parent sets on that level's views
manifest                 the files of the folder
=======================  =====================================================================

The views have these limits:

* Each view holds one corner and one arc for each pin. An output has one clock-to-output arc, an input
  one setup and one hold check, and the clock pin its earliest and latest clock tree path. No path
  inside the level is visible.
* Each arc is the level's late clock-to-output at its corner, without derates. A parent that times
  hold through a view reads the level's clock on its latest clock tree path and that late arc,
  derated only by the global early derate, while the silicon launches on the level's early path,
  which is faster by more than that derate. Hold through a view is therefore optimistic. For this
  reason the top's constraints give the lane views an early cell derate of 0.77 (section LANE VIEWS
  of ``constraints/mimodet.sdc``), and the parent must do the same with the views it receives, by
  reading ``<level>_views.sdc`` with its own constraints.
* The memory has a typical view only, which both levels use at every corner with a 10% derate. Every
  timing, power and IR figure through a memory rests on it and is an estimate.
* The views are written without driving cells on the ports, since the parent drives them with its
  own cells, and with the clock propagated, so every arc includes the level's insertion delay. The
  parent balances its tree against the clock tree path of the view.

The lane's derate of 0.77 follows from its smallest ratio of early (derated) arrival to the view's
arrival at an output, 0.782 at SS with 1 fF on the output (``make lane-output-ratio``, which fails
where the SDC's derate lies above the ratio of a corner; run record ``lane-output-ratio-01``). The
top's own views take 0.86 in ``mimodet_views.sdc``, measured the same way against the flat top by
``make handoff`` at 1, 5 and 10 fF, each load in a timing session of its own. In run
``release-2.0-attempt-6`` the smallest ratios are 0.868 at SS, 0.872 at TT and 0.876 at FF, on the
lane chains that pass through the top to ``scan_out``. The manifest of the hand-off states the
value that its own measurement gave.

Further notes on the folder:

* The top's abstract has its supply pins on the M9 straps, where the design defines them, and
  obstructs M8 whole.
* The top's GDS defines each cell once. Each standard cell equals the kit's cell of that name, and
  each cell of the lane (the lane itself, its vias and the kit cells that it places) equals the one in
  the lane's own GDS, shape for shape and as often; ``make handoff`` checks both
  (``flow/scripts/handoff_gds.py``). A stream merge with the kit's library or the lane's GDS therefore
  finds no conflicting cell.
* The three SPEF files of a level are the same, since the kit has one set of extraction rules.
* The plain SDC of each mode is resolved at SS, so its reference registers for the port budgets are
  those nearest the mean clock arrival at SS.
* ``make handoff`` takes only the files that sign-off read (their SHA-256 in its ``report.json``),
  and stops on any source that is missing, empty or changed since.

Flat timing and the lane's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times the top through the lane's views, so the project also times both levels flat in
OpenSTA with the lanes' own netlists and parasitics (``make top-flat-timing``). Without the early
derate on the lane views the two disagree at the lanes' outputs. On the top of run
``top-route-05`` lane 1's LLR outputs into the top's return buffer (``u_lane_return1``) met hold at
FF at +10.0 ps through the view and missed it by 7.3 ps flat. With the derate, and with the ECO
counting the port budgets from the register that sign-off counts them from, flat timing passes at
every corner and mode in run ``release-2.0-attempt-6``: setup +8.7 ps at SS, hold +7.9 ps at FF
inside a lane and +15.1 ps through the lanes' ports. The figures are with the others.

Kit
---

``make kit`` copies the ASAP7 platform to ``build/kit/asap7``, the only copy that the flow reads, and
removes every 256x128 view from it: each file whose name carries the shape (LEF, Liberty, Verilog,
GDS and any later view) is deleted, and the lines that name it are dropped from the platform's
listings. The setup stops if a compressed file names the shape or if anything naming it is left.
The memory release withdrew the 256x128 memory and the design was rebanked on ``fakeram_256x64``,
so no level may instantiate the old shape. With its views gone an instance of it fails at synthesis
or linking instead of passing unnoticed. The parent should read the hand-off against this copy or a
platform with the same views removed. ``make final-no-256x128`` checks both final netlists, both
DEFs and the kit copy.

Latency measurement
-------------------

Latency is counted in core cycles from the last ingress beat of an RE to its regroup-buffer write,
as the interface document defines it. The bench measures it at the ports, where the regroup write
shows only through the readout. Each RE is sent as a regroup block of one RE, and its latency is the
time from the ingress edge that takes its beat 3, in core cycles, to the core edge that launches the
block's first LLR beat, less ``READOUT_DELAY`` (4 cycles). Each run prints the largest latency over
its REs and fails on its own when that is over its bound.

=========  ====================================================  ==================================
bench run  traffic                                               figure and bound
=========  ====================================================  ==================================
latency    20 REs one at a time, each sent 5 to 59 core cycles   ``FIGURE latency_cycles``,
           after the LLRs of the previous one have left, so      3T + 20
           that every RE finds its lane idle (256-QAM, QPSK,
           64-QAM and mixed layers)
loaded     160 REs of 256-QAM, one every 22.371 ns, which is     ``FIGURE loaded_latency_cycles``,
           44.7 M RE/s, the carrier's rate. Each lane gets an    4T + 19
           RE every 77 cycles and holds it for 3T, so REs wait
           for a frame boundary
=========  ====================================================  ==================================

The measurement runs from the repository root with the sign-off command's bench check, and the
project's figure check then holds both figures, the scheduler's inversion time and the workload's
RE rate to the specification's bounds::

  signoff run signoff/mimodet.toml --only bench -j 2 --out build/signoff/mimodet.bench
  python3 scripts/check_figures.py build/signoff/mimodet.bench/bench

The first line takes under two minutes and the second about as long, most of it the scheduler's
proof. ``make bench-figures`` runs the second on the bench folder of the top's whole sign-off run.

At 8 multipliers (T = 72):

======================  ============================  ========
figure                  specification                 measured
======================  ============================  ========
idle-lane latency       at most 236 cycles (3T + 20)  182
loaded latency          at most 307 cycles (4T + 19)  253
======================  ============================  ========

These are the figures of the top's sign-off in run ``release-2.0-attempt-6`` (commit 132710d,
and again at b152a42 in the same build), where the figure check passed with an inversion of 72 of
72 cycles and 47.76 M RE/s. Release 1.1 gave 190 and 261. The bench runs the ingress clock at one
fixed phase to the core clock and the FIFO crossing varies by up to one core cycle with that phase,
so another phase can read one cycle more.

Open items
----------

The present design is not signed off. Its lane holds the matched filter z in Q14 (commit 10c2cf4),
and in run ``release-2.0-attempt-7`` its lane misses setup at SS by 3.2 ps on one endpoint and slew
at SS on eight pins in sign-off, and the top's global route ends with 113 gcells over capacity
beside the channel between lanes 1 and 2. No hand-off has been made of it.

Both levels of commit b152a42, with z in Q13, pass sign-off (run ``release-2.0-attempt-6``).
``make signoff`` from a clean build at 132710d built both levels and failed only on three rows of
``signoff/pending`` under which nothing failed any more. After b152a42 removed them, ``make
signoff`` in the same build gave SIGNOFF PASS at both levels with ``record`` passing and flat timing
passing, and ended OPEN on the two own checks that ``signoff/pending`` lists. The rows below are
those of the present design:

=====================  ==========================================================================
key                    item and figure
=====================  ==========================================================================
correlated_widths      ``make correlated-widths`` fails with seven misses. In the width study
                       (100 REs a point, seed 11), results of the inverse and the filter sums
                       are held at saturation with the reference inside their range at
                       correlation 0.7 (6 with random symbols) and 0.9 (21 with random and 7
                       with cancelling symbols), and four i.i.d. rows make more bit errors than
                       release 1.1: QPSK at 5 dB (327.5 against 327, reference 326.5), QPSK at
                       10 dB (135.5 against 135, reference 135), 64-QAM at 20 dB (927 against
                       922, reference 930) and 256-QAM at 25 dB (1,272.5 against 1,271,
                       reference 1,274.5). The pooled bit error rate is within 5% of the
                       reference up to 0.9 (largest +0.5%). The holds are on near-singular REs,
                       where the error of the inverse exceeds the reference's distance from the
                       bound, and they change from seed to seed (specification, "Correlated
                       channels" and "What remains").
model_agreement        ``make model-agreement`` fails on 3 of 126 large LLRs of the regression
                       REs, one in each of three Kronecker REs at sigma^2 of 1 LSB and condition
                       numbers of 12,038, 4,043 and 14,275, which come out 0 against -2.01, +3.09
                       and -2.11. No result is held; the rounding of G, z and the pass loop
                       moves x. Every other large LLR of the committed sets agrees
                       (specification, "Agreement with floating point").
=====================  ==========================================================================

Also open, outside ``signoff/pending``:

* Hold keeps 7.9 ps at FF in the lane's sign-off and 7.9 ps inside a lane in flat timing
  (``release-2.0-attempt-6``).
* Five mutants survive at the top (3, 14, 17, 28 and 103; 26 of 30, and 19 of 20 in control logic)
  and four at the lane (2, 10, 18 and 103; 27 of 30 and 19 of 20) in ``make ci`` at 618a2dd, while
  sign-off's mutants check passes at both levels. The specification gives, under "Surviving
  mutants", why no port shows them where they were traced; top 3 and top 14 are not.

Figures of the hand-off
-----------------------

The hand-off is that of commit b152a42 in run ``release-2.0-attempt-6``
(``runs/release-2.0-attempt-6.rst``), whose lane holds z in Q13, since the present design has not
passed sign-off: ``make signoff`` from a clean build at 132710d, then
``make signoff`` at b152a42 in the same build, which gave SIGNOFF PASS at both levels, and ``make
handoff`` at 6108a55 in the same clone, from the databases of that build, which passed with an
early derate on the top's views of 0.86 and manifests that name the commit with a clean working
tree. The latency figures are under "Latency measurement". Release 1.1 (commit 8871b54, run ``release-1.1``) is the hand-off before it, on the
formats before the exponents of the LLR weight, the Gram matrix and the inversion's pass loop, and
with the pad RE at the block's LLR scale.

=================================================  ===============================
figure                                             value (``release-2.0-attempt-6``)
=================================================  ===============================
top sign-off                                       SIGNOFF PASS, 29 checks
top setup WNS, SS                                  +8.7 ps
top hold WNS, FF                                   +11.7 ps
lane sign-off                                      SIGNOFF PASS, 28 checks
lane setup WNS at SS, hold WNS at FF               +16.1 ps, +7.9 ps
flat setup WNS, SS                                 +8.7 ps
flat hold WNS, SS and FF, func and shift           +28.0 ps and +7.9 ps
flat hold at FF, inside a lane / through a port    +7.9 ps / +15.1 ps
lane early over view arrival, smallest             0.782 SS, 0.797 TT, 0.812 FF
                                                   (``make lane-output-ratio``)
early cell derate on the lane views                0.77
early cell derate on the top's views               0.86 (``make handoff``)
mean ``clk_core`` arrival at the top's registers   473.2 ps SS, 304.6 ps FF
mean ``clk_ingress`` arrival at its registers      203.4 ps SS, 118.3 ps FF
port skew of ``clk_core``, SS                      29.3 ps of 58.1 ps
static drop, top and lane                          0.82% and 0.62%
power, top at TT                                   209.9 mW, of it 42.3 mW in each
                                                   lane
scan chains                                        76, longest 528 flops, all
                                                   shifting
SLVT share, whole block                            1.82% of 381,035 cells
=================================================  ===============================
