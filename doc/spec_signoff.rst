Sign-off
--------

The block is signed off by ``make signoff``, which starts from a clean checkout. It builds the lane
to GDS (``lane-final``) and writes the lane's abstract and timing views from its final database
(``lane-views``). The top is built up to its detailed route on the lane's early views, written
from the globally routed lane (``lane-early-views``), beside the lane's detailed route, and from
its ECO to GDS on the routed lane's views (``top-final``); its detailed route waits for the lane's
detailed route and ECO, for memory. It then runs the sign-off
command on ``signoff/mimodet_lane.toml`` and on ``signoff/mimodet.toml`` with every check, mode and
corner, each into its default folder under ``build/signoff``. The lane goes first, because the top's
``levels`` check reads the lane's run there. Our own checks follow, on what the command wrote.

Every item runs whatever the items before it gave, so that one miss does not hide the next. The
results go to ``build/checks/signoff``, one log and one exit status an item, and the summary at the
end prints a line for each level and each own check. ``make signoff`` then fails when

* either level's run fails (``SIGNOFF FAIL`` or ``SIGNOFF ERROR``),
* an own check fails and ``signoff/pending`` has no row under that check's key,
* a row of ``signoff/pending`` names an own check that passed, since the row must then go.

It ends in ``make signoff: PASS`` only when both levels give ``SIGNOFF PASS`` and every own check
passes, and in ``make signoff: OPEN`` when everything that failed is listed. The whole run takes
hours and stays out of CI: from a clean build folder, 2 h 4 min on this 15-core machine with a
peak of 40.2 GB in use (run ``release-1.1``, whose record gives each stage's start and duration;
``signoff-03`` took 2 h 10 min).

Own checks
~~~~~~~~~~

Each own check is a make target. Its key in ``signoff/pending`` is the target's name with
underscores, with no level and no colon. Each script prints one PASS or FAIL line and exits
non-zero on a miss. A check that cannot run (a missing file, an unparsed line, a crash or a time-out)
fails.

=====================  ==================================================  ==============================================
key                    what is held to its target                          reads
=====================  ==================================================  ==============================================
reset_xcheck           no control output unknown after reset (Icarus)      the RTL of both levels
bench_figures          inversion time, idle and loaded latency, RE rate    the top's bench logs, the scheduler's report
lane_final_floorplan   frozen outline, utilisation as placed, macro row,   the lane's final and placed databases
                       keep-outs, pin sides, routing layers, M6
                       reservation, chains
top_final_floorplan    lane row, channels, pins facing the spine, M6       the top's final database
                       tracks over the lanes
final_slvt_share       SLVT share of the lane and of the whole block       both final netlists
final_no_256x128       no 256x128 memory anywhere                          both final netlists and DEFs, the kit copy
lane_scan_shift        shift through the lane's 16 chains                  the lane's final netlist
top_scan_shift         shift through all 76 chains at the top's ports      both final netlists
top_flat_timing        setup and hold across both levels                   both final netlists and parasitics
ir_drop_split          static drop of the top and a lane together          both levels' sign-off reports
=====================  ==================================================  ==============================================

The bounds are the specification's. ``bench_figures`` takes T from ``LANE_MULTIPLIERS`` and holds the
scheduler's inversion time to T and the bench's ``FIGURE latency_cycles`` and
``FIGURE loaded_latency_cycles`` to the bounds derived under "Throughput and latency". It also
requires ``FIGURE re_rate_mres`` of at least 44.7, and the bench's multiplier count must equal the
package's. The inversion figure comes from the scheduler because its proof, not a bench run, covers
every frame position. The bench logs must also hold no failed assertion, since the engine asserts
at every RE that its inversion ended within T. ``top_final_floorplan`` allows channels of at most 12 um.
``ir_drop_split`` adds the worst rail of each level, since a lane's drop comes on top of the drop at
its supply pins. The command holds each level to its own share of the budget (see "Top power
grid"), and this check holds the sum to 3%.

Surviving mutants
~~~~~~~~~~~~~~~~~

Sign-off's mutants check passes at both levels. Each mutant that survived a run was traced to the
logic it changes, except where a row below says otherwise.

In ``make ci`` at commit 618a2dd the lane's check leaves 2, 10 and 18 of its whole draw (27 of 30)
and 103 of its control draw (19 of 20, one set aside by rule), and the top's leaves 3, 14, 17 and
28 of its whole draw (26 of 30) and 103 of its control draw (19 of 20). Several are mutations of the
rows further below under other numbers. Lane 10 is the row of that number, lane 18 the row lane 15
(bit 5 of the Gram bound), top 17 the row top 16 and top 103 the row top 104. Top 28 is the mutation
of row top 30 on lane 3's gain exponents, whose frame cycles are those of the schedule at 7c188a5
and have not been traced on the present schedule. The top's extreme run ends with drawn REs whose
LLRs change when bit 3 of one input's leading-one position is held at 1 where lane 1's exponent unit
takes the largest of its inputs (see "Verification" under the lane datapath), so the run
``extreme`` catches that mutation, survivor 29 of the top's check at 6cf36b7.

==============  ==========================================  ============================================
survivor        change                                      why no port shows it
==============  ==========================================  ============================================
lane 2          bit 6 of the constant 0 that the write      the constant reaches the register's data
                multiplexer of word register 14 gives when  only while its write position is 0, and
                its write position names no writer,         position 0 also turns the register's clock
                inverted                                    gate off, so the register never loads it
lane 103        the cross-write condition held at 1 for     only the Schur write of d3, at frame cycle
                ``ctx_h31``                                 68 with the same slot number, adds a write
                                                            of h31, into the copy that the cross write
                                                            of h31 overwrites at cycle 70, before its
                                                            first read at 71 (traced in the schedule at
                                                            8 multipliers)
top 3           a register gate in lane 3 clocked on the    not traced
                inverted clock of a gate in lane 0
top 14          the enable of regroup memory h0_m2 held     not traced
                at 1
==============  ==========================================  ============================================

The rows below come from earlier draws and carry their numbers in those draws.

Lane survivor 1 of ``make ci`` at commits 4c9f7da and 7c188a5 holds bit 40 of unit 0's saturation mask off. Unit
0's accumulator is 47 bits on the lane RTL with per-pass Schur exponents, and the mask's bit 40
decides a result only where the last pass forms entry (0, 1) of the inverse with an output shift of
11 and holds it, which no drawn RE does. The extreme set therefore holds four REs built for that
case (see "Verification" under the lane datapath). The engine's unit bench mismatches on each
of them with the mutant on, and sign-off's mutants check in ``make function-lane`` at commit
4759a17 counts it caught by the lane bench's run ``extreme``, with 27 of 30 and 20 of 20 in control
logic.

Top survivor 21 (run ``release-2.0-attempt-5``) inverts bit 1 of the bit-index constant 24 in lane
3's ``lane_inverse_exponent``. The leading one of the first inverse diagonal, (G^-1)_00, a wide word
with no shift, then reads 26 when it lies at bit 24. Where that diagonal is the largest unscaled
one, the block exponent en rises by 2 and the normalised inverse (gi) loses two bits, which x and e
carry into the LLRs. An emulation of the mutant in the model changed the LLR word of 341 of 120,000
drawn REs (i.i.d., Kronecker at rho = 0.5 to 0.99, and extreme). The ten top runs held five such
REs, all of them dealt to other lanes. The top bench's run ``extreme`` therefore holds a block of
four copies of one drawn RE (Kronecker, rho = 0.95, 256-QAM, 29.8 dB, sigma^2 of 1 LSB), so that
each lane gets one. On that run's mutated netlist the bench fails ``extreme`` with the mutant on, at
two LLR beats of lane 3's copy, and passes every run with no mutant. Sign-off's mutants check at
commit 4efd9f9 (``--only design,mutants``) counts it caught by ``extreme``, with 27 of 30 and 19 of
20 at the top.

For the others no stimulus at the level's pins was found, or none exists, for the reasons below.
They stay survivors, and the draw is not changed. Lane survivors 3, 10 and 15 carry their numbers
in ``make function-lane`` at commit 4759a17.

==============  ==========================================  ============================================
survivor        change                                      why no port shows it
==============  ==========================================  ============================================
lane 3          bit 3 of the bit-index constant 25 in the   input 3 selects the constant zero or one
                leading-one search of input 3 of            word register, read there only for 1/p of
                ``lane_inverse_exponent`` (25 reads as 17)  pass 4 (``m_4_33``); word registers are 19
                                                            bits and sign-extended, so the magnitude
                                                            never reaches bit 19 and the branch taken
                                                            when bit 25 leads is never selected
                                                            (traced in the RTL and the schedule
                                                            package)
lane 10         bit 9 of ``in_b`` (the round bit or the     unit 6 forms only eight Gram and
                carry word) held at 0 in unit 6's carry     matched-filter sums, whose operands carry
                term ``in_b & in_c``                        six zero bits, so bits 0 to 11 of its sum
                                                            and carry words depend only on the output
                                                            shift and on which terms are negated; an
                                                            emulation of the accumulator for each sum
                                                            at every output shift (1 to 23 for G, 3
                                                            to 25 for z) never sets bit 9 of both
                                                            ``in_b`` and ``in_c`` with ``in_a`` clear,
                                                            the only case that the mutant changes; it
                                                            does meet that case for a sum that starts
                                                            with a negated term at shift 10, which
                                                            unit 6 never forms
lane 15         bit 5 of layer 1's sum in the Gram bound    no input can: each column sums eight windows
                stuck at 0 (``lane_engine``)                of at least (0 + 1)^2 = 1, so each layer's
                                                            sum is at least 8 << 5 = 256 and the OR of
                                                            the four leads at bit 8 or above; the bit
                                                            is stuck on the adder's output, so no
                                                            carry moves, and the OR feeds only the
                                                            leading-one search, so t never changes
                                                            (traced in the RTL)
lane 32         bit 7 of a negative axis value held at 1    the fold sets the inner bits' boundaries
                where the demapper folds it to a magnitude  through its bits 13 and up only, which the
                                                            mutant changes only for a value exactly on
                                                            a boundary, where both candidate levels give
                                                            the same distance term; the model's
                                                            demapper with the mutated fold gives the
                                                            same four terms for every negative 18-bit
                                                            value at every modulation (262,144 values
                                                            whose fold differs)
top 4           lane 3's wide register 3 clocked on the     the register is written at the end of frame
                falling edge                                cycles 11, 24 and 47 and read only as the
                                                            addend of units 0 and 4, in cycles 22, 34
                                                            and 65 at 8 multipliers, so no read falls in
                                                            a cycle that ends with a write, the only
                                                            cycle in which the early write could show
top 16          bit 5 of the scaler's magnitude sum stuck   a sum of at least 2^7 keeps its leading one
                at 1                                        and a smaller nonzero sum gets shift 7 either
                                                            way, so only an RE with y = 0 changes, to
                                                            shift 7 in its tag. No unit acts on the
                                                            tag's shift field. The lane returns it on
                                                            ``llr_tag`` and the collector reads only
                                                            bits 3 to 11
top 30          address bit 0 of the write that moves lane  the reciprocal writes every gain exponent
                3's layer 2 gain exponent from context      into copy 1, layer 2's at the end of frame
                copy 0 to copy 1, which then rewrites copy  cycle 52, and the first read of it is in
                0 with itself                               cycle 53. No gain exponent is read from
                                                            copy 0, so neither the value that copy 1
                                                            keeps nor the rewrite of copy 0 is read
top 104         lane 1's even-beat enable stuck on          it needs a cycle without a transfer between
                (control logic)                             beats 0 and 1 or 2 and 3 of an RE at the
                                                            lane's pins. The dealer sends an RE's four
                                                            beats in consecutive cycles, because beat 0
                                                            leaves no earlier than the commit, the tag
                                                            that beat 3 needs is valid three cycles
                                                            after the commit, and a lane's three feed
                                                            credits cover the feed's three-cycle round
                                                            trip. ``re_ready`` falls only after a cycle
                                                            with beat 2 or 3 in the lane's pin register
                                                            or with no RE under way, and beat 3 crosses
                                                            in the cycle that beat 2 is there
==============  ==========================================  ============================================

The top's rows are the survivors of ``make ci`` on a clean clone at commit 7c188a5, the same
mutations as top 3, 16, 29 and 103 at commit 5e0d1e4. The frame cycles of top 4 and top 30 are those
of the schedule at 7c188a5, read from monitors in a copy of the lane engine under its unit
testbench. With top 4 or top 30 applied by hand to such a copy, the engine testbench matched all 680
REs, random and extreme, with and without 30% gaps. With top 104 applied to a copy of the lane
queue, the queue and LLR return testbench, which pauses the feed inside REs, failed for seeds 1 to
3.

These arguments come from the RTL, the schedule, emulations of the mutated logic in the model and
short simulations of mutated copies. None of them is a formal proof.

Flat timing
~~~~~~~~~~~

The command times each level alone, the top through the lane's timing views, so we time both levels
flat in OpenSTA (``scripts/flat_timing.sh``). It reads the top's and the lane's final netlists as
the command wrote them, links the top, reads the top's SPEF and then the lane's SPEF once for each
of ``u_lane0`` to ``u_lane3`` with ``-path``, and applies the top's SDC with propagated clocks. Each
session loads one corner, as the command does. Four sessions run, ``func`` and ``shift`` each at SS
and at FF, and each judges setup and hold.

The kit's clock gate (ICG) gives its falling arc a condition under which OpenSTA drops the default
arc when the enable or the test enable is held at 1. In shift mode the gate would then pass no
rising edge, and 20,971 endpoints of the placed design would go untimed. The script therefore reads
a run-time copy of the kit's sequential libraries without that condition, and fails if the kit's
file no longer holds it.

A session fails on a negative worst slack, on a side with no timed path, on a net without
parasitics, on a path between two clocks that is timed on their edges instead of a path delay of
the SDC, and on any warning of the timer other than the kit's known Liberty note (1212). It prints
WNS and TNS for setup and hold and keeps the worst paths, those through the lane pins too, in
``build/checks/flat_timing``. At 160,000 cells a session takes about four minutes on one thread,
most of it reading the SPEF.

The clock tree's dummy loads (``clkload*``) have their outputs connected to no net. They drive no
wire, so the timer's count of drivers without parasitics leaves them out, and every other driver in
that count fails the session. On the routed top of the run record "Top route 04" the dummy loads
are 512 at the top and 654 in each lane, and they are the whole count of 3,128.

The SDC's port budgets time the design once while it is read, before the crossing exceptions that
follow them. The timer keeps the cycle accounting of that pass and then warns at every report that
clk_core and clk_ingress have no common period (7 x 1162.57 ps is not 4 x 2034.5 ps). The session
therefore passes over that warning (1010) only when it has found no path between the two clocks
that is timed on their edges.

The top's port budgets count from the register nearest the mean clock arrival of the top's own
registers, as at the top's sign-off, where the lanes are timing views and the memories are left
out. Read flat, the lanes' registers would join that mean, since most registers are theirs, and
their clocks arrive earlier. On the build of run ``release-2.0-attempt-3`` the mean of
``clk_core`` at SS is 479.8 ps over the top's 4,132 registers, as at sign-off, and 435.8 ps over
all 36,064, which turns a hold margin of 18.8 ps at sign-off into a miss of 23.5 ps on the top's
scan inputs. The script therefore reads a copy of the SDC in which ``top_mean_arrival``
(``scripts/flat_timing.tcl``) stands for the helper's ``at_mean_arrival``. It applies the helper's
rule to the top's own registers, and each session logs the register it chose with both means. A
net that crosses a lane's edge is timed with both its parts, the lane's from the lane's SPEF and
the top's from the top's, which the self-test shows with a slow wire on each side of such a net.

``make flat-timing-placed`` times the placed databases in the same way, with parasitics estimated
from placement and ideal clocks, since a placed level has no clock tree. Its figures are estimates.

Results on the placed levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each own check also runs on placed databases. On those of the run records "Lane placement 03" and
"Top placement 02", on netlists written from them, and with the bench figures on the bench logs of
``make function-top``, they gave:

======================  ==========================================================================
check                   placed result
======================  ==========================================================================
reset_xcheck            PASS, 596 checks in the lane and 1,890 at the top
bench_figures           PASS, inversion 72 of T = 72, idle latency 175 of 236, loaded 246 of 307,
                        47.76 M RE/s
lane floorplan          PASS, utilisation 52.6%, 849 of 2,547 M6 tracks reserved and blocked,
                        16 chains of 570 or 571 flops
top floorplan           PASS, channels of 6.912 um, all 254 signal pins of each lane on its south
                        edge, 848 free M6 tracks over each lane on the top's grid, no top wire yet
SLVT share              PASS, 16.63% of 81,260 cells in the lane and 15.95% of 350,993 in the block
no 256x128              PASS on both netlists and the kit copy
lane scan shift         PASS, 16 chains, 9,131 flops, 4.5 minutes
top scan shift          PASS, 76 chains through the top's ports, 41,818 flops, 21 minutes
flat timing             FAIL before the clock tree and hold repair (placement parasitics, ideal
                        clocks): setup WNS 0.5 ps at SS and hold WNS 11.2 ps,
                        hold WNS -12.3 ps at FF (TNS -4,391 ps in func) on the write data pins
                        of the lanes' queue memories, shift setup WNS 562 ps at SS. Across a
                        lane's pins setup holds by 11.1 ps at SS (lane 3's LLR return into
                        ``u_lane_return3``) and hold by 15.6 ps at FF
ir_drop_split           not run: a placed level has no sign-off report with a drop figure
======================  ==========================================================================

Self-tests
~~~~~~~~~~

Every own script is seen to fail on a bad input in ``tests/cases``. The self-tests that need no
built database run in CI under ``checks-selftest``. ``signoff-selftest`` adds the floorplan checks,
which break the placed lane and top.

=============================  ==================================================================
target                         bad inputs
=============================  ==================================================================
flat-timing-selftest           a slow wire inside the lane copies, on the lanes' output port net
                               and on the top's net between two lanes, an input held for no time,
                               a lane net left out of the SPEF, a crossing timed on the clocks'
                               edges, a missing SPEF, a missing lane instance, a top whose input
                               register alone is clocked late against the top's own mean
bench-figures-selftest         idle latency of 3T + 21, no loaded run, an inversion of T + 1
ir-drop-split-selftest         a top at 2.2% with a lane at 0.9%, a report without a drop figure
lane-final-floorplan-selftest  a signal wire along a reserved M6 track
top-floorplan-selftest         a lane moved 10 um east, a lane flipped to face north, a strap
                               over a lane off its free M6 tracks
scan-shift-selftest            a flop left in functional mode, a clock gate that stays closed in
                               shift, a fork in a chain, a chain of 601 flops, and a top with
                               escaped chain nets beside a block netlist with escaped names of
                               its own, which must pass
signoff-summary-selftest       an own check that fails without a row in the pending list
=============================  ==================================================================
