# Qeshm-MIMODET

Qeshm-MIMODET is a 4x4 MMSE MIMO detector with max-log LLR output for the uplink receiver of a 5G
radio unit. It serves one 50 MHz NR carrier at 30 kHz subcarrier spacing, four layers, QPSK to
256-QAM (44.7 M resource elements a second), on ASAP7 at 860.16 MHz. The top level `mimodet` holds
four copies of one hardened lane `mimodet_lane`, and every memory is the kit's `fakeram_256x64`
(4 in each lane, 6 at the top, 22 in all). No level instantiates a 256x128 memory.

![Routed lane: four queue memories along the north edge, pins on the south edge](runs/lane-routed.png)

The design is not signed off. The lane is routed to GDS and has had a whole sign-off run; the top
is built on the routed lane's views through global route, not yet to GDS (see "Status").

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained rate | at least 44.7 M RE/s | 47.76 M RE/s (8 multipliers) | bench `workload`, `make function-top` at 71139ba |
| multipliers a lane | 8 to 12 | 8 | `mimodet_pkg` |
| idle-lane latency | at most 236 cycles at 8 multipliers | 190 cycles | bench `latency`, `make function-top` at 71139ba |
| loaded latency | at most 307 cycles at 8 multipliers | 261 cycles | bench `loaded`, `make function-top` at 71139ba |
| inverse within the lane interval | 72 cycles at 8 multipliers | 72 cycles (proved for 8 to 12) | `make schedule-check` |
| lane cells (synthesised) | at most 78,000 (1.5 x 52,000) | 71,035 | runs/lane-route-02.rst, sign-off `size` |
| lane setup slack at SS, routed | met | +22.1 ps (extracted, flow report); sign-off `slack` passes | runs/lane-route-02.rst |
| lane hold slack at FF, routed | met | +7.5 ps (extracted, flow report) | runs/lane-route-02.rst |
| lane sign-off | SIGNOFF PASS | every check passes but `electrical` (six pins at 329.3 ps against the 320 ps slew limit) and `record` | `signoff run signoff/mimodet_lane.toml` at 3cb956d |
| top setup slack at SS | met | placed -38.5 ps on the routed lane's views; +1.0 ps (hold +15.0 ps at FF) after the global-route repair | runs/top-place-03.rst |
| SLVT share | at most 35% | 17.8% (lane, routed) | runs/lane-route-02.rst |
| lane utilisation | 53% | 55.3% routed with taps (own check), 54.9% in the flow's report | runs/lane-route-02.rst |
| plain channels between lanes | at most 12 um | 6.912 um | runs/top-place-03.rst |
| scan chains | at most 600 flops | lane 16 chains of about 500 | runs/lane-route-02.rst |
| static IR drop | 2.0% top, 1.0% lane | lane within 1.0% (sign-off `ir`); top not run | `signoff run` at 3cb956d |
| coverage | 90% lines and branches | top 99.56% / 98.26%, lane 99.58% / 97.47% | `make function` at 71139ba |
| mutants | sign-off's bar | top 27 of 30 (19 of 20 control), lane 27 of 30 (20 of 20) | `make function` at 71139ba |
| setup, hold, DRC, LVS at sign-off, top | clean | not run: the top is not routed | |

## Status

Closed: the specification and interface, the bit-true model and the scheduler with its proof, the
RTL of both levels, the self-checking benches of both levels with coverage and mutants in CI, the
constraints for both modes at both levels, the lane from RTL to GDS with its abstract and SS, TT and
FF views, and the review rows R1 to R19 (`doc/design_review.rst`).

Open, with each item in `signoff/pending`:

* the top is built on the routed lane's views through global route (no overflow, +1.0 ps setup
  and +15.0 ps hold after repair), but its detailed route, GDS and whole sign-off run are not done; a trial of its detailed route on earlier views left 11,289 violations
  after the first pass (runs/top-route-01.rst),
* the lane's whole sign-off run passes every check but two: six pins are up to 9.3 ps over the
  320 ps slew limit (`electrical`), and `runs/signoff.csv` has no row yet (`record`); the routed
  lane is at 55.3% utilisation against 53% +- 2 points (`lane_final_floorplan`),
* the width study finds saturation in the inverse and the filter sums on channels with correlation
  0.9 and above, and the model's LLR signs differ from floating point on near-singular noiseless
  64-QAM and 256-QAM REs (`correlated_widths`, `model_agreement`),
* flat timing, the top's scan shift and the IR-drop split need the routed top,
* RTL freeze is not declared.

## Running

The project needs the machine's tools on `PATH`: `signoff` (the sign-off command, which is the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 kit of the platform.

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks at both levels, the lane's unit
benches, the scheduler's proof and self-test, the project's own checks and their self-tests, the
lane flow through global placement with its placed checks and floorplan check, and `signoff run
--early` at both levels. From a clean clone with an empty home folder it took 20 minutes at commit
3cb956d, on a machine shared with a routing run. The checks that need routed databases are not part
of it; `make signoff` runs them.

Other targets:

| target | what it does |
|---|---|
| `make kit` | the run-time copy of the ASAP7 platform without 256x128 views |
| `make signoff` | both levels to GDS, `signoff run` at the lane then the top, and the own checks |
| `make lane-final`, `make lane-views`, `make top-final` | the lane to GDS, its views, the top to GDS |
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
* `runs/`: the run table and a record of each run that decided something.
