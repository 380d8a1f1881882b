pass-loop-precision-01
======================

Large LLRs still lose their sign on correlated channels at sigma^2 of a few LSB (``model_agreement``
in ``signoff/pending``), and the lane is over the floorplan check's utilisation bound
(``lane_floorplan_check``). This run measured what the known mends of the first would cost in the
second. No layout was run and nothing of it is merged into the design.

What was run
------------

* Model experiments on the operation list of ``model/lane_program.py`` at e109a57, with extra
  fraction bits per group of results, block exponents per pass and wider words. The experiment
  scripts were scratch files and are not kept. Each was judged on the committed cases of
  ``make model-agreement`` and on a draw of 4,030 Kronecker REs of its own (seed 5, 582 of them
  above a condition number of 1,000, 3,021 large LLRs there), on which the design at e109a57 gives
  27 large LLRs of the wrong sign or 0.
* The pass loop's results in 22-bit words, written into the model and the scheduler (branch
  ``pass-loop-22``, commits 9c36e49 and 267f6fc) and into the lane RTL (commits 205ab3c and 3984a3d
  on the same branch, for 9c36e49). The branch was not kept in this repository.
* ``python3 model/fixed_point_study.py`` (seed 11, 100 REs a point) with ``scripts/check_widths.py``
  on the 22-bit model and on the model of a715869, the last commit before the Gram exponent.
* Lane synthesis (``make lane-synth NUM_CORES=4``) of e109a57 and of four throw-away RTL variants.

Where the precision goes
------------------------

============================================================  ======================  ==========
change to phase B (inversion)                                 committed cases          seed 5
============================================================  ======================  ==========
none (e109a57)                                                45 of 41,682             27
every result 2 / 3 / 4 more fraction bits, range kept         5 / 0 / 0                3 / 1 / 0
4 more bits on every group of results but one                 \-                       0 to 9
block exponent per pass and kind, from the actual maxima      \-                       1
the same, the Schur block's taken one pass late               \-                       0
block exponents from bounds known when the results are made   1 of 41,682              2 to 3
the same, with every result 1 more fraction bit               0 of 41,682              0
22-bit words, model of branch ``pass-loop-22``                0 of 41,682              0
============================================================  ======================  ==========

With one group left at 18 bits the seed-5 draw gives 9 misses for the new cross entries, 5 for the
products of the cross columns, 4 for the cross updates and 2 each for the new inverse entries and
the pivot's inverse. The products of the Schur columns or the Schur updates left alone give none,
and the wide inverse needs no more bits. A block exponent can be read in time only from bounds
(the row entries of the pass and the pivot exponent, or the previous pass's Schur diagonal), and
those bounds lose one or two bits to the actual maxima. With one more fraction bit on every result
(19-bit words) they meet the rule on both sets, the fewest extra bits of any combination found. This
was emulated only: neither the exponent logic nor its operations were written, and its area is not
known.

The 22-bit model keeps G in Q15 and reads it in the first pass only. The Schur and cross entries
are Q19, the new inverse entries Q15, the products before the reciprocal of passes 2 to 4 Q18, and
the later pivots' floor is sigma_s shifted by the same 4 bits. The schedule, interval, passes and
latency do not change (``python3 model/scheduler.py``). At 8 multipliers units 0 to 3 need 22 x 22
multipliers and unit 4 22 x 18, and the accumulators grow from 41 36 41 58 58 39 39 39 bits to
49 44 49 58 58 40 39 39. The lane RTL on the branch matches the model bit for bit in
``make function-units`` (681 REs, also at 9 to 12 multipliers) and passes sign-off's function
checks at both levels (lock, design, bench, coverage, mutants), with the top bench's rate of
47.76 M RE/s and latencies of 190 and 261 cycles. Its mutant figures are 26 of 30 at each level
(27 of 30 on main); the lane's new survivor is a bit of unit 0's saturation mask that its 41-bit
accumulator made the sign bit before. The branch's lane was synthesised but not timed or laid out.

Width study
-----------

=====================================  ===========  ===========  ===========  ===========
formats                                0.7 random   0.7 cancel   0.9 random   0.9 cancel
=====================================  ===========  ===========  ===========  ===========
a715869, before the Gram exponent      +0.7%, 44    -0.4%, 0     +2.6%, 31    +1.2%, 34
e109a57                                +0.5%, 19    -0.1%, 0     +1.5%, 50    +1.1%, 30
22-bit words (9c36e49)                 +0.6%, 4     +0.4%, 0     +0.8%, 38    +0.4%, 15
the same, W in Q14, wide 34 bits       +0.6%, 0     +0.4%, 0     +0.7%, 14    +0.4%, 0
=====================================  ===========  ===========  ===========  ===========

Each cell is the pooled excess of the bit error rate over the reference and the results held with
the reference in range. The last row (267f6fc, model only) meets the 31 holds at 0.9. Against
a715869 it is worse in five figures: 0.7 with cancelling symbols (+0.4% against -0.4%) and the
i.i.d. rows QPSK 10 dB (135.5 bit errors against 135), 16-QAM 10 dB (833.5 against 832.5), 64-QAM
25 dB (413 against 410.5) and 256-QAM 28 dB (803.5 against 792.5). Without the Gram exponent the
22-bit model misses 3 large LLRs of the committed cases, so the exponent stays.

Area
----

Synthesised logic without the four memories, from ``synth_stat.txt``. The utilisation is estimated
from the CI lane of 5e0d1e4 (55.4% at 9,833 um2 of placed cells) in proportion to the synthesised
area. The check's bound of 55.0% is about 9,249 um2 of synthesised logic.

=============================================  ============  ================  ===========
variant                                        logic (um2)   change (um2)      utilisation
=============================================  ============  ================  ===========
e109a57                                        9,334.7       \-                55.4%
Gram exponent removed (t tied to 0)            8,849.0       -485.7            53.2%
22-bit words, units 0 to 4 22 x 22             10,518.9      +1,184.2          60.7%
22-bit words, units 0 to 4 22 x 18             9,886.0       +551.3            57.9%
branch ``pass-loop-22`` (205ab3c)              10,327.1      +992.4            60.0%
e109a57 with yosys ``synth -booth``            9,703.9       +369.2            \-
e109a57 with ABC's area script                 9,988.4       +653.7            \-
=============================================  ============  ================  ===========

The Gram and 22-bit variants above the branch are throw-away edits for an area figure only (the schedule tables and
static shifts as on e109a57). The branch's lane has 22 x 22 multipliers on units 0 to 3 and 22 x 18
on unit 4, as its schedule needs, and 78,732 logic cells, over the 78,000 of sign-off's ``size``
check (``signoff run ... --only size`` fails on it and passes on its parent commit with 70,991).

The Gram exponent's logic is 530.9 um2 of lane_engine's 2,166.0 um2 (518 um2 came out when it was
removed), more than the 390 um2 that ``signoff/pending`` gave. The same RTL synthesises to the same
netlist on every run, but a module's area moves by up to 60 um2 when an unrelated part of the
design changes: lane_demapper read 550.4, 542.7, 538.3 and 495.1 um2 in four runs with its RTL
unchanged, with the same ABC input apart from the order of its nets. That is the untraced
+54.5 um2 of the CI lane at 5e0d1e4.

Within lane_mac unit 0 (792.4 um2 at e109a57) the partial products take 244.9 um2, the operand
multiplexers and registers 138.1, the term, addend and shift stage 132.6, the accumulator 132.3, the
scaling and saturation 55.6 and the schedule's control word 49.0. Within lane_engine (2,166.0 um2)
the register file takes 809.0, the Gram exponent 530.9, the dynamic shift values 234.7, the context
copies 211.1 and the 512-bit input register 149.8. Both splits count flops by name and each
combinational cell in the input cones that hold it, from the synthesised netlist.

Result
------

The 22-bit pass loop mends the agreement on every committed case and, with the wider inverse,
meets the width study's holds, but it costs about 5 points of the frozen outline and takes the lane
over sign-off's cell limit, and removing the
Gram exponent gives back 2.4 of them and brings back agreement misses. No variant measured here
meets the agreement rule and the utilisation bound together, so none was merged, and
``model_agreement``, ``correlated_widths`` and ``lane_floorplan_check`` stay in
``signoff/pending``.
