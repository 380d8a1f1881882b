# Qeshm-MIMODET

Qeshm-MIMODET is a 4x4 MMSE MIMO detector with max-log LLR output for the uplink receiver of a 5G
radio unit. It serves one 50 MHz NR carrier at 30 kHz subcarrier spacing, four layers, QPSK to
256-QAM (44.7 M resource elements a second), on ASAP7 at 860.16 MHz. The top level `mimodet` holds
four copies of one hardened lane `mimodet_lane`, and every memory is the kit's `fakeram_256x64`
(4 in each lane, 6 at the top, 22 in all). No level instantiates a 256x128 memory.

![Routed top: four lanes in a row, the FIFO in the north band, the spine and the regroup memories below](runs/top-routed.png)

The design at the head of this repository is not signed off. Its lane holds the matched filter z
in Q14 (commit 10c2cf4), which mends the Kronecker RE whose two large LLRs came out 0, and its ECO
balances port registers in a new order (commit e7dd8fa). In run `release-2.0-attempt-7`
(runs/release-2.0-attempt-7.rst), `make signoff` from a clean checkout of 10c2cf4 stopped in the
lane's ECO with signal 11 in OpenROAD's parasitics estimator; e7dd8fa mends that, and `make
signoff` again in the same build laid out the lane and failed the top:

* the lane's sign-off misses setup at SS by 3.2 ps on one endpoint, behind a hold buffer of the ECO,
  and slew at SS on eight pins (at most 0.344 ns against 0.32 ns),
* the top's global route ends with 113 gcells over capacity, beside the channel between lanes 1
  and 2, where the tree stage put 192 of 193 lane-row crossing buffers (176 in the design of
  `release-2.0-attempt-6`, whose top routed).

The last design signed off at both levels is that of commit b152a42, with z in Q13. In run
`release-2.0-attempt-6` (runs/release-2.0-attempt-6.rst), `make signoff` from a clean checkout of
132710d, with an empty build folder and a new kit copy, built both levels to GDS in one start (3 h
26 min on this 15-core machine). Its only misses were three rows of `signoff/pending` under which
nothing failed any more; b152a42 removes them and takes the run's figures into
`runs/signoff.csv`. `make signoff` then ran again in the same clone at b152a42 (43 min), with every
stage up to date: both levels gave SIGNOFF PASS with `record` passing, flat timing passed, and it
ended in `make signoff: OPEN, every miss is listed in pending` on the two checks of the bit-true
model. `make handoff` at commit 6108a55 in the same clone ended in `handoff: PASS` (14 min), with an
early derate of 0.86 on the top's views. Those are the views to integrate until the present design
passes.

Release 1.1 (commit 8871b54, run `release-1.1`) is the earlier release, on the formats before the
exponents of the LLR weight, the Gram matrix and the inversion's pass loop.

## Targets and results

Figures name their run. The table is that of `release-2.0-attempt-6` (b152a42, z in Q13), whose
bench, coverage and mutant figures are sign-off's. The present design's lane figures are in
runs/release-2.0-attempt-7.rst: 76,921 cells synthesised, 54.8% placed, and the two sign-off misses
above.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate | at least 44.7 M RE/s | 47.76 M RE/s (8 multipliers) | bench `workload`, runs/release-2.0-attempt-6.rst |
| multipliers a lane | 8 to 12 | 8 | `mimodet_pkg` |
| idle-lane latency | at most 236 cycles at 8 multipliers | 182 cycles | bench `latency`, runs/release-2.0-attempt-6.rst |
| loaded latency | at most 307 cycles at 8 multipliers | 253 cycles | bench `loaded`, runs/release-2.0-attempt-6.rst |
| inverse within the lane interval | 72 cycles at 8 multipliers | 72 cycles (proved for 8 to 12) | `make schedule-check` |
| lane cells (synthesised) | at most 78,000 (1.5 x 52,000) | 76,820, of which sign-off's `size` counts 76,502 | runs/release-2.0-attempt-6.rst |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks with `record`; setup +16.1 ps at SS, hold +7.9 ps at FF | runs/release-2.0-attempt-6.rst |
| lane outline | 53% utilisation, fixed at RTL freeze | die 153.360 x 153.216 um, 54.8% placed (58.0% routed) | runs/release-2.0-attempt-6.rst |
| top setup and hold, routed | met | sign-off: setup +8.7 ps at SS, hold +11.7 ps at FF; no slew or capacitance miss | runs/release-2.0-attempt-6.rst |
| flat timing across both levels | met | setup +8.7 ps at SS; hold +28.0 ps at SS and +7.9 ps at FF in both modes (+7.9 ps inside a lane, +15.1 ps through a lane's port) | runs/release-2.0-attempt-6.rst |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with `record` | runs/release-2.0-attempt-6.rst |
| `make signoff` from a clean build | within 6 hours, one piece | 3 h 26 min, one start, at 132710d; FAIL on three stale rows of `signoff/pending` only, then OPEN at b152a42 in the same build (both levels SIGNOFF PASS, two listed misses) | runs/release-2.0-attempt-6.rst |
| SLVT share | at most 35% | 1.82% (whole block, routed) | runs/release-2.0-attempt-6.rst |
| plain channels between lanes | at most 12 um | 6.912 um (die 648.000 x 250.560 um) | runs/release-2.0-attempt-6.rst |
| scan chains | at most 600 flops | 76 chains of at most 528, all shifting on the final netlists | runs/release-2.0-attempt-6.rst |
| static IR drop | 2.0% top, 1.0% lane | top 0.82%, lane 0.62% (sign-off `ir`; `ir_drop_split` passes) | runs/release-2.0-attempt-6.rst |
| coverage | 90% lines and branches | top 99.65% / 98.06%, lane 99.72% / 97.30% | sign-off `coverage`, runs/release-2.0-attempt-6.rst |
| mutants | sign-off's bar | top 26 of 30 (19 of 20 control), lane 27 of 30 (19 of 20) | sign-off `mutants` at both levels, runs/release-2.0-attempt-6.rst |

## Status

The RTL of both levels is frozen, so an RTL change needs a reason from a report, a review or a
failing test, written in its commit. The lane's outline is fixed at a die of 153.360 x 153.216 um
(53% by the sizing of the specification), which the floorplan checks hold. The top's die is
648.000 x 250.560 um.

The design covers the specification and interface, the bit-true model and the scheduler with its
proof, the RTL and the self-checking benches of both levels with coverage and mutants in CI, the
constraints of both modes, both levels from RTL to GDS in one `make signoff` within six hours, the
lane's abstract and SS, TT and FF views, the hand-off views (`make handoff`), the integration notes
and the review rows R1 to R19 (`doc/design_review.rst`).

Against release 1.1 the lane's fixed-point formats are made for correlated channels, in the same
lane outline and interval:

* the LLR weight carries a dynamic exponent, so that no layer's LLRs round to 0,
* an exponent t lifts the Gram matrix to the top of its word at RE entry, so that the large LLRs of
  i.i.d. REs at sigma^2 of 1 LSB keep their signs,
* every value of the inversion's pass loop carries an exponent of its pass, and the loop's words
  are 19 bits,
* the cross columns, the new inverse entries and the inverse products take exponents from bounds of
  their own, which the exponent unit measures before each pass, so that no cross update is held,
* the matched filter z keeps 14 fraction bits in its 18-bit word (Q14, range 8, where Q13 rounded
  two large LLRs of an ill-conditioned Kronecker RE to 0).

On Kronecker channels the pooled bit error rate is then at most 0.5% above the double-precision
reference up to correlation 0.9, against 6.4% at release 1.1 (width study, seed 11). The pad RE that
closes a block after an ingress reset has an LLR scale of 0, so its LLRs are 0. The lane maps to the
kit's fractional cells less the two-input NAND, NOR, XOR and XNOR (`LANE_DONT_USE`), and ABC leaves
buffering to the placer. The exponents that the inversion's formulas add up are registers, formed
one to three cycles ahead of the units' shifts, so that no path runs from the context through the
cross exponents' rules to a shift in one cycle.

The top's constraints give the lane views an early cell derate of 0.77 for hold, under the lane's
smallest ratio of early output arrival to the view's arc (0.782 at SS, with 1 fF on the output;
`make lane-output-ratio`, which passes in `release-2.0-attempt-6`).

Open items (the first two bullets are the rows of `signoff/pending`):

* The width study (`make correlated-widths`, seed 11) holds results of the inverse and the filter
  sums at saturation with the reference inside their range, 6 at correlation 0.7 and 21 and 7 at
  0.9 (random and cancelling symbols), and its i.i.d. rows QPSK at 5 and 10 dB, 64-QAM at 20 dB and
  256-QAM at 25 dB make 0.5, 0.5, 5 and 1.5 bit errors more than release 1.1 (`correlated_widths`).
  The specification ("What remains") gives the figures and the cause.
* `make model-agreement` misses three LLRs of three Kronecker regression REs at sigma^2 of 1 LSB and
  condition numbers of 4,043 to 14,275, the only such LLRs in a draw of 20,000 ill-conditioned
  Kronecker REs. They come out 0 against -2.01, +3.09 and -2.11 through the rounding of G, z and the
  pass loop, with no result held (`model_agreement`). z in Q15 with 19 bits gives the first its
  sign, but the lane then placed at 55.01%, over the floorplan check's bound (run `z-format-01`).
* The lane's ECO separates two abutting cells where the detailed router leaves an M1 spacing marker
  between them. The routes of `exponent-registers-01`, `release-2.0-attempt-6` and
  `release-2.0-attempt-7` left no marker, so no routed database has exercised it.
* In `make ci` at 618a2dd mutants 3, 14, 17 and 28 of the whole draw and 103 of the control draw
  survive at the top (26 of 30, 19 of 20), and 2, 10 and 18 of the whole draw and 103 of the
  control draw at the lane (27 of 30, 19 of 20), while sign-off's mutants check passes at both
  levels. The specification ("Surviving mutants") gives why no port shows each survivor, except
  top 3 and top 14, which are not traced.
* Hold margins are thin: 7.9 ps at FF in the lane's sign-off and 7.9 ps inside a lane in flat timing
  (`release-2.0-attempt-6`).
* The lane's ports are buffered with the kit's HB3xp67 (216 of 220 port buffers), which the lane's
  cell list allows. Whether a stronger port buffer raises the lane's output ratio, and with it the
  derate that the views can take, was not tried.

## Running

The project needs the machine's tools on `PATH`: `signoff` (the sign-off command, which is the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the ASAP7 kit of the platform, and
`xvfb-run` (Debian's xvfb) for the layout pictures.

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks at both levels, the lane's unit
benches, the scheduler's proof and self-test, the project's own checks and their self-tests, the
lane flow through global placement with its placed checks and floorplan check, and `signoff run
--early` at both levels. From a clean clone with an empty home folder it took 12 minutes at commit
618a2dd, beside a lane placement at 8 threads. The checks that need routed databases are not part
of it; `make signoff` runs them (runs/release-1.1.rst).

Other targets:

| target | what it does |
|---|---|
| `make kit` | the run-time copy of the ASAP7 platform without 256x128 views |
| `make signoff` | both levels to GDS, `signoff run` at the lane then the top, and the own checks |
| `make handoff` | each level's hand-off views into `build/handoff/<level>/`, from the databases that `make signoff` built |
| `make lane-final`, `make lane-views`, `make top-final` | the lane to GDS, its views, the top to GDS (through `top-eco`) |
| `make signoff-levels SIGNOFF_LEVELS=... SIGNOFF_FLAGS=--record` | a level's whole sign-off run, renewing `runs/signoff.csv` |
| `make lane-place`, `make top-place` | each level through detailed placement |
| `make lane-report`, `make top-timing` | placed timing, Vt mix and sizes |
| `make schedule`, `make model` | regenerate the schedule package and the bench cases |
| `make reset-xcheck`, `make scan-shift LEVEL=...`, `make slvt-share LEVEL=...` | own checks |
| `make correlated-widths`, `make model-agreement` | the width study and the model's agreement with floating point, judged against their targets |

`build/` holds every result. It is rebuilt from the committed files.

## Documents

* `doc/specification.rst`: the plan, with the lane datapath, the lane shell, the top units and the
  floorplans of both levels.
* `doc/interface.rst`: ports, packet formats, tag, readout order and reset behaviour.
* `doc/design_review.rst`: faults found in the plan, their fixes and what covers them.
* `doc/integration.rst`: notes for the chip team: clocks, port budgets, resets, scan, outline and
  layers, power, the hand-off views and their limits, the latency measurement and the open items.
* `runs/`: the run table and a record of each run that decided something.
