# Qeshm-MIMODET

Qeshm-MIMODET is a 4x4 MMSE MIMO detector with max-log LLR output for the uplink receiver of a 5G
radio unit. It serves one 50 MHz NR carrier at 30 kHz subcarrier spacing, four layers, QPSK to
256-QAM (44.7 M resource elements a second), on ASAP7 at 860.16 MHz. The top level `mimodet` holds
four copies of one hardened lane `mimodet_lane`, and every memory is the kit's `fakeram_256x64`
(4 in each lane, 6 at the top, 22 in all). No level instantiates a 256x128 memory.

![Routed top: four lanes in a row, the FIFO in the north band, the spine and the regroup memories below](runs/top-routed.png)

RTL freeze is declared (see "Status"). Both levels are routed to GDS and give SIGNOFF PASS: the
lane, and the top on the lane's views (run `top-route-05` after its third ECO, commit 8f91273), with
setup +0.8 ps and hold +10.0 ps, no slew or capacitance miss, static IR drop 0.84%, DRC and LVS.
The project's own flat timing across both levels still misses hold by 7.3 ps at FF where lane 1's
outputs enter the top's return buffer: the lane's timing view reads those paths 17.5 ps slower than
flat timing, and the top meets them at +10.0 ps through the view. That miss is listed, so
`make signoff` ends open, not passed.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained rate | at least 44.7 M RE/s | 47.76 M RE/s (8 multipliers) | bench `workload`, `make ci` at 1ad6994 |
| multipliers a lane | 8 to 12 | 8 | `mimodet_pkg` |
| idle-lane latency | at most 236 cycles at 8 multipliers | 190 cycles | bench `latency`, `make ci` at 1ad6994 |
| loaded latency | at most 307 cycles at 8 multipliers | 261 cycles | bench `loaded`, `make ci` at 1ad6994 |
| inverse within the lane interval | 72 cycles at 8 multipliers | 72 cycles (proved for 8 to 12) | `make schedule-check` |
| lane cells (synthesised) | at most 78,000 (1.5 x 52,000) | 71,031 (sign-off `size`) | runs/lane-route-03.rst |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +19.9 ps at SS, hold +2.9 ps at FF | `make signoff-levels SIGNOFF_LEVELS=mimodet_lane SIGNOFF_FLAGS=--record` at 1ad6994, again at a2f73d3 and at 7060cb2 |
| lane outline | 53% utilisation, fixed at RTL freeze | die 153.360 x 153.216 um, 52.1% placed (55.3% routed) | runs/lane-route-03.rst |
| top setup and hold, routed | met | sign-off: setup +0.8 ps at SS, hold +15.0 ps at SS, +20.7 ps at TT and +10.0 ps at FF; no slew or capacitance miss | runs/top-route-05.rst (third ECO, commit 8f91273) |
| flat timing across both levels | met | setup +0.8 ps at SS; hold +12.0 ps at SS and -7.3 ps at FF (TNS -76.0 ps) in both modes, all at lane 1's outputs into the top's return buffer (+10.0 ps through the lane's view) | `make signoff-own` on the top of 8f91273, runs/top-route-05.rst |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | `make signoff-levels SIGNOFF_LEVELS=mimodet SIGNOFF_FLAGS=--record` on the top of 8f91273, runs/top-route-05.rst |
| SLVT share | at most 35% | 17.8% (lane), 16.81% (whole block, routed) | runs/lane-route-03.rst, runs/top-route-05.rst |
| plain channels between lanes | at most 12 um | 6.912 um (die 648.000 x 250.560 um) | runs/top-place-03.rst |
| scan chains | at most 600 flops | 76 chains of at most 516, all shifting on the final netlists | runs/top-route-05.rst |
| static IR drop | 2.0% top, 1.0% lane | top 0.84% (VDD) and 0.81% (VSS), lane 0.46% (sign-off `ir`) | runs/lane-route-03.rst, runs/top-route-05.rst |
| coverage | 90% lines and branches | top 99.56% / 98.26%, lane 99.58% / 97.47% | `make ci` at 1ad6994 |
| mutants | sign-off's bar | top 27 of 30 (19 of 20 control), lane 28 of 30 (20 of 20) | `make ci` at 1ad6994; the same at the top's sign-off of 8f91273 |

## Status

RTL freeze is declared. The RTL of both levels is frozen, and from here on an RTL change needs a
reason from a report, a review or a failing test, written in its commit. The lane's outline is fixed
at a die of 153.360 x 153.216 um (53% by the sizing of the specification, 52.1% as placed), which
the floorplan checks hold. The top's die is 648.000 x 250.560 um.

Closed: the specification and interface, the bit-true model and the scheduler with its proof, the
RTL of both levels, the self-checking benches of both levels with coverage and mutants in CI, the
constraints for both modes at both levels, the lane from RTL to GDS with SIGNOFF PASS, its abstract
and SS, TT and FF views, the top from RTL to GDS with SIGNOFF PASS, and the review rows R1 to R19
(`doc/design_review.rst`).

Open, with each item in `signoff/pending`:

* flat timing across both levels (`top_flat_timing`): hold misses by up to 7.3 ps at FF on lane 1's
  outputs into `u_lane_return1`. The lane's views give the late clock-to-output, which the top
  derates for hold, while flat timing derates the lane's faster early path; the fix (a smaller early
  derate on the view in the top's SDC, or a hold repair against flat timing) changes every stage of
  the top and has not been made,
* the top's placement stages still leave the 40 nets across the lane row whole; the ECO buffers the
  slow ones in the channels,
* the width study finds saturation in the inverse and the filter sums on channels with correlation
  0.9 and above, and the model's LLR signs differ from floating point on near-singular noiseless
  64-QAM and 256-QAM REs (`correlated_widths`, `model_agreement`),
* four mutants survive at the top and two at the lane; the reasons no port shows them are in the
  specification ("Surviving mutants").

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
--early` at both levels. From a clean clone with an empty home folder it took 16.1 minutes at commit
763a385. The checks that need routed databases are not part
of it; `make signoff` runs them.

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

`build/` holds every result. It is rebuilt from the committed files.

## Documents

* `doc/specification.rst`: the plan, with the lane datapath, the lane shell, the top units and the
  floorplans of both levels.
* `doc/interface.rst`: ports, packet formats, tag, readout order and reset behaviour.
* `doc/design_review.rst`: faults found in the plan, their fixes and what covers them.
* `doc/integration.rst`: notes for the chip team: clocks, port budgets, resets, scan, outline and
  layers, power, the hand-off views and their limits, the latency measurement and the open items.
* `runs/`: the run table and a record of each run that decided something.
