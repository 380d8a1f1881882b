# Qeshm-MIMODET

Qeshm-MIMODET is a 4x4 MMSE MIMO detector with max-log LLR output for the uplink receiver of a 5G
radio unit. It serves one 50 MHz NR carrier at 30 kHz subcarrier spacing, four layers, QPSK to
256-QAM (44.7 M resource elements a second), on ASAP7 at 860.16 MHz. The top level `mimodet` holds
four copies of one hardened lane `mimodet_lane`, and every memory is the kit's `fakeram_256x64`
(4 in each lane, 6 at the top, 22 in all). No level instantiates a 256x128 memory.

![Placed top level: four lanes in a row above the spine](runs/top-placed.png)

The design is not signed off. Both levels are synthesised and placed at full size; the clock trees,
routing, GDS and the complete sign-off run are still open (see "Status").

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained rate | at least 44.7 M RE/s | 47.76 M RE/s (8 multipliers) | bench `workload`, `make function` at 9b844b2 |
| multipliers a lane | 8 to 12 | 8 | `mimodet_pkg` |
| idle-lane latency | at most 236 cycles at 8 multipliers | 175 cycles | bench `latency`, `make function` at 9b844b2 |
| loaded latency | at most 307 cycles at 8 multipliers | 246 cycles | bench `loaded`, `make function` at 9b844b2 |
| inverse within the lane interval | 72 cycles at 8 multipliers | 72 cycles (proved for 8 to 12) | `make schedule-check` |
| lane setup slack at SS, placed | no worse than about -58 ps | +0.5 ps | runs/lane-place-03.rst |
| top setup slack at SS, placed | no worse than about -58 ps | -44.8 ps | runs/top-place-02.rst |
| lane cells (synthesised) | 26,000 planned, 78,000 allowed | 83,648 | runs/lane-place-03.rst |
| SLVT share | at most 35% | 16.6% (lane) | runs/lane-place-03.rst |
| lane utilisation | 53% | 52.6% | runs/lane-place-03.rst |
| plain channels between lanes | at most 12 um | 6.912 um | runs/top-place-02.rst |
| scan chains | at most 600 flops | lane 16 chains of at most 571 | runs/lane-place-03.rst |
| static IR drop | 2.0% top, 1.0% lane | not run | |
| setup, hold, DRC, LVS at sign-off | clean | not run | |

## Status

Closed: the specification and interface, the bit-true model and the scheduler with its proof, the
RTL of both levels, the self-checking bench (all runs but one pass; see `tb/pending`), the
constraints for both modes at both levels, and placement of both levels at full size with scan.

Open, with each item in `signoff/pending` or `tb/pending`:

* the lane synthesises to 83,648 cells against the plan's 26,000 and the sign-off bound of 78,000,
* an ingress reset with the input stalled loses more beats than the interface allows (bench run
  `stall_reset`), so coverage and mutants are not yet measured,
* mutants have not been drawn on the collector fix of review R13, and the placed top of
  runs/top-place-02.rst predates that fix (the logic is unchanged),
* clock trees, routing, GDS, the lane's routed views and the complete sign-off at both levels.

## Running

The project needs the machine's tools on `PATH`: `signoff` (the sign-off command, which is the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 kit of the platform.

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design and bench checks at both levels, the scheduler's proof and
self-test, the project's own checks and their self-tests, the lane flow through placement with its
placed checks and floorplan check, and `signoff run --early` at both levels. From a clean clone
with an empty home folder it took 13 minutes at commit 1cfce40. The checks that can't run without a
routed database are not part of it; they stand in `signoff/pending`.

Other targets:

| target | what it does |
|---|---|
| `make kit` | the run-time copy of the ASAP7 platform without 256x128 views |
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
