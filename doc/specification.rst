Qeshm-MIMODET specification
===========================

Qeshm-MIMODET is a 4x4 MMSE MIMO detector with max-log LLR output for the uplink receiver of a 5G
radio unit. One detector serves a 50 MHz NR carrier at 30 kHz subcarrier spacing with four layers and
QPSK to 256-QAM, which is 44.7 M resource elements (REs) a second. The chip carries four detectors.

The block is closed on ASAP7 at 860.16 MHz as two levels: the top ``mimodet`` and the hardened lane
``mimodet_lane``, placed four times. Every memory is the kit's ``fakeram_256x64``: four in each lane
and six at the top, 22 in all. No level instantiates a 256x128 memory, and the kit setup script
removes those views from the run-time copy of the platform.

The ports, packet formats and cycle behaviour seen from outside are in the interface document. This
document is the plan: what each unit does, its pipeline, the floorplan and clocking, and how the main
sizes and margins follow.

Function
--------

For each RE the detector takes the 4x4 channel estimate H, the received vector y and the noise
variance sigma^2 as 12-bit I/Q, and computes

* the Gram matrix with noise loading, G = H^H H + sigma^2 I, and the matched filter z = H^H y,
* G^-1 by four passes of cyclic variable renumbering on the upper triangle, as in "FPGA implementation
  of MIMO detection", sections 3.4, 3.5 and 5.8.1,
* the MMSE estimate x = G^-1 z, and for each layer k the error e_k = sigma^2 (G^-1)_kk, the gain
  mu_k = 1 - e_k and the post-filter variance e_k (1 - e_k),
* max-log LLRs per PAM axis for the layer's modulation, scaled and saturated to 6 bits.

We use the receiver form of the Gram matrix, H^H H + sigma^2 I, where the reference writes
H H^H + 4 sigma^2 I.

Before an RE is dealt to a lane, the top scales it by a power of two taken from the mean magnitude of
y, as in section 5.9.5 of the reference, so that the mean lands in [0.5, 1). The shift travels in the
RE's tag and the lane applies it.

Data flow
---------

REs arrive at the top in the ingress clock and cross into the core clock through an asynchronous FIFO.
The core side assembles REs, decodes configuration packets, computes the shift and writes the tag.
The dealer sends RE n to lane n mod 4. Each lane holds a queue of 128 REs, computes the LLRs and
returns them in order with the tag. The collector takes the returns in the same round-robin order and
writes them into the regroup buffer, which holds two blocks of up to 256 REs. A closed block is read
out layer by layer onto the LLR output.

Throughput and latency
----------------------

A lane works in frames of T cycles, the lane interval, and holds three REs at once, one in each phase.
With ``LANE_MULTIPLIERS`` multiply-accumulate units in its pool, T is 72, 64, 56, 52 and 48 cycles for
8 to 12 units. The plan's 10 units would give four lanes one RE every 14 core cycles, 61.4 M RE/s.
The lane has 8 units, which by the plan's rule is the count nearest the 26,000 cells estimated: at
10 units it synthesised to 96,004 cells and at 8 to 83,648 (run record "Lane placement 03"). With
T = 72 four lanes take one RE every 18 core cycles, 47.8 M RE/s against the 44.7 M RE/s needed.

Latency is counted from the last input beat of an RE to its regroup write. An RE that finds its lane
idle starts its frame at once and takes at most 3T + 20 cycles (236 at 8 units, 188 at 10). The 20
cycles are shared out as

========================================  ======
stage                                     cycles
========================================  ======
FIFO crossing                             6
RE assembly, scaling and dealing          3
spine registers                           2
queue write, read and prefetch            5
LLR return and regroup write              4
========================================  ======

In steady traffic an RE also waits up to T - 1 cycles for the next frame boundary, so the loaded bound
is 4T + 19 (307 at 8 units, 243 at 10).

Clocks
------

============  ===========  ==========  =============================================
clock         frequency    period      domain
============  ===========  ==========  =============================================
clk_core      860.16 MHz   1.16257 ns  lanes, FIFO read side, spine, readout, egress
clk_ingress   491.52 MHz   2.0345 ns   AXI input and FIFO write side
============  ===========  ==========  =============================================

The two clocks are asynchronous. The only crossings are the FIFO's Gray pointers, its data words
(qualified by the synchronised write pointer) and the resets. Both clocks run at 100 MHz in scan
shift.

Resets
------

Each domain has its own reset, caught asynchronously by the first two stages of a synchroniser in each
clock and passed on at that clock's edges, both at assertion and at release. Inside the design every
register except those first stages takes a synchronous reset, so scan flops need no
asynchronous reset. What a reset of one domain alone does is stated in the interface document.
Clock-gate enables are forced on while a domain is in reset, so every register with a reset value is
reset.

Test
----

The design has full scan with muxed-D flops, chains per clock domain of at most 600 flops with no
lockup latches, stitched by location (at the top, by clock gate within each strip). Each lane has 16 chains, brought to the top's ``scan_in`` and
``scan_out`` ports beside the top's own chains. The reset synchronisers are bypassed by ``test_mode``.
Clock gates are the kit's ICG behind a wrapper, with the test enable driven by ``scan_en`` or
``test_mode``.

RTL freeze
----------

The RTL of both levels is frozen. From the freeze on, an RTL change needs a reason from a report, a
review or a failing test, and the reason is written in its commit.

After the freeze the lane's fixed-point formats changed for four reports:

* static shifts in the schedule package and the width of the diagonal's magnitude in the inverse
  exponent unit, for the width study's report on correlated channels (section "Correlated
  channels"),
* the LLR weight's exponent and the entry logic of the Gram exponent, for the report of LLRs lost or
  wrong,
* an exponent for every value of the inversion's pass loop and 19-bit words, for the report on large
  LLRs of correlated channels (section "Pass-loop exponents"), which changes the schedule, the
  operand width of every shared unit and the exponent unit's modes and interface,
* exponents from bounds of their own for the cross columns, the new inverse entries and the inverse
  products, with the exponent unit's cross mode, six more inputs and six context fields, for the
  report of whole layers at +-31 with wrong signs.

For the sign-off report on setup at SS through those exponents (commit 73ac312), the exponents that
the inversion's formulas add up became registers formed one to three cycles ahead of the shift,
and the filter's three exponents registers loaded once a frame (section "Pass-loop exponents").

They keep the lane interval, the phases and the depth of every unit's pipeline. The plan review was
not repeated for the first of them, and the design review holds no row for any of them.

The lane's outline is fixed at the freeze as a die of 153.360 x 153.216 um, which is what the sizing
in "Lane floorplan" gives for the frozen netlist at 53% utilisation. Placed, the lane reads 52.1%
(run record "Lane route 03"). The floorplan checks hold the lane's die to this outline and its placed
utilisation to 53% within two points. The top's die follows from the lane's abstract at
648.000 x 250.560 um.

.. include:: spec_lane_datapath.rst

.. include:: spec_lane_shell.rst

.. include:: spec_top.rst

.. include:: spec_flow.rst

.. include:: spec_flow_top.rst

.. include:: spec_signoff.rst
