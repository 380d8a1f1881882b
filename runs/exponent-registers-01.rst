exponent-registers-01
=====================

``make signoff`` at 73ac312 failed the lane's setup at SS by 646.4 ps, on 54 endpoints, and at TT by
154.1 ps. Every failing path ran from ``u_engine/phase_copy`` or a context register through the
copy multiplexer, the pivot subtraction, the growth, the x, w and t rules of the cross exponents and
a formula's adders into a multiply-accumulate unit's ``shift_s3`` or ``add_amount_q``. The same
report listed six pins of ``u_inverse_exponent`` at 0.374 ns of slew at SS against 0.32 ns, one M1
spacing violation between two cells of ``gen_mac[3]``, and records of the bench latency, the cell
area and the setup slack that no longer matched. This run moved the cross exponents' chain into
registers (commits 5ff5f83 and 618a2dd), gave the clock tree's rule the reserved layer's own
spacing on M6 (a11c4f6), and added an M1 separation to the lane's ECO (e990187).

What was run
------------

* ``python3 model/scheduler.py`` and ``--self-test``, ``make function-units`` and ``make
  reset-xcheck`` after each change of the engine.
* ``make lane-synth`` and ``signoff run --only size`` at each version of the RTL, and ``make
  lane-place`` at the first version and at 618a2dd.
* ``make ci`` on a clean clone with an empty home folder at 618a2dd.
* ``signoff run --only bench --record`` at both levels and ``--only size --record`` on the lane, at
  618a2dd, which renewed those figures in ``runs/signoff.csv``.
* ``make lane-views`` at e990187, from the clock tree on (section "Layout" below).

Cause and fix
-------------

The formulas of the pass loop were sums over the cross, inverse-entry and product exponents, and
each of those a chain of clamped sums over the context: x31 follows x21, and the products of pass 4
follow x31. The whole chain sat between the context registers and the units' shift registers, about
twice the clock period at SS.

The engine now holds those exponents in registers. Each is formed from the context copy that the
phase-B table names for the cycle and from the registers of the exponents in its own rule, so a
formula is a sum of two to four registers in the cycle of the shift. The context's exponents and
x21, x32, w21, w32, w43, t211, t322 and t433 read the context one cycle ahead of the shift, x31,
w31, t311 and t312 two, and w41, w42 and the products t411 to t423 up to three. The scheduler reads
each context field that many cycles ahead (``field_leads``), and names the RE's copy in the phase-B
table for each of those cycles.

A uniform lead of two cycles on every inversion formula did not schedule at 10 multipliers
(inversion 59 of 56 cycles). With the leads per field it schedules at every count, because the
fields read last before a pass, the cross headrooms h31, h41 and h42 and the pivot exponent,
enter the registers of that pass directly from the context.

The registers alone took the lane to 78,722 counted cells, over sign-off's bound of 78,000. Two
changes brought it down:

* The filter reads -w41, -w42 and -w43 from three registers that load the inversion's own w41, w42
  and w43 once a frame, in the frame cycle before the filter's first read (``FILTER_CAPTURE``).
  This removed the engine's second copy multiplexer and the filter's own cross and entry rules. The
  proof checks that the filter's last read comes before the next capture.
* The scheduler tries every order of phase A with and without the Schur priority, and keeps, of the
  lowest-latency schedules, the one with the fewest accumulator and register bits. At 8
  multipliers this keeps unit 2 at 41 bits, where the first version of the change gave it 47 (632
  cells).

Results
-------

==============================================  ====================  ====================
figure                                          73ac312               618a2dd
==============================================  ====================  ====================
placement setup at SS before repair             -1,140.8 ps           -70.9 ps (40 endpoints)
placement setup at SS after repair              -680 ps (stopped)     +0.8 ps
clock tree stage, setup SS / hold FF            \-                    +0.2 ps / +12.5 ps
lane synthesised cells / counted by ``size``    78,225 / passes       76,820 / 76,502
latency re_take to result_valid, 8 mult.        158                   160
lane bench latency (``bench_lane_latency``)     164                   166
top bench latency idle / loaded                 180 / 251             182 / 253
registers of the schedule at 8 mult.            40 + 6 wide           44 + 6 wide
accumulator bits at 8 mult., units 0 to 7       47 47 41 59 59 39...  47 47 41 59 59 39...
scheduler self-test cases, all caught           14                    16
mutants lane (whole / control)                  28 of 30 / 18 of 20   27 of 30 / 19 of 20
mutants top (whole / control)                   26 of 30 / 19 of 20   26 of 30 / 19 of 20
==============================================  ====================  ====================

The 73ac312 placement figures are those of run record ``cross-exponents-01`` at 05fe674's RTL,
whose lane engine is the same. At the first version of this change (formulas of the filter formed
for every copy, as before) the lane placed at -23.8 ps before repair and +0.5 ps after it, and
synthesised to 78,722 counted cells.

The engine's unit benches stay bit-exact (690 REs). They fail with the package of the previous
schedule on the new RTL (238 of 290 extreme REs) and with the capture one cycle late (221 of 290),
so they see a register read before it holds its RE's value.

``make ci`` at 618a2dd passed in 12 minutes beside ``make lane-place``. The lane's survivors
are 2, 10 and 18 of the whole draw and 103 of the control draw; the specification ("Surviving
mutants") traces each. Lane 95 of 05fe674 is no longer drawn.

Layout
------

The clock tree hook now sets the M6 spacing of each of the tree's 93 non-default rules to the
layer's own (32 database units), and keeps the double spacing below M6.

The global route reached 0 overflow after 18 extra iterations, with 657,446 um of wire and M2 the
fullest layer (61.5%). Its repair brought setup at SS to +0.09 ps over 262 endpoints and hold to its
15 ps margin at FF. The detailed route, at 14 threads, reached 0 violations in 8 passes (27,493,
4,319, 3,832, 113, 9, 6, 6, 0) in 46 minutes with a peak of 29.2 GB, and 500,829 um of wire. M6
had markers only in the first pass, where run ``pass-loop-precision-03`` kept five M6 spacing
markers of a clock root to its end; the last three passes before the clean one held two M1 spacing
markers, which the router cleared.

On the extracted wires of the routed lane the ECO read setup +20.7 ps at SS and hold -9.0 ps at FF
before its repair, with no slew or capacitance violation.

The ECO rerouted 229 nets on changed cells and 1,140 nets that meet a pin away from its access
point; its detailed route reached 0 violations in 7 passes, so the M1 separation found no marker.
After it, setup read +20.7 ps at SS and hold +7.1 ps at FF, with no slew or capacitance violation.
The ECO took about 30 minutes at 14 threads. The final report reads::

  cells 85996 (taps, fill and macros aside), area 10341.2 um2, flops 8444
  utilisation 57.6% (cells and macros over a core of 22821 um2)
  vt mix: LVT 80884, RVT 4121, SLVT 991 (1.2% SLVT)
  slow: setup WNS 16.1 ps, TNS 0.0 ps; hold WNS 28.6 ps, TNS 0.0 ps
  fast: setup WNS 225.6 ps, TNS 0.0 ps; hold WNS 6.7 ps, TNS 0.0 ps

Sign-off
--------

``signoff run signoff/mimodet_lane.toml -j 12 --record`` on that lane failed only because the rows
``mimodet_lane:rtl`` and ``mimodet_lane:clocks`` of ``signoff/pending`` no longer covered a failure
(``nothing fails under the pending row ...: remove the row``); every check passed. The rows were
removed and the run repeated without ``--record``::

  PASS  electrical   13 of 13 items passed, 192 s
  PASS  slack        36 of 36 items passed, 196 s
  PASS  routing      6 of 6 items passed, 707 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS mimodet_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==============================================  ====================  ====================
figure                                          73ac312 (report)      e990187
==============================================  ====================  ====================
setup at SS (sign-off)                          -646.4 ps, 54 ends    +16.1 ps
setup at TT (sign-off)                          -154.1 ps, 24 ends    met
slew at SS                                      6 pins over 0.32 ns   none over
routing violations                              1 (M1)                0
hold (sign-off)                                 \-                    +7.9 ps
cell area                                       10,643 um2            10,341 um2
IR drop                                         \-                    0.62% (4.32 mV)
power                                           \-                    42.3 mW
==============================================  ====================  ====================

The slew misses of 73ac312 were on pins of ``u_inverse_exponent`` in a lane whose repairs had
worked on 646 ps of setup misses; this lane's repairs reported no slew violation after the global
route, the ECO or the final extraction, and the cause of the earlier misses was not traced further.

Own checks on this lane: ``make lane-final-floorplan`` passes, ``make lane-scan-shift`` passes (16
chains, longest 528 flops), and ``make lane-output-ratio`` fails. Its smallest ratio of the lane's
early arrival to the view's arc is 0.8008 at SS, 0.8123 at TT and 0.8249 at FF, at ``llr_data[20]``
with 8 fF (418.6 ps against 522.7 ps at SS), below the top constraints' early derate of 0.86 on the
lane views. The lane's ports are buffered with the kit's HB3xp67 (216 of 220 port buffers), which
the lane's cell list allows, and each view arc rises by about 8 ps/fF at SS. The check's lane-side
arrivals do not change with the load it sets (0 of 206 arcs): an ``sta`` session on the signed-off
netlist and SPEF read 8.12 fF on ``output960/Y`` and 439.86 ps at ``llr_data[20]`` after ``set_load
1`` and after ``set_load 8``, so the lane constraints' ``set_load 8`` stays in force and only the
check's 8 fF figures compare like for like. The row ``lane_output_ratio`` in ``signoff/pending``
holds the miss. Neither the port buffers, the derate nor the check was changed in this run.

Not run: the top's layout and sign-off with this lane, the top's own checks, flat timing across both
levels and ``make handoff``. ``signoff run --only rtl`` on the lane's clock tree database (a copy of
``4_cts.odb`` in a temporary configuration) passed before the route, with 4 of 26,998 points on
random cycles.

