Top ECO step 01: the ECO's detailed route pass by pass (stopped, not adopted)
=============================================================================

Run
---

A scratch build with the routed top of sign-off run ``signoff-01`` (its ``5_route.odb`` and
``5_route.sdc``) and the routed lane's views, ``make top-eco`` at 14 router threads on the flow of
commit b927f06 with one change in ``flow/scripts/routed_eco.tcl``: instead of the router's own
schedule, ``detailed_route -single_step_dr``, one pass with the schedule's first arguments in its
incremental mode (``step_dr 7 0 3 8 0 8 0.95 3 1``: only nets without wires are routed), then the
schedule's repair passes (its iterations 3 on, which rip up only around violations) until none
was left, then ``step_end``.

The ECO's repair was the one of ``signoff-02`` (same database and constraints): 8 port registers
given delay cells, 2 cells swapped to a faster Vt, 64 hold buffers, 164 nets routed again.

Why: on ``signoff-01`` the router's own schedule spent 20.6 and 19.6 minutes on its first two
passes over the whole die (both in the incremental mode, since the database is routed), and 3
minutes a pass after them.

Result
------

==============================================  ===================  ===================
pass                                            own schedule         stepped
                                                (``signoff-02``)     (this run)
==============================================  ===================  ===================
pass 0 (incremental)                            22.2 min, 491 left   14.2 min, 491 left
pass 1                                          17.6 min, 156 left   repair pass: 40% in
                                                (incremental)        17 min, 401 left
pass 2                                          2.9 min, 155 left    \-
passes 3 on (repair)                            about 3 min each     \-
==============================================  ===================  ===================

The first pass matched the schedule's (491 violations; its shorter time came from a machine with
less else running). The first repair pass, which starts from 491 violations rather than the 155
that the schedule's second and third passes leave, had done 40% of the die after 17 minutes, so
the stepped route would not have been shorter. The run was stopped there, and the ECO keeps the
router's own schedule.
