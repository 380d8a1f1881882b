Run release-2.0-attempt-3: the release 2.0 candidate with the LLR weight's exponent, at cc6ab1b
============================================================================================

What was run
------------

A clone at commit cc6ab1b, with an empty build folder: ``make kit`` and then ``make signoff
SIGNOFF_FLAGS=--record``, started once at 22:34 UTC. The commit holds the LLR weight with a dynamic
exponent and the pad RE's LLR scale of 0 (lane engine, schedule package and top scaler), the lane
ECO stage, the far-sink fix of the lane's clock tree, the regression REs in both benches and the
i.i.d. set of ``model_agreement``.

``make signoff`` ended with ``make signoff: FAIL`` after 2 h 54 min (peak 31.7 GB for one process).
The top's detailed route was stopped by hand (SIGSTOP) for about 8 minutes while the lane's ECO
stage ran beside it, since the two together left under 1 GB of memory; it was continued unchanged
and its stage time includes the pause. Release 2.0 is not signed off and ``make handoff`` was not
run. Release 1.1 (8871b54) stays the signed-off release. ``runs/signoff.csv`` as the run rewrote it
was not kept.

Summary::

  mimodet_lane       level  1286 s  SIGNOFF PASS mimodet_lane: 28 passed
  mimodet            level  1365 s  SIGNOFF FAIL mimodet: 28 passed; failed: clocks
  top_flat_timing    own     330 s  FAIL: flat_timing: FAIL (func:SS func:FF shift:SS shift:FF)
  model_agreement    own       9 s  FAIL, pending: 3 LLRs with sigma^2 of 1 LSB or more differ in sign
  correlated_widths  own      46 s  FAIL, pending: 7 misses
  every other own check PASS (reset_xcheck, lane_final_floorplan, lane_scan_shift,
  lane_output_ratio, top_final_floorplan, top_scan_shift 76 chains of at most 516, final_no_256x128,
  ir_drop_split, final_slvt_share 14.88%, bench_figures)

The lane
--------

The lane's sign-off passed every check. The ECO stage found setup at -16.2 ps at the slow corner on
the routed lane, inserted 3 buffers and 2 hold buffers and routed 17 nets again; its final report
read setup +6.4 ps (slow) and hold +6.4 ps (fast). The clock-tree stage gave 17 sink groups a buffer
of their own (``clock tree: 17 buffers for sinks beyond 20 um of their driver``).

==========================  ====================  ====================  ====================
figure                      release 1.1           attempt 2             this run
==========================  ====================  ====================  ====================
setup at SS                 +19.9 ps              +34.3 ps              +12.7 ps
hold at FF                  +2.9 ps               -1.9 ps               +6.2 ps
cells synthesised           71,031                71,006                71,831
cells placed                \-                    75,451                76,049
utilisation, routed         54.9%                 55.4%                 55.8%
power                       41.7 mW               41.8 mW               41.9 mW
IR drop                     0.46%                 0.50%                 0.62%
coverage (lines, branches)  99.58% / 97.47%       99.58% / 98.48%       99.58% / 98.48%
mutants                     28 of 30              27 of 30              27 of 30 (20 of 20)
==========================  ====================  ====================  ====================

The top
-------

The top's sign-off failed ``clocks`` on one item::

  fail port_skew/func/SS/clk_core: 0.068916 ns (at most 0.058129), u_collector/write_data[0]$_DFF_P_/CLK
  at 0.5487, mean 0.4798; 1 of 144 port registers over

``u_collector/write_data[0]`` is the last flop of scan chain 69 (``scan_out[69]``). The ECO stage
found it 54.8 ps early on the extracted wires and put a chain of delay cells ahead of its clock pin::

  eco: port register u_collector/write_data[0]$_DFF_P_ (scan_out[69]) 54.8 ps early, 6 x BUFx2_ASAP7_75t_L of 8.8 ps ahead of its clock pin

The step of 8.8 ps was measured after the first cell with the extracted parasitics, where the new
nets have no wires. After routing, the six cells delay the pin by about 124 ps, so the register is
68.9 ps late instead of early. Setup at SS is +16.3 ps and hold at FF +5.8 ps (top only, lanes by
their views); every other check passed.

Flat timing met setup (+16.3 ps at SS) and missed hold in both modes::

  flat_timing: func SS setup WNS 16.3 ps TNS 0.0 ps, hold WNS -23.5 ps TNS -57.9 ps (inside a lane 32.9 ps, through a lane's port 13.7 ps)
  flat_timing: func FF setup WNS 252.1 ps TNS 0.0 ps, hold WNS -9.1 ps TNS -14.3 ps (inside a lane 6.8 ps, through a lane's port -9.1 ps)

The misses are on ``scan_in`` paths to the first flops of top scan chains: at SS
``u_assembler/slot_beat3[48]`` (-23.5 ps), ``slot_beat[234]`` (-23.1), ``slot_beat3[27]`` (-10.7)
and ``slot_beat3[86]`` (-0.6), at FF ``u_lane_feed1.entry[0][293]`` (-9.1 ps). In the worst path the
input delay is counted from a clock network delay of 406.0 ps and the flop's clock arrives at
510.9 ps at SS, while the top's own sign-off counts port registers from the top's mean arrival of
479.8 ps. Why the flat run's reference lies further from these flops than in release 1.1 (hold
+3.6 ps at FF) was not checked.

Top figures: setup +16.3 ps at SS, hold +5.8 ps at FF, 208.3 mW, IR 0.82%, 26,426 cells
synthesised, 37,685 placed, 0 router violations, coverage 99.56% / 98.27%, mutants 27 of 30
(19 of 20), rate 47.76 M RE/s, latency 190 and 261 cycles.

Pictures: ``runs/release-2.0-attempt-3-lane-routed.png`` and ``runs/release-2.0-attempt-3-top-routed.png``.

What is open
------------

* The top's port register after the ECO's delay chain: the step must be measured with the new
  nets' wires (or the chain checked again after routing), then the top from its ECO stage and both
  sign-offs again.
* Flat hold on the scan-in paths, with its cause.
* ``model_agreement`` (sigma^2 of 1 LSB) and ``correlated_widths``, in ``signoff/pending``.
