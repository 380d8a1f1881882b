pass-loop-precision-02
======================

The agreement rule still fails on correlated channels (``model_agreement``) and the lane is still
over the floorplan check's bound (``lane_floorplan_check``). This run tried one exponent per pass for
the Schur block in the model, two cheaper forms of the Gram exponent in synthesis, and the Gram
exponent from G's exact diagonal in the scheduler. Nothing of it is merged into the design, and no
layout was run.

What was run
------------

* The model and scheduler at bf105f1 with a Schur exponent per pass (below), with 18-bit and with
  19-bit words in the pass loop, and the lane RTL of the 19-bit form, synthesised
  (``make lane-synth``) and checked against the model (``make function-units``,
  ``make function-lane``). All of it was written in a working clone and is not in this repository.
* ``GRAM_WINDOW`` of 3 and of 2 bits (the Gram exponent's window on each part of H), with the
  schedule package and the committed cases regenerated and the lane synthesised
  (``make lane-synth NUM_CORES=4``), ``make model-agreement``, ``make function-units``,
  ``make function-lane`` and ``python3 model/fixed_point_study.py`` on each.
* A scheduler probe of the Gram exponent taken from G's exact diagonal sums.

Each agreement figure is from ``make model-agreement`` on the committed cases, and each draw figure
from 4,030 Kronecker REs of the model's own (seed 5, 582 of them above a condition number of 1,000,
3,021 large LLRs there), as in ``pass-loop-precision-01``.

Schur exponents
---------------

The Schur block shrinks pass by pass, by 2^4 to 2^11 at pass 4 on the draw's REs above a condition
number of 1,000, while its word's format stays fixed. Every value of the pass loop therefore
carries an exponent of its own, the extra fraction bits over its kind's static format, and each
consumer removes it in its output and addend shifts:

* d1 is taken at entry from the Gram bound and t, d2 to d4 by a leading-one detection over the
  current Schur diagonal (three, two and one registers) before passes 2 to 4,
  d_p = min(14, d_(p-1) + max(0, 15 - L)) with 18-bit words (16 with 19),
* Schur updates take d_p, products of Schur columns d_(p-1), new cross entries half of d_p, cross
  updates and cross products the exponent that their column was made with, and new inverse entries
  min(6, max(x + c + 4, -9 - c)) from the cross entry's exponent and the pivot scale c,
* the pivot exponent is the reciprocal's less d_(p-1), and the reciprocal's floor is shifted by
  d_(p-1),
* 1/p is in a format of its own (Q16); in main's format it stays below 2^12 in an 18-bit word.

In a positive definite Schur block no entry exceeds the largest diagonal and no diagonal rises
from pass to pass, so the exponents of the Schur updates, the new cross entries and 1/p cannot make
a word saturate. The cross updates and cross products have no such bound in the exponents, since
the cross entries grow with the inverse's diagonal, and they keep the room that main gives them.

===================================  ============  ============  ==========  ===============
design                               agreement     draw seed 5   seeds 6, 7  holds 0.7/0.9/0.9c
===================================  ============  ============  ==========  ===============
main (bf105f1)                       45 wrong      27 wrong      14, 22      19 / 50 / 30
Schur exponents, 18-bit words        0             0             0, 0        0 / 41 / 7
Schur exponents, 19-bit words        0             0             0, 0        6 / 21 / 7
===================================  ============  ============  ==========  ===============

"Holds" are the width study's results of G, z, the inverse and the filter held at saturation with
the reference inside their range, at correlation 0.7 and 0.9 with random symbols and at 0.9 with
cancelling ones. The draws of seeds 6 and 7 were not used to choose the scheme. On the draw of seed 5
the mean LLR error falls from 0.673 to 0.369 (18 bits) and 0.338 (19 bits), and no result of the
pass loop saturates.

With 19-bit words the width study's in-range holds at 0.9 with random symbols come to 21 (at most 31
is the target), but five figures are still worse than at a715869, the model before the Gram
exponent: i.i.d. QPSK at 5 dB (328 bit errors against 327.5), 16-QAM at 10 dB (833.5 against 832.5)
and 256-QAM at 28 dB (799.5 against 792.5), the pooled excess at 0.7 with cancelling symbols (+0.4%
against -0.4%) and the holds outside the range at 0.95 with cancelling symbols (12 against 11).
The study's own check fails on the three hold rows and on the i.i.d. rows QPSK at 5 dB and 64-QAM at
20 dB against release 1.1.

The schedule proof passes at 8 to 12 multipliers with the interval of 72 cycles at 8, but as first
scheduled the latency from ``re_take`` to ``result_valid`` at 8 multipliers grows
from 168 to 176 cycles. The Norm before pass 2 reads all three diagonals of the second Schur block,
so g_22 and g_33 gate pass 2, and the next RE's inversion took 31 of the 36 slots of the filter's
two offset units inside the filter's window (25 of 30 on main). Letting an inversion product take
an offset unit only after it has waited 5 cycles for another unit (at 8, 9 and 11 multipliers; at
10 and 12 any wait leaves no schedule, so none is applied) gives, with the model's values unchanged on every committed RE word:

===========  ====  ===========  ==================  =========  ==================
multipliers  T     latency      passes              main       main's passes
===========  ====  ===========  ==================  =========  ==================
8            72    164          12, 18, 18, 24      168        15, 22, 14, 21
9            64    163          12, 19, 12, 21      174        12, 19, 14, 19
10           56    155          12, 12, 13, 19      161        12, 12, 13, 19
11           52    129          10, 13, 10, 19      141        10, 15, 10, 17
12           48    135          10, 11, 10, 17      140        10, 11, 10, 17
===========  ====  ===========  ==================  =========  ==================

d4 is read by no formula, so its Norm can go. With the field lookups computed once, the scheduler
runs in 13 s (main 1 min 54 s).

The lane RTL of the 19-bit form uses the inverse exponent unit three more times a RE, with
sources by operation and a mode that adds d_(p-1) and clamps, keeps d1 to d3 in each of the three
context copies (d4 has no reader), forms 55 dynamic shift formulas against 36 (the 35 of the pass
loop on 5 bits), corrects the pivot exponent in each copy, shifts the reciprocal's floor, and has
19-bit operands on units 0 to 4 and 19-bit register words for the pass loop. With the schedule at
176 cycles it matches the model in ``make function-units`` (680 REs, 0 mismatches) and in
``make function-lane`` (bench 11 of 11, coverage 99.67% of lines and 97.89% of branches, 26 of 30
mutants and 20 of 20 in control logic; main 27 of 30). Its synthesis:

============================  =========  ==========  =========
module                        main       19-bit      change
============================  =========  ==========  =========
lane_engine                   2,166.0    2,601.0     +435.0
lane_mac, 8 units             5,529.8    6,098.5     +568.7
lane_inverse_exponent         127.1      202.6       +75.5
lane_reciprocal               207.1      261.1       +54.0
lane_demapper, RTL unchanged  550.4      564.8       +14.4
queue, LLR return, top        754.3      754.3       0
lane logic                    9,334.7    10,482.2    +1,147.5
============================  =========  ==========  =========

That is about 5 points of the frozen outline, and 80,624 cells against sign-off's size limit of
78,000 (``signoff run --only size`` fails). In ``lane_engine`` the dynamic shift values grow from
216 to 591 um2; in unit 0 the 19 x 19 partial products add 40 um2 and the wider addend, accumulator
and shift stages about 50. Sign-off's ``rtl``, ``equiv`` and ``gatesim`` checks, timing and
placement were not run on it. The mutants that survive are unit 0's saturation mask bit 40, a bit
of the new Norm mode's leading-one encoder, bit 5 of the Gram bound and a carry bit in unit 6.

Gram exponent window
--------------------

Synthesis of unchanged RTL repeats bit for bit here. Reversing two independent assignments in
``lane_engine``, which changes no function, moved main's lane logic by -62.8 um2 (``lane_demapper``
550.4 to 506.0 um2), so each variant was also synthesised with that edit.

======  =======================  ==================  ===========  ============================
window  lane logic (um2)         change              agreement    width study
======  =======================  ==================  ===========  ============================
4       9,334.7 / 9,271.9        \-                  45 wrong     holds 19 / 50 / 30
3       9,178.3 / 9,169.9        -156.4 / -102.0     46 wrong     holds 35 / 52 / 31, i.i.d. 16
2       9,078.0 / 9,081.1        -256.8 / -190.8     61 wrong     holds 45 / 56 / 35, i.i.d. 16
======  =======================  ==================  ===========  ============================

The second figure of each pair is with the reordered assignments. Scaled by CI's placed cells
(9,833 um2 for 9,334.7 um2 of logic), the windows of 3 and 2 bits would place at about 54.7 to
54.9% and 54.2 to 54.5%, against the bound of 55.0% (an estimate; nothing was placed). Both
variants pass ``make function-units`` and ``make function-lane`` (interval 72, latency 174 cycles,
27 of 30 mutants, the same survivors). Both make agreement worse, and both bring 16 results held in
range into the i.i.d. row 64-QAM at 20 dB, which has none at 4 bits.

Gram exponent from the exact diagonal
-------------------------------------

G's diagonal entries are never multiplier operands (the first reciprocal reads g_00, and g_11 to
g_33 are addends of pass 1's Schur updates), so they could be held exact in wide registers and t
taken from them by one leading-one detection, in place of the window bound. The scheduler cannot
place it:

* with the four diagonal sums first and every other sum rounding after t, phase A at 8 multipliers
  needs 31 idle slots against 24 spare (one unit must carry two diagonal sums), at 9 and 12 phase A
  already fills every slot, at 10 no start of the inversion passes the proof, and at 11 the latency
  is 152 cycles against 141,
* holding z and G's rows 1 to 3 exact as well, so that only row 0 rounds with t, schedules at 8
  multipliers with 165 cycles of latency and a third offset unit, and at 11 with 142 against 141,
  but not at 10 or 12,
* the round bit enters with a sum's first term, so a sum that rounds with t must wait for it from
  its first cycle.

Exact t would be one above the window bound on 83 of 400 random lane engine REs and never by more.

Width study against a715869
---------------------------

In 7 rows of a715869's width study the fixed-point design made fewer bit errors than the
double-precision reference: i.i.d. QPSK at 0 dB (540.5 against 541.0), 16-QAM at 10 dB (832.5
against 833.0), 64-QAM at 20 dB (929.0 against 930.0) and 25 dB (410.5 against 412.5), 256-QAM at
25 dB (1,267.5 against 1,274.5), the review row (130.0 against 130.5) and 0.7 with cancelling
symbols (4,238.5 against 4,256.0). A design that equalled the reference would read worse than
a715869 in each of them. Main is worse than a715869 in 10 figures, and in 4 of them it equals or
beats the reference (i.i.d. QPSK at 0 dB, 256-QAM at 25 dB, the review row and 0.7 with cancelling
symbols).

Result
------

Per-pass Schur exponents meet the agreement rule on every set measured, and with 19-bit words
also the width study's holds at 0.9, with a schedule that is shorter than main's at every
multiplier count. Their RTL costs 1,147.5 um2 of lane logic, about as much as the 22-bit words of
``pass-loop-precision-01``, while the lane is already over its bound, and the Gram exponent's window
gives back at most 257 um2, only at a cost in agreement. Neither report is closed by this run.
