Run z-format-01: the lane with z in Q15 as a 19-bit word placed beyond the floorplan check's bound
=====================================================================================================

What was run
------------

``make kit`` and ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit c13db49, with an
empty build folder. That commit held the matched filter z in Q15 as a 19-bit word (range 8), from
Q13 in 18 bits. The run was stopped by hand during the lane's global route, 20 minutes in, once the
placed lane's utilisation had been read. The top was not started, and no check of ``make signoff``
finished.

Why
---

Commit c13db49 mended the Kronecker regression RE T (layer 2 LLR 0 and layer 3 LLR 0 came out 0
against +3.64 and -2.98), where the rounding of z in Q13 gave about 93% of the error of x. In the
schedule package it made 35 of the 44 word registers 19 bits (22 before) and took the accumulators
of units 3 and 4 from 59 to 60 bits. The lane's outline is fixed, and the floorplan check holds its
placed utilisation within two points of 53%. Release ``release-2.0-attempt-6`` placed it at 54.8%.

Result
------

========================================  ====================  =========================
figure                                    c13db49 (z in Q15)    release-2.0-attempt-6
========================================  ====================  =========================
lane cells, synthesised                   77,742                76,820
synthesised area (um2), macros included   11,595.8              not recorded
flops, synthesised                        8,502                 not recorded
placed utilisation                        55.01%                54.8%
placed cell area (um2)                    9,745                 not recorded
placement repair, setup at SS             -9.9 to +0.9 ps       not recorded
after the tree, setup SS / hold FF        +2.2 / +14.9 ps       not recorded
global route overflow                     0 (15 extra passes)   0
========================================  ====================  =========================

The utilisation was read from the lane's ``placed.odb`` with the floorplan check's own count
(standard cells and taps plus macros over the core, fill left out) in an openroad session of its
own: 9,745 um2 of cells and 2,809 um2 of macros over a core of 22,821 um2. The check itself did not
run, because the stage that it reads, the final lane, was not reached. At 55.01% it fails by 0.01
point, since it compares the unrounded figure.

Diagnosis and what followed
---------------------------

The 19-bit z registers, their write paths and the wider accumulators add 22 flops and 78 um2 at
synthesis and 52 um2 at placement, and the lane had 50 um2 below the bound. The model's study runs
for the alternatives (seed 11, ``python3 model/fixed_point_study.py``, with the model edits not
kept) had given z in Q14 with 18 bits the same range of 8, RE T mended (+3 and -3), the same
in-range holds, a fourth i.i.d. row worse than release 1.1 by 1.5 bit errors, and no register or
accumulator bit. The next commit takes that format, and the datapath specification ("Choice of
formats") gives both sets of figures.
