# Qeshm-MIMODET

Qeshm-MIMODET is a 4x4 MMSE MIMO detector with max-log LLR output for the uplink receiver of a 5G
radio unit. It serves one 50 MHz NR carrier at 30 kHz subcarrier spacing, four layers, QPSK to
256-QAM (44.7 M resource elements a second), on ASAP7 at 860.16 MHz. The top level `mimodet` holds
four copies of one hardened lane `mimodet_lane`, and every memory is the kit's `fakeram_256x64`
(4 in each lane, 6 at the top, 22 in all). No level instantiates a 256x128 memory.

![Routed top: four lanes in a row, the FIFO in the north band, the spine and the regroup memories below](runs/top-routed.png)

Release 1.1 (commit 8871b54) is signed off. In run `release-1.1` (runs/release-1.1.rst), `make
signoff` from a clean checkout of that commit, with an empty build folder and a new kit copy, ended
in one start with SIGNOFF PASS at both levels, `record` passing at both and every own check
passing, flat timing across both levels included (`make signoff: PASS`, 2 h 4 min on this 15-core
machine). `make handoff` then passed in the same clone with a clean working tree. The top's GDS
defines each cell once, each standard cell equal to the kit's and each of the lane's cells equal to
the lane's GDS (`flow/scripts/gds_merge.py`, checked by `flow/scripts/handoff_gds.py`). `make
signoff` at commit 8871b54 rebuilds the release.

The working tree holds more than release 1.1 and is not signed off. "Status" says what it adds and
what is open.

## Targets and results

Figures name their run. The table is release 1.1's. `release-1.1` ran every stage of both levels
from a clean build at one commit, and the bench, coverage and mutant figures are sign-off's in that
run. Its timing, power, size, IR and bench figures equal those of `signoff-03` at 1765d89. The
figures of `release-2.0-attempt-5`, the last `make signoff` on later RTL, stand against release
1.1's in runs/release-2.0-attempt-5.rst.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate | at least 44.7 M RE/s | 47.76 M RE/s (8 multipliers) | bench `workload`, runs/release-1.1.rst |
| multipliers a lane | 8 to 12 | 8 | `mimodet_pkg` |
| idle-lane latency | at most 236 cycles at 8 multipliers | 190 cycles | bench `latency`, runs/release-1.1.rst |
| loaded latency | at most 307 cycles at 8 multipliers | 261 cycles | bench `loaded`, runs/release-1.1.rst |
| inverse within the lane interval | 72 cycles at 8 multipliers | 72 cycles (proved for 8 to 12) | `make schedule-check` |
| lane cells (synthesised) | at most 78,000 (1.5 x 52,000) | 71,031 (sign-off `size`) | runs/release-1.1.rst |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with `record`; setup +19.9 ps at SS, hold +2.9 ps at FF | runs/release-1.1.rst |
| lane outline | 53% utilisation, fixed at RTL freeze | die 153.360 x 153.216 um, 52.1% placed (54.9% routed) | runs/lane-route-03.rst, runs/release-1.1.rst |
| top setup and hold, routed | met | sign-off: setup +18.6 ps at SS, hold +11.3 ps at FF; no slew or capacitance miss | runs/release-1.1.rst |
| flat timing across both levels | met | setup +23.9 ps at SS; hold +24.1 ps at SS and +3.6 ps at FF in both modes (+3.6 ps inside a lane, +5.7 ps through a lane's port) | runs/release-1.1.rst |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with `record` | runs/release-1.1.rst |
| `make signoff` from a clean build | within 6 hours, one piece | 2 h 4 min, one start, `make signoff: PASS` (peak 40.2 GB in use) | runs/release-1.1.rst |
| SLVT share | at most 35% | 17.84% (lane), 16.80% (whole block, routed) | runs/release-1.1.rst |
| plain channels between lanes | at most 12 um | 6.912 um (die 648.000 x 250.560 um) | runs/top-place-03.rst |
| scan chains | at most 600 flops | 76 chains of at most 516, all shifting on the final netlists | runs/release-1.1.rst |
| static IR drop | 2.0% top, 1.0% lane | top 0.82%, lane 0.46%, together 1.28% of 3% (sign-off `ir`) | runs/release-1.1.rst |
| coverage | 90% lines and branches | top 99.56% / 98.26%, lane 99.58% / 97.47% | sign-off `coverage`, runs/release-1.1.rst |
| mutants | sign-off's bar | top 27 of 30 (19 of 20 control), lane 28 of 30 (20 of 20) | sign-off `mutants` at both levels, runs/release-1.1.rst |

## Status

The RTL of both levels is frozen, so an RTL change needs a reason from a report, a review or a
failing test, written in its commit. The lane's outline is fixed at a die of 153.360 x 153.216 um
(53% by the sizing of the specification, 52.1% as placed at release 1.1), which the floorplan checks
hold. The top's die is 648.000 x 250.560 um.

Release 1.1 covers the specification and interface, the bit-true model and the scheduler with its
proof, the RTL and the self-checking benches of both levels with coverage and mutants in CI, the
constraints of both modes, both levels from RTL to GDS in one `make signoff` within six hours, the
lane's abstract and SS, TT and FF views, the hand-off views (`make handoff`), the integration notes
and the review rows R1 to R19 (`doc/design_review.rst`).

The working tree changes the lane's fixed-point formats for correlated channels, in the same lane
outline and interval:

* the LLR weight carries a dynamic exponent, so that no layer's LLRs round to 0,
* an exponent t lifts the Gram matrix to the top of its word at RE entry, so that the large LLRs of
  i.i.d. REs at sigma^2 of 1 LSB keep their signs,
* every value of the inversion's pass loop carries an exponent of its pass, and the loop's words
  are 19 bits,
* the cross columns, the new inverse entries and the inverse products take exponents from bounds of
  their own, which the exponent unit measures before each pass, so that no cross update is held.

On Kronecker channels the pooled bit error rate is then at most 0.9% above the double-precision
reference up to correlation 0.9, against 6.4% at release 1.1 (width study, seed 11). The pad RE that
closes a block after an ingress reset has an LLR scale of 0, so its LLRs are 0. The lane maps to the
kit's fractional cells less the two-input NAND, NOR, XOR and XNOR (`LANE_DONT_USE`), and ABC leaves
buffering to the placer. The exponents that the inversion's formulas add up are registers, formed
one to three cycles ahead of the units' shifts, so that no path runs from the context through the
cross exponents' rules to a shift in one cycle. The lane synthesises to 76,820 cells (76,502 counted
by sign-off's size check, which passes) and places with setup +0.8 ps at SS after the placement
repair (run record `exponent-registers-01`). In `make ci` at 618a2dd the top bench measures 182 and
253 cycles of idle and loaded latency and 47.76 M RE/s, and CI's lane places at 53.3%.

The lane of the working tree passes sign-off on its own: in run `exponent-registers-01` at commit
e990187 the lane was built through `make lane-views` and `signoff run signoff/mimodet_lane.toml`
gave SIGNOFF PASS with 29 checks and `record` passing (setup +16.1 ps at SS, hold +7.9 ps, no slew,
capacitance or routing violation, IR drop 0.62%, 42.3 mW). `make lane-final-floorplan` and `make
lane-scan-shift` pass on it; `make lane-output-ratio` fails (below). The top has not been laid out
or signed off with this lane. Its last `make signoff`, `release-2.0-attempt-5` at commit 5803cf7,
ran on the formats without the pass-loop and cross exponents and ended in `make signoff: FAIL`;
setup there was +0.8 ps at SS in the top and hold +15.0 ps at FF, and flat timing across both levels
passed. `make handoff` was not run.

Open items (the first four bullets are the rows of `signoff/pending`):

* The width study (`make correlated-widths`, seed 11) holds results of the inverse and the filter
  sums at saturation with the reference inside their range, 6 at correlation 0.7 and 21 and 7 at
  0.9 (random and cancelling symbols), and its i.i.d. rows QPSK at 5 and 10 dB and 64-QAM at 20 dB
  make 1, 0.5 and 6 bit errors more than release 1.1 (`correlated_widths`). The specification
  ("What remains") gives the figures and the cause.
* `make model-agreement` misses two LLRs of one Kronecker regression RE at a condition number of
  12,655, which come out 0 against +3.64 and -2.98 through rounding, with no result held
  (`model_agreement`).
* `make lane-output-ratio` on the lane of `exponent-registers-01` finds the smallest ratio of the
  lane's early output arrival to its view's arc at 0.801 (SS), 0.812 (TT) and 0.825 (FF) with 8 fF
  on the output, below the top constraints' early derate of 0.86 on the lane views, so the top's
  hold through a lane output can read up to 31 ps too optimistic (`lane_output_ratio`). The lane's
  ports are buffered with the kit's HB3xp67, which the lane's cell list allows, and the view's arcs
  rise by about 8 ps/fF. The check's lane side stays at the lane constraints' 8 fF whatever load it
  sets, so only its 8 fF figures compare like for like. None of these has been changed.
* In `release-2.0-attempt-5` the clock pin of `u_reset.u_ingress_to_core_sync.stage1` read 186.9 ps
  of slew at TT against 60 ps (`mimodet:clocks`), and the top's `levels` check failed with the lane
  (`mimodet:levels`). The ECO of both levels gives every register clock pin over 60 ps at SS a
  buffer of its own, which left 12.8 ps at that pin in an ECO session on that run's routed top.
* The lane's ECO separates two abutting cells where the detailed router leaves an M1 spacing marker
  between them. The route of `exponent-registers-01` left no marker, so no routed database has
  exercised it.
* In `make ci` at 618a2dd mutants 3, 14, 17 and 28 of the whole draw and 103 of the control draw
  survive at the top (26 of 30, 19 of 20), and 2, 10 and 18 of the whole draw and 103 of the
  control draw at the lane (27 of 30, 19 of 20), while sign-off's mutants check passes at both
  levels. The specification ("Surviving mutants") gives why no port shows each survivor, except
  top 3 and top 14, which are not traced.
* `make signoff` took 6 h 32 min in `release-2.0-attempt-5`, beyond the six hours, because the
  lane's ECO routed every signal net again (73 minutes). The ECO routes again only the changed nets
  and the nets that meet a pin away from its access points; in run `exponent-registers-01` the
  lane's ECO took about 30 minutes at 14 threads, and the lane took 2 h 26 min from synthesis to the
  end of its sign-off run. No `make signoff` of both levels has used it.
* Hold margins are thin: 6.7 ps at FF in the final report of the lane of `exponent-registers-01`
  (7.9 ps in its sign-off), and 2.9 ps in the lane and 3.6 ps flat at release 1.1.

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
