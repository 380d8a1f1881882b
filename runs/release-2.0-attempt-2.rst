Run release-2.0-attempt-2: the release 2.0 candidate from a clean checkout at 7d800e0
=====================================================================================

What was run
------------

A clone at commit 7d800e0 (the lane's far clock sinks on buffers of their own, the top's ECO routing
every net again from its guides), with an empty build folder: ``make kit`` and then ``make signoff
SIGNOFF_FLAGS=--record``, started at 08:08 UTC. A first start of the same commit at 07:14 was stopped
after the kernel killed the lane's detailed route for memory (26.7 GB resident, beside the top's
placement and a CI run on the same machine); this run began again from an empty build.

``make signoff`` ended with ``make signoff: FAIL`` after 2 h 8 min (7,689 s, peak 43.0 GB in use).
Release 2.0 is not signed off and ``make handoff`` was not run. Release 1.1 (8871b54) stays the
signed-off release.

Summary::

  mimodet_lane     level  1244 s  SIGNOFF FAIL mimodet_lane: 27 passed; failed: slack
  mimodet          level  1282 s  SIGNOFF FAIL mimodet: 28 passed; failed: levels
  top_flat_timing  own     290 s  FAIL: flat_timing: FAIL (func:SS func:FF shift:SS shift:FF)
  correlated_widths own     29 s  FAIL, pending: 6 misses
  every other own check PASS (model_agreement, reset_xcheck, lane_final_floorplan, lane_scan_shift,
  lane_output_ratio, top_final_floorplan, top_scan_shift, final_no_256x128, ir_drop_split,
  final_slvt_share 16.57%, bench_figures)

What the fixes gained
---------------------

* Lane clock slew: ``clocks`` passed; the worst register clock slew at TT is 52.0 ps
  (``u_queue/write_slot[6]``, limit 60), against 66.3 ps in ``release-2.0-attempt-1``. The tree
  stage gave 14 sink groups a buffer of their own.
* Top ECO: the ECO routed every net again from its guides without DRT-1231, to 0 violations, in
  22 min (1,327 s); the top's sign-off passed every check but ``levels``, which fails because the
  lane below it is not signed off.

What failed
-----------

The lane's ``slack``: hold at FF -1.9 ps on one scan-shift endpoint,
``u_engine/gen_mac[2].u_mac/c_q[7]`` to
``u_engine/gen_kind[0].gen_register[20].gen_written.gen_word.value_q[0]/SI`` (1 of 16,152 endpoints;
the flow's final report read the same -1.9 ps). Setup at SS is +34.3 ps (+8.5 in attempt 1). The
top's flat timing fails at every corner and mode it judges (func and shift, SS and FF). Its report
was not read, and it was lost with the build folder before the next session, so its worst paths,
its figures and its cause are unknown.

Lane figures: 71,006 cells synthesised, 75,451 placed, 55.4% utilisation routed, 41.8 mW,
IR 0.50%, lane latency 174 cycles, coverage 99.58% / 98.48%, mutants 27 of 30 (20 of 20).

After the run
-------------

A lane ECO stage (``make lane-eco``, ``flow/scripts/routed_eco.tcl`` on a copy of the routed lane,
hold margin 6 ps) was written and run on this run's routed lane in a development build: it found
the one miss, added 13 hold and 6 slew buffers, routed 37 nets again in 43 min (at 6 threads, beside
this run), and the lane's final report then read hold +6.4 ps at FF and setup +30.2 ps at SS. The
lane's sign-off was not run on it. The next release run is to include it.
