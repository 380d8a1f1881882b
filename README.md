# Qeshm-MIMODET

Qeshm-MIMODET is a 4x4 MMSE MIMO detector with max-log LLR output for the uplink receiver of a 5G
radio unit. It serves one 50 MHz NR carrier at 30 kHz subcarrier spacing, four layers, QPSK to
256-QAM (44.7 M resource elements a second), on ASAP7 at 860.16 MHz. The top level `mimodet` holds
four copies of one hardened lane `mimodet_lane`, and every memory is the kit's `fakeram_256x64`
(4 in each lane, 6 at the top, 22 in all). No level instantiates a 256x128 memory.

![Routed top: four lanes in a row, the FIFO in the north band, the spine and the regroup memories below](runs/top-routed.png)

The signed-off release is **release 1.1, commit 8871b54**, with run `release-1.1`
(runs/release-1.1.rst): `make signoff` from a clean checkout at that commit, with an empty build
folder and the kit copy made again, in one start, then `make handoff` in the same clone. It ended
with **SIGNOFF PASS at both levels, `record` passing at both, and every own check passing**
(`make signoff: PASS`), flat timing across both levels included, in 2 h 4 min on this 15-core
machine, and `make handoff` passed on it with a clean working tree. Its top's GDS defines each cell
once, each standard cell equal to the kit's and each of the lane's cells equal to the lane's GDS
(`flow/scripts/gds_merge.py`, checked by `flow/scripts/handoff_gds.py`). `make signoff` at commit
8871b54 rebuilds it.

The working tree holds the **release 2.0 candidate** (detection on correlated channels), which is
not signed off. It changes the lane's fixed-point formats, so that on Kronecker channels with
correlation 0.9 the pooled bit error rate is within 1.5% of the double-precision reference (6.4% at
release 1.1), in the same lane outline and interval. From commit 91a0976 the LLR weight carries a
dynamic exponent, so no layer's LLRs round to 0 any more, and the pad RE that closes a block after an
ingress reset has an LLR scale of 0, so its LLRs are 0. From commit dbe7890 an exponent t lifts the
Gram matrix to the top of its word at RE entry, so the large LLRs of i.i.d. REs with sigma^2 of 1 LSB
keep their signs. From commit ac52dbe every value of the inversion's pass loop carries an exponent
of its pass and the loop's words are 19 bits, so that the large LLRs of correlated channels keep
their signs as well. From commit b5c8f5e the lane maps to the kit's fractional cells less the
two-input NAND, NOR, XOR and XNOR, and ABC leaves buffering to the placer, which brought the lane
with these changes to 53.3% placed in its frozen outline. From commit 6cf36b7 the cross columns,
the new inverse entries and the products of the inverse updates take exponents from bounds of their
own, measured by the exponent unit before each pass, so no cross update is held any more (the
report of whole layers at +-31 with wrong signs); `make model-agreement` then agrees on every
committed set but two LLRs of one regression RE, which come out 0 (`model_agreement` in
`signoff/pending`). The lane synthesises to 78,225 cells and 203.7 um2 more logic than at 2000993,
within sign-off's size bound, with 158 cycles from `re_take` to `result_valid` at 8 multipliers; the
top bench measures 180 and 251 cycles of latency and 47.76 M RE/s (`make ci` at 05fe674), and CI's
lane places at 53.6% (51.8% before). In the full flow the lane with these changes was placed (53.4%
at global placement) and stopped in the placement stage's timing repair, far from setup (below); it
has not been through the clock tree or routing. No run of
`make signoff` has been made since. The last, `release-2.0-attempt-5` (runs/release-2.0-attempt-5.rst), `make signoff`
from a clean checkout at 5803cf7 in one start, ended with `make signoff: FAIL` after 6 h 32 min (beyond the six hours; `make ci` ran beside it for 20 minutes twice). The top failed `clocks` on one clock pin, `u_reset.u_ingress_to_core_sync.stage1` (slew 186.9 ps at TT against 60 ps, on a leaf net of the clock tree that drives 22 buffers), and `levels` because the lane failed; its setup is +0.8 ps at SS and hold +15.0 ps at FF, and flat timing across both levels passed. The lane failed two of sign-off's
checks: `rtl`, where the final netlist names the flops of the Gram exponent's registers `window_q`
and `ctx_t` by other word and bit indices than the RTL, so that sign-off pairs 14 registers wrongly
(`equiv` and `gatesim` pass on the same netlist), and `clocks`, where one register reached from
`rst_core_n` has its clock 63.7 ps from the mean of the lane's port registers against 58.1 ps. Its
setup is +12.7 ps at SS and hold +6.1 ps at FF. `make handoff` was not run. What stays open is in
`signoff/pending` and below.

Release 1.0 (commit 938c118, run `signoff-01`) was not signed off: its top missed setup at SS by
7.3 ps on the input `m_axis_llr_tready`, and its GDS held the lane's kit cells and shared vias twice.

## Targets and results

Figures name their run. The table is release 1.1's, the signed-off release. `release-1.1` ran every
stage of both levels from a clean build at one commit; the bench, coverage and mutant figures are
sign-off's in that run. Its timing, power, size, IR and bench figures equal those of the previous
clean run, `signoff-03` at 1765d89. The release 2.0 candidate's figures against release 1.1 are in
runs/release-2.0-attempt-5.rst.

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

RTL freeze is declared. The RTL of both levels is frozen, and from here on an RTL change needs a
reason from a report, a review or a failing test, written in its commit. The release 2.0 candidate changed the
lane's formats for the width study's report on correlated channels, with static shifts in the
schedule package and one width in the inverse exponent unit, and added the LLR weight's exponent and
the Gram exponent's entry logic for the report "LLRs lost or wrong", and left the schedule, the
pipeline and the units' interfaces as they were. For the report on large LLRs of correlated
channels it gave every value of the inversion's pass loop an exponent and 19-bit words, which
changed the schedule, the operand width of the shared units and the exponent unit's modes, and
kept the lane interval and every unit's pipeline depth. The lane's outline is fixed at a die of
153.360 x 153.216 um (53% by the sizing of the specification, 52.1% as placed at release 1.1), which
the floorplan checks hold. With the lane's cell list (`LANE_DONT_USE`) the lane places at 53.3% in
the full flow and 51.8% in CI's lane (run record `pass-loop-precision-03`). The top's die is
648.000 x 250.560 um.

Closed: the specification and interface, the bit-true model and the scheduler with its proof, the
RTL of both levels, the self-checking benches of both levels with coverage and mutants in CI, the
constraints for both modes at both levels, both levels from RTL to GDS with SIGNOFF PASS in one
`make signoff` from a clean build within six hours, the
lane's abstract and SS, TT and FF views, hold across the lanes' ports (the early derate on the lane
views, `make lane-output-ratio`), the top's setup with the port budgets counted as sign-off counts
them, the buffering of the lane-row crossings after the clock tree, the hand-off views
(`make handoff`) and the integration notes, and the review rows R1 to R19 (`doc/design_review.rst`).

Release 2.0 is open:

* in `release-2.0-attempt-5` the lane failed sign-off's `rtl` and `clocks` checks and the top
  failed `clocks` on one clock pin's slew and `levels` with the lane (`mimodet_lane:rtl`,
  `mimodet_lane:clocks`, `mimodet:clocks` and `mimodet:levels` in `signoff/pending`). From commit
  f63871e `window_q` and `ctx_t` keep the RTL's names through synthesis, and sign-off's `rtl` check
  on a lane synthesised there finds neither. From commit afae71c the ECO of both levels gives every
  register clock pin over 60 ps of slew at SS a buffer of its own, and the lane's ECO balances its
  port registers' clocks as the top's does. In ECO sessions on that run's routed databases, on
  estimated wires, the late lane register read +5.9 ps from the mean and the top's clock pin 12.8 ps
  of slew. No level has been routed and signed off with these changes. The earlier runs,
  `release-2.0-attempt-1` to `-attempt-4`, failed on the lane's clock slew, the top's and then the
  lane's ECO route, the lane's hold and setup, the top's port skew and flat hold, which the flow
  since mends,
* the width study's targets are met in part (`correlated_widths` in `signoff/pending`): the pooled
  bit error rate is within 5% of the reference up to correlation 0.9 (at most +0.9%), but results
  of the inverse and the filter sums are still held at saturation with the reference inside their
  range at 0.7 (6) and 0.9 (21 and 7), the i.i.d. rows QPSK at 5 and 10 dB and 64-QAM at 20 dB make
  1, 0.5 and 6 bit errors more than release 1.1, and five figures are worse than at a715869, the
  model before the Gram exponent. The holds move with the draw (33, 79 and 27 at 0.9 with random
  symbols at seeds 12 to 14, before the cross exponents). The specification ("What remains") gives
  the figures and the cause,
* the lane with the cross exponents misses setup at its placement: the repair started at -1,140.8 ps
  at SS and was stopped at -680 ps, on the 79 shift-amount registers of the multiply-accumulate
  units, which the new exponent formulas feed in one cycle (run record `cross-exponents-01`;
  -2.4 ps at 2000993). Those formulas must be split by a register before the lane can be laid out,
* the lane with the pass loop's exponents and 19-bit words (at 2000993, before the cross
  exponents) has been placed (53.3%) and routed, to 6 violations after 13 passes of the detailed
  router, 5 of them on M6 of a clock root net whose double spacing the reserved M6 tracks leave no
  room for (run record `pass-loop-precision-03`). Holding the clock nets to M4 and M5 made hold at
  the global route -143.9 ps and was taken back. Neither level has been through `make signoff`
  with these changes, and the lane with the cross exponents has not been laid out; its new path
  from the context to the units' shift amounts is untimed (run record `cross-exponents-01`),
* `model_agreement` misses two LLRs of one Kronecker regression RE at a condition number of 12,655,
  which come out 0 against +3.64 and -2.98 (rounding, no result held),

Open, outside `signoff/pending`:

* in `make ci` on a clean clone at 05fe674, mutants 3, 14, 17 and 28 of the whole draw and 103 of
  the control draw survive at the top (26 of 30, 19 of 20), and 10 and 17, and 95 and 103, at the
  lane (28 of 30, 18 of 20); the specification ("Surviving mutants") gives the reason that no port
  shows each where it was traced, and lane 95, top 3 and top 14 are not traced,
* `make signoff` took 6 h 32 min in `release-2.0-attempt-5`, where the lane's ECO routed every
  signal net again (73 minutes). The ECO now routes again only the changed nets and the nets that
  meet a pin away from its access points, with 10 ps more hold uncertainty below the clock nets that
  it changes (run record `eco-route-01`: 74 minutes at 8 threads on a copy of that run's routed
  lane, hold +5.8 ps at FF), but no release run has used it,
* the margins are thin: in `release-2.0-attempt-5` hold at FF keeps 6.1 ps in the lane
  and setup at SS 12.7 ps in the lane; release 1.1 kept 2.9 ps of hold in the lane and 3.6 ps flat.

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
--early` at both levels. From a clean clone with an empty home folder it took 9.7 minutes at commit
05fe674 with nothing else running (22.7 minutes at 7c188a5, beside a lane layout run at 4 to 8
threads). The checks that need routed databases are not part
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
