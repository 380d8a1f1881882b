Run release-2.0-attempt-6: both levels with the exponent registers, from a clean checkout at 132710d
====================================================================================================

What was run
------------

A clone at commit 132710d with an empty build folder: ``make kit``, then ``make signoff
SIGNOFF_FLAGS=--record``, started once at 12:33 UTC and not restarted. The commit holds the lane
of ``exponent-registers-01`` (the pass-loop exponents in registers), the early derate of 0.77 on
the lane views and the lane output ratio timed at each load in a session of its own (run record
``lane-output-ratio-01``). It ended at 15:59 UTC after 3 h 26 min (12,353 s) with ``make signoff:
FAIL``, on three rows of ``signoff/pending`` under which nothing failed any more.

The rows were then removed, and ``runs/signoff.csv`` took the figures that this run recorded
(commit b152a42, which changes only those two files). ``make signoff`` without flags ran again in
the same clone at b152a42: every stage of both levels was up to date, since its inputs' content was
unchanged, so only the sign-off runs and the own checks ran again ("The second run" below).
``make ci`` ran beside the run from 13:00 to 13:21, during the lane's global and detailed route.

Stages of the first run (``stage: ... took`` lines of the log, in minutes)::

  mimodet_lane  synth 2.4, floorplan 2.4, global place 6.6, place 2.5, cts 3.2,
                global route 13.6, early views 1.2, route 64.5, eco 35.0, final 4.5, views 1.5
  mimodet       synth 0.9, floorplan 2.5, place 22.8, cts 5.8, grt 31.4, route 23.7,
                eco 19.7, final 5.3
  sign-off      mimodet_lane 20.5, mimodet 20.0; top_scan_shift 14.3, top_flat_timing 5.4

The timeline that ``make signoff`` printed reads "peak memory in use 43316 MB at 15:36:26 UTC",
during the top's sign-off, and names the commit "(tree changed)", because ``--record`` rewrote
``runs/signoff.csv`` in the clone. The largest single process (the lane's detailed route) held
33.1 GB. The lane's route took 64.5 minutes
against 46 in ``exponent-registers-01``, with ``make ci`` beside it.

The lane
--------

The lane is the lane of ``exponent-registers-01`` again: the same 76,820 synthesised and 85,996
placed cells, cell area 10,341.24 um2, 42.28 mW, and its routed picture is byte for byte
``runs/exponent-registers-01-lane-routed.png``. The ECO gave three clock pins over 60 ps of slew a
buffer of their own, then moved those three registers, port registers of ``rst_core_n`` that were
late, to another leaf and removed the buffers. It gave 8 of the 638 port registers delay cells,
inserted 87 hold buffers, and routed 229 changed nets and 1,140 nets at off-grid pins again; the
router ended with 0 violations in 7 passes. Sign-off::

  SIGNOFF PASS mimodet_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +16.1 ps at SS, hold +7.9 ps at FF, IR drop 0.62%, utilisation 58.0%. ``lane_output_ratio``
passed with the same ratios as ``lane-output-ratio-01`` (0.7823 SS, 0.7967 TT, 0.8117 FF, against
0.77).

The top
-------

The top's ECO read setup +8.5 ps at SS and hold +2.1 ps at FF on the routed top, found no clock pin
over 60 ps of slew, and gave 6 of its 650 port registers delay cells. It left 64 of them late by
more than its 25 ps, where no delay cell can help: registers reached from ``rst_core_n`` or
``rst_ingress_n`` in ``u_collector``, ``u_readout`` and ``u_fifo_read``, up to 124.7 ps late.
Sign-off's port skew item counts fewer port registers (142 of ``clk_core``, 138 of
``clk_ingress``) and passed with 33.4 ps at most against 58.1 ps. The ECO ended with hold +15.1 ps at FF and no
slew or capacitance miss. Sign-off::

  SIGNOFF FAIL mimodet (not signed off): 26 passed; failed: clocks, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
  fail pending/*: nothing fails under the pending row mimodet:clocks: remove the row
  fail pending/*: nothing fails under the pending row mimodet:levels: remove the row

Every other item of ``clocks`` passed: the largest clock slew at TT is 55.2 ps at
``u_collector/write_data[52]`` (of 60 ps, 0 of 5,330 pins over), and the port skew of
``clk_core`` is 33.4 ps at FF (of 58.1 ps). ``levels`` read the lane's report as PASS.
``make signoff`` also named ``lane_output_ratio`` as a row that covers a passing check.

==============================  ====================  ====================  ====================
figure                          release 1.1           attempt 5             this run
==============================  ====================  ====================  ====================
top setup at SS                 +18.6 ps              +0.8 ps               +8.7 ps
top hold at FF                  +11.3 ps              +15.0 ps              +11.7 ps
top power                       207.6 mW              210.4 mW              209.9 mW
top IR drop                     0.82%                 \-                    0.82%
top cells synthesised           26,391                26,426                26,426
top coverage (lines, branches)  99.56% / 98.26%       \-                    99.65% / 98.06%
top mutants                     27 of 30              \-                    26 of 30 (19 of 20)
flat setup at SS                +23.9 ps              passed                +8.7 ps
flat hold at FF                 +3.6 ps               passed                +7.9 ps
flat hold through a lane port   +5.7 ps               \-                    +15.1 ps
SLVT share, whole design        16.80%                15.76%                1.82%
==============================  ====================  ====================  ====================

Flat timing (``top_flat_timing``) passed in both modes at SS and FF; at FF the worst hold inside a
lane is 7.9 ps (``u_lane0/u_queue/fetch_state[2]`` to a memory address pin) and through a lane's
port 15.1 ps. The bench measured 182 and 253 cycles of idle and loaded latency and 47.76 M RE/s.
Every own check passed but the two of the bit-true model that ``signoff/pending`` lists
(``correlated_widths``, 6 misses, and ``model_agreement``, 2 LLRs).

Picture: ``runs/release-2.0-attempt-6-top-routed.png`` (also ``runs/top-routed.png``), made from
this run's final top database by ``flow/top/routed_image.tcl`` after the run.

The second run
--------------

``make signoff`` at b152a42 in the same clone, started at 16:16 UTC, took 2,578 s (43 min), exit 0,
with peak memory in use of 40.4 GB at 16:37 UTC. Every stage of both levels reported "is up to
date". Its summary::

  mimodet_lane           level      995 s  SIGNOFF PASS mimodet_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  lane_output_ratio      own        154 s  PASS: lane_output_ratio: PASS (early derate 0.77 on the lane views, SS TT FF)
  mimodet                level     1141 s  SIGNOFF PASS mimodet: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  top_flat_timing        own        333 s  PASS: flat_timing: PASS (func:SS func:FF shift:SS shift:FF)
  correlated_widths      own        116 s  FAIL, pending: correlated_widths: FAIL, 6 misses
  model_agreement        own        117 s  FAIL, pending: model_agreement: FAIL, 2 LLRs with sigma^2 of 1 LSB or more differ in sign
  make signoff: OPEN, every miss is listed in pending: correlated_widths model_agreement

The other own checks passed as in the first run (reset_xcheck, both floorplan checks, both scan
shift checks, final_no_256x128, ir_drop_split, final_slvt_share at 1.82%, bench_figures).
``record`` passed at both levels against the file of b152a42. Every figure of both reports equals
the first run's but the RTL simulation time. ``lock`` is not applicable in the clone, whose folder
has no lock beside it; ``signoff run --only lock`` in the repository at b152a42 passed 2 of 2 items
at both levels.

By the requirements the design is signed off when one such run gives SIGNOFF PASS at every level
and the project's scripts pass. Here both levels pass, and two scripts of the bit-true model fail
as listed. The second run also did not start from an empty build folder: its layouts are the first
run's, from 132710d, whose layout inputs b152a42 does not change.

The hand-off
------------

``make handoff`` at 6108a55 in the same clone, with a clean working tree, on the databases of the
runs above. 6108a55 changes, after b152a42, the two output-ratio scripts only (the hand-off's
times each load in a timing session of its own, and both share one test that arrivals rise with
the load); neither is an input of a layout stage. It ended in
``handoff: PASS`` after 14 min, and both manifests name 6108a55 with a clean working tree. The top's
views take an early derate of 0.86::

  handoff_output_ratio: SS smallest ratio 0.8676 over 846 arcs, scan_out[40] rise at 1 fF, early 554.6 ps, view 639.2 ps
  handoff_output_ratio: TT smallest ratio 0.8718 over 846 arcs, scan_out[56] rise at 1 fF, early 412.9 ps, view 473.6 ps
  handoff_output_ratio: FF smallest ratio 0.8758 over 846 arcs, scan_out[56] rise at 1 fF, early 343.3 ps, view 392.0 ps
  handoff_output_ratio: early derate 0.86 (SS TT FF, smallest ratio 0.8676)

``make handoff`` at b152a42, with the script that timed every load in one session, had given 0.8566
at SS (``scan_out[56]`` rise at 10 fF, 549.5 against 641.5 ps) and 0.85: its flat side read one
arrival at every load.

What is open
------------

* ``correlated_widths`` and ``model_agreement``, the two own checks of the bit-true model that
  ``signoff/pending`` lists. With them open, ``make signoff`` ends OPEN.
* No ``make signoff`` of b152a42 or later has run from an empty build folder.
* The lane's ECO step that separates cells at an M1 spacing marker acted on no marker: the lane's
  route left none.
