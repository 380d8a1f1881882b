cross-exponents-01
==================

A cross entry of the inversion kept the exponent half(d_p + 1) of the pass that made it through every
later update. In four reported REs at sigma^2 of 1 LSB (i.i.d. at condition numbers of 1,014, 423 and
751, Kronecker at 302) the update of pass 3 grew past the range that this left it (+-2), was held
at +-262,143, and whole layers came out at +-31 with wrong signs. The model at 2000993 gave the same
words, so every check passed. This run gave the cross columns, the new inverse entries and the
inverse products exponents from bounds of their own, in the model, the scheduler and the lane RTL
(commits 9b86aa6 to 6cf36b7). No layout was run.

What was run
------------

* ``python3 model/write_cases.py --agreement`` (``make model-agreement``), ``python3
  model/fixed_point_study.py`` (``make correlated-widths``, seed 11), ``make schedule``,
  ``python3 model/scheduler.py --self-test``, ``make function-units``, ``make reset-xcheck``,
  ``signoff run --only lock,design,bench`` at both levels, ``make lane-synth`` (``NUM_CORES=4``)
  and ``signoff run --only size`` on the lane, in a working clone.
* Probe scripts outside the repository: the model on 30,000 drawn REs a set at sigma^2 of 1 to 3
  LSB (i.i.d. Rayleigh at 25 to 45 dB, Kronecker at correlation 0.5 to 0.99 and 20 to 40 dB),
  counting held results of the pass loop and the wide inverse and LLRs of the wrong sign; and a
  double-precision sweep of the reported REs in the engine's scaled coordinates.
* ``make ci`` on a clean clone with an empty home folder.

Cause
-----

In the scaled matrix a cross entry of column k after later passes is bounded by
sqrt(G_jj (G^-1)_kk), which grows with the inverse's diagonal, and the fixed exponent did not
follow. In RE P column 2 measured 0.64 when made (range 2) and 2.8 after pass 3, whose pivot
exponent was -7. Static bounds from the pivot exponents alone were far too loose: in the Kronecker
RE at a condition number of 16,894 they asked for a range of 2^19 where the entries stayed below 0.2,
which would have cost seven fraction bits. A measured headroom per column and the growth that one
pass allows, half(3 - d_p - e_p) + 1 bits, follow the entries.

A first version kept the inverse update as conj(a) W. With cross exponents down to -5 its output
shift could fall below 1, and W's exponent had to be raised above its own bound to prevent it; the
width study then held one W of a noiseless RE at 0.9. The update now takes the product of the two
row-0 entries before the reciprocal, with an exponent of its own, and W narrows no more.

Results
-------

==============================================  ==================  ==================
figure                                          2000993             6cf36b7
==============================================  ==================  ==================
reported REs P to S, large LLRs that agree      27 of 47            47 of 47
reported RE U (Kronecker, condition 16,894)     1 of 2              2 of 2
reported RE T (Kronecker, condition 12,655)     6 of 8              6 of 8
drawn REs with a held pass-loop result          3 of 60,000         0 of 360,000
model_agreement, committed sets                 41,682 of 41,682    41,737 of 41,739
width study holds at 0.7 / 0.9 / 0.9 cancel     6 / 21 / 7          6 / 21 / 7
width study largest pooled excess up to 0.9     +1.2%               +0.9%
i.i.d. QPSK 10 dB bit errors (release 1.1 135)  135                 135.5
i.i.d. 256-QAM 28 dB bit errors                 799.5               800
products / unit slots a RE                      434 / 458           448 / 472
latency re_take to result_valid, 8 multipliers  164                 158
accumulator bits, units 0 to 4                  47 38 43 59 59      47 47 41 59 59
lane logic (synthesis)                          11,403.3 um2 [1]_   11,607.0 um2 [1]_
lane cells (sign-off size)                      75,413              78,225 synthesised, size passes
top bench latency idle / loaded                 186 / 257           180 / 251
==============================================  ==================  ==================

.. [1] with the four memories (2,751.9 um2); 2000993 synthesised again in a working clone.

The drawn REs at 6cf36b7 are twelve sets of 30,000 over the versions of the rules in these commits,
the last four sets (120,000 REs, 0 held) on the rules of cc95b61, which differ from the final ones
only in the upper limit of the inverse products (5, not 2), a limit that can cost fraction bits but
hold nothing. About one RE in 30,000 has a large LLR of 2 to 4 that comes out 0 or with the wrong
sign through rounding, with no result held, as RE T does; that rate did not change.

The lane's first RTL of the rules synthesised to 79,172 cells, over the bound of 78,000. Forming the
inversion's formulas and then the filter's three once each, from the copy that a phase table names,
and balancing the exponent unit's inputs to 3-bit selects brought it to 78,225 synthesised cells and
a passing size check.

Mutants
-------

``make ci`` at 6cf36b7 failed sign-off's mutants check at the top, 25 of 30 against 85%. Survivor 29
holds bit 3 of one input's leading-one position at 1 where lane 1's exponent unit takes the largest
of its six inputs. Drawn REs whose LLRs the model changes under that mutation, at each input and for
the comparison alone, now close the top's extreme run, four copies each so that every lane gets
one (05fe674). The top's check then passed with 26 of 30 and 19 of 20 in control logic. The lane's
check passed at both commits (28 of 30, 18 of 20); its new control survivors 95 and 103 are in the
writes of the cross headrooms.

Placement
---------

``make lane-place`` (``NUM_CORES=12``) at 05fe674's RTL in a working clone was stopped in the
placement stage's timing repair. Global placement reported 53.4% (12,217 um2). The repair found 79
endpoints with setup violations at SS, all of them the shift amounts of the multiply-accumulate units
(``shift_s3`` and ``add_amount_q``), which the new exponent formulas feed:

::

       0* | ... | -1140.750 |   -74712.7 |   -48774.0 |     79 | u_engine/gen_mac\[0\].u_mac/shift_s3\[4\]$_DFF_P_/D
     990* | ... |  -680.262 |   -46986.1 |   -33752.3 |     79 | u_engine/gen_mac\[0\].u_mac/shift_s3\[3\]$_DFF_P_/D

At 2000993 the same stage read -2.4 ps (run record ``pass-loop-precision-03``). The path runs from
the context registers and the phase-B copy through the pivot exponent's subtraction, the growth, the
rules of x and t and a formula's adders to the units' dynamic-shift multiplexers, in one cycle. The
lane cannot close at 860.16 MHz so: the parts of x, w and t that do not depend on the pass's pivot
exponent must be registered ahead of it, or the formulas pipelined with the schedule told of the
extra cycle. Neither is done.

Not checked
-----------

* No clock tree or routing.
* Sign-off's coverage and mutants ran only in ``make ci`` and in one top run; gatesim, equivalence
  and the other checks were not run.
* The engine's unit bench does not reach two limits of the new exponents. In a working copy of the
  RTL at the first version of the rules (before the inverse products), the limit of x at the q
  product's output shift (stored + 15, changed to + 14) and the cap of a headroom (15, changed to
  14) each changed no result of the unit bench's 690 REs. Neither was tried at 6cf36b7.
* The width study's seeds 12 to 14 were not run again.
