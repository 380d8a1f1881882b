pass-loop-precision-03
======================

The per-pass Schur exponents with 19-bit pass-loop words meet the agreement rule but did not fit
the lane: 1,147.5 um2 more logic, about 5 points of the frozen outline, and over sign-off's size
limit (``pass-loop-precision-02``). This run merged them with the shorter schedule, mended two
faults that the merge exposed, and chose a cell list and an ABC script that bring the lane back into
its outline and under the size limit. The lane was laid out through detailed routing. No level was
signed off.

What was run
------------

* The model, scheduler, cases and lane RTL of the Schur exponents (commits 497e0cf to a758d8c) with
  the scheduler's offset-unit wait (0e65503 to 5ad68a6), ``make schedule``, ``make function-units``,
  ``make function-lane``, ``make model-agreement`` and ``make correlated-widths``.
* ABC on the lane's module inputs (the ``abc_modules`` parts that ``synth_parallel_abc.tcl`` writes)
  with cell lists and scripts side by side, summed over the modules, then ``make lane-synth``,
  ``signoff run --only size``, the CI lane (``LANE_VARIANT=ci lane-global-place`` and its floorplan
  check) and ``make lane-place`` for the candidates, at ``NUM_CORES=4`` in working clones.
* The lane of the chosen list through ``make lane-route`` (``NUM_CORES=4``, ``ROUTE_CORES=8``) in a
  working clone at the RTL, schedule and flow settings of 75b1183. Commit 7c188a5 later renamed the
  context's Schur exponent registers, which changes no logic.
* ``make ci`` on a clean clone with an empty home folder.

Faults found in the merge
-------------------------

* With the 164-cycle schedule, ``lane_engine_tb`` failed one extreme RE (RE 186, layer 1's LLRs of
  the wrong sign). The pair of ``m_4_11_re`` issued at tau 94 on units 0 and 1 forms
  (-2^18)(-2^17) = 2^35 on unit 1, whose accumulator the scheduler had sized at 36 bits from the
  operations that unit leads. The term wrapped, the inverse exponent rose by one and x_1 saturated.
  The scheduler now sizes a pair partner for the product it forms, and its proof checks it
  (1642a17). Units 1 and 3 grow to 38 bits at every count. The self-test holds a case with the old
  sizing that the proof must catch.
* Icarus Verilog, which ``make reset-xcheck`` runs, rejected the three-dimensional packed
  ``ctx_schur`` with variable indices and the index of a function's result, so the check failed to
  compile at both levels in ``make ci``. The exponents are now ``ctx_d2`` and ``ctx_d3``, packed
  like ``ctx_t`` (7c188a5).

Cell list and ABC script
------------------------

ABC's sums over the modules of the mend's RTL (``synth_cells`` counts every cell, sign-off's size
limit of 78,000 applies to the logic cells, buffers and ties aside):

=========================================  ===========  ===========  ====================
cell list, ABC script                      logic um2    synth cells  note
=========================================  ===========  ===========  ====================
platform list, speed script                10,466.6     86,580       \-
platform list, no buffering                9,996.4      80,687       \-
fractional cells, speed script             8,639.0      84,448       79,482 logic, FAIL
fractional cells, no buffering             8,263.5      79,544       \-
no xp33 cells, no buffering                8,654.9      81,234       \-
no NAND2 or NOR2 xp, no buffering          8,567.1      77,803       \-
no XNOR2 or XOR2 xp, no buffering          8,535.9      80,084       \-
two-input xp cells out, no buffering       8,623.5      75,485       this list
area script, fractional cells              9,085.5      102,602      \-
=========================================  ===========  ===========  ====================

On two modules (``lane_engine`` and unit 0), ``&nf -p``, ``&nf -p -a`` and ``&nf -R 10`` moved the area
by at most 0.5%. A delay target of 1,000 ps in place of 1,162.57 ps changed nothing with this list
and gave 2.8% less area with every fractional cell. In the flow (``make lane-synth``, sign-off ``size``, CI's lane and the full
flow's placement):

=========================================  ===========  ===========  =========  ==========
lane                                       logic um2    logic cells  CI lane    placed
=========================================  ===========  ===========  =========  ==========
main's RTL, platform list                  9,334.7      \-           55.4%      54.7%
mend, fractional cells, no buffering       8,046.6      76,721       49.3%      50.9%
mend, this list, no buffering              8,639.0      75,413       51.8%      53.3%
=========================================  ===========  ===========  =========  ==========

The floorplan check holds the placed utilisation to 53% within two points on both sides, so every
fractional cell leaves the lane under 51% in the outline frozen at RTL freeze. The two-input NAND,
NOR, XOR and XNOR are the most used fractional cells, and leaving them out gives the lane back 592 um2
of logic in the flow, with 1,308 fewer logic cells. Main's RTL with every fractional cell placed at 48.8% with ABC's buffering
and 48.4% without, with setup -5.3 ps and +1.8 ps at placement against +41.1 ps with the platform's
list.

Layout of the lane
------------------

``make lane-route`` at ``NUM_CORES=4`` and ``ROUTE_CORES=8``, with ``make ci`` and the function
checks beside it for part of the time. The placed lane is in ``pass-loop-precision-03-lane-placed.png``
(``make lane-picture``).

==================  ========  =================================================================
stage               minutes   result
==================  ========  =================================================================
synthesis           4         8,639.0 um2 of logic, 75,413 logic cells
floorplan           5         repair at the floorplan could not repair every setup path
global placement    15        CI's variant of this stage: 51.8% (cells 9,011 um2)
detailed placement  4         53.3% (cells 9,344 um2 with taps), 77,050 cells, 8,243 flops,
                              setup -2.4 ps (TNS -7.3 ps) at SS, hold +8.3 ps at SS, SLVT 0.5%
clock tree          9         setup -0.5 ps at SS, hold +32.7 ps at SS and +12.7 ps at FF
global route        35        0 overflow after 12 extra iterations (``release-2.0-attempt-5``:
                              5), 39.2% of the routing resources used; repair of 266 setup
                              endpoints to +0.19 ps and of 336 hold endpoints to the 15 ps
                              margin, +0.2% area
detailed route      128       stopped in its 13th pass with 6 violations, unchanged since the
                              9th (26,357, 4,309, 3,585, 123, 17, then 7 and 6)
==================  ========  =================================================================

The first pass of the detailed router left 26,357 violations against 20,545 in
``release-2.0-attempt-5``, and the second 4,309 against 2,633, with a peak of 25.7 GB. The last
six are:

* five M6 spacing violations of ``clknet_0_u_queue/even_clk``, the root net of the queue's
  even-beat clock, against the reserved M6 tracks over ``u_queue/g_bank[1]``. The clock tree gives
  194 of its nets a non-default rule of double spacing, and the global route had the clock nets on
  M4 to M6. Between two reserved tracks (every third M6 track) no track keeps double spacing from
  both, so such a net cannot be legal on M6 in the lane,
* one M1 spacing violation between the outputs of two abutting fractional cells, ``MAJIxp5`` and
  ``NAND5xp2`` in ``u_inverse_exponent``, the kind of pin access for which the platform's list
  keeps the fractional cells out.

No ECO, extraction or sign-off ran on this lane. The detailed route took 128 minutes at 8 threads
against 77 minutes at 14 in ``release-2.0-attempt-5``.

Clock nets on M4 and M5 only
----------------------------

The clock tree stage and the global route ran again with the clock nets held to M4 and M5 (commit
63919d6, ``MAX_CLK_ROUTING_LAYER``). The global route reached 0 overflow after 21 extra iterations
(12 with M6) and 639,468 um of wire (619,268 um). Its setup repair ended at +0.07 ps, but hold came
to -143.9 ps with the 15 ps margin at 915 endpoints, the worst on ``u_queue/even_beat[36]``, whose
clock is the even-beat clock above, against -34.3 ps at 336 endpoints with M6. The misses point to
a later clock at the queue's registers, but the clock latencies were not reported. The run was
stopped in the hold repair and the setting taken back in the commit after it, so the lane's clock
nets route on M4 to M6 as before, and the M6 spacing of the clock nets' rule against the reserved
tracks is still open.

Function and checks
-------------------

* ``make schedule``: the proof passes at 8 to 12 multipliers, with 164, 163, 155, 129 and 135
  cycles from ``re_take`` to ``result_valid`` (main 168, 174, 161, 141 and 140) and the interval of
  72 cycles at 8.
* ``make function-units`` at 4759a17: 684 REs (the extreme set with four REs added for lane mutant
  1), 0 mismatches, latency up to 164 cycles. ``make function-lane`` at 4759a17: bench 11 of 11,
  99.68% of lines and 97.91% of branches, 27 of 30 mutants and 20 of 20 in control logic
  (survivors 3, 10 and 15), lane latency 170 cycles in the lane bench.
* ``make model-agreement``: PASS, all 41,682 large LLRs of the REs inside the rule agree in sign.
* ``make correlated-widths``: 5 misses, the in-range holds 6, 21 and 7 and the i.i.d. rows QPSK at
  5 dB and 64-QAM at 20 dB against release 1.1 (``correlated_widths`` in ``signoff/pending``).

``make ci`` on a clean clone at 7c188a5 with an empty home folder passed in 22.7 minutes, beside
this run's global and detailed route. At the top its bench read 47.76 M RE/s, 186 cycles of
idle-lane latency and 257 loaded (release 1.1: 190 and 261, bounds 236 and 307), with 27 of 30
mutants (19 of 20 in control logic, survivors 4, 16, 30 and 104). The same run at 4c9f7da had
failed ``reset-xcheck``, which 7c188a5 mends (above).
