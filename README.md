# Avocet-ECE

Avocet-ECE is the Reed-Solomon page store engine of a far-memory NIC. It
encodes each 4 KB page from the page cache into eight data fragments and two
parity fragments over GF(2^8) on its way to the memory nodes, and rebuilds up
to two lost fragments when a degraded read returns. It is built in ASAP7 for
1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as one row of five blocks: four
copies of one hardened coding slice (`rs_slice`, two of them mirrored) around a
flat spine, in the top level `rs_engine`.

<img src="runs/engine-place-5.png" alt="Placed engine, run engine-place-5" width="640">

## Targets and results

The figures come from commits 398b18f to 89c8d74 (the runs named), at SS with
5% OCV and 30 ps setup uncertainty, scan flops and clock gates, and ideal
clocks, since no level has a clock tree yet. The register-file macro has a
typical view only, so every slice timing figure is an estimate. The design is not signed off:
routing, GDS and the whole sign-off run have not been done.

| Target | Required | Measured | Run |
|---|---|---|---|
| Slice timing at 1.0 GHz (placed) | WNS >= 0 | +4.5 ps | `slice-pass-lane` |
| Engine timing at 1.0 GHz (placed) | WNS >= 0 | -106.4 ps (not met) | `engine-place-6` |
| Timing in every mode and corner, per slice and flat, routed | met | not run | |
| Sustained cycles per page, worst edge | at most 40 | 40 | bench `test=workload` |
| Degraded-read latency | at most 8 cycles | 8 | bench `test=workload`, `test=accumulate` |
| SLVT share of cells | at most 35% | 0% (LVT and RVT only) | `slice-pass-lane`, `engine-place-6` |
| Slice utilization | 56% | 55.4% | `slice-pass-lane` |
| Channels and strips | at most 10 um | 2.2 um channels, 7.6 and 5.4 um strips | `engine-place-6` |
| Static IR drop per rail | at most 2% (0.6% slice, 1.4% top) | not run | |
| Cells as placed | about 113,000 | 4 x 37,512 + 57,501 = 207,549 (not met) | `slice-pass-lane`, `engine-place-6` |
| Testbench, twelve runs | all pass | all pass at both levels | `signoff run --only design,bench` |
| Mutants | 26 of 30 and 14 of 20 | engine 27 of 30 and 19 of 20; slice 25 of 30 (not met, listed in `signoff/pending`) | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | not run | |

## Status

Closed: the specification and review table, the reference model and the two
Murphi models (`make model`), the RTL at full size, the testbench with all
twelve runs passing at both levels, the engine's mutants, the constraints of both modes at
both levels, and both levels placed on their designed floorplans with their
target checks and early sign-off passing.

Open:

- The engine misses 1.0 GHz at placement by 106 ps after the pass lane was
  added (busy-tag look-up into the command ready, the write sequencer's
  hold-back, the slot decode on the step command; see the run record "Engine placement with the pass lane").
- The engine is about 1.8 times the planned cell count (run record "Cell counts and the slot count").
- Surviving mutants need better tests: at the engine the north queue slot
  sum, the north tracker's held count, the completion decode and the tag
  table's finish select; at the slice single GF product bits, the result XOR
  and a reset constant, which leave the slice at 25 of 30.
- Clock trees, routing, GDS, the hand-off views, the whole sign-off run, flat
  timing, IR drop, scan flush, coverage and the four-state reset simulation
  have not been run, so nothing is signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the engine, the spine units and the slice |
| `sim/` | Behavioural model of the register-file macro for simulation |
| `tb/` | Self-checking testbench of the engine (twelve runs) |
| `model/` | Python reference model, vector generator and the Murphi models |
| `tests/` | Vectors written by the model (`tests/cases/`) and unit benches |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings, the own Tcl stages of each level and the target checks |
| `signoff/` | Sign-off configurations and the locked limits |
| `doc/` | Interface, plan, budgets, floorplan, design review and model notes |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The build needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys, Verilator, Python 3 and, for `make model`, Rumur. Sign-off is
the `signoff` command (1.6 or later), which must be on the path: only its
SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, bench and lock at both levels, slice flow through placement with its target check, engine flow through placement with its target check, early sign-off of both levels |
| `make model` | Runs the two Murphi models (outside CI, about five and a half minutes) |
| `make cases` | Writes the testbench vectors into `tests/cases/` from the model |
| `make slice-place`, `make engine-place` | Build a level through placement under `build/` |

`build/` may be a link to a cache folder; every stage is redone when the
content of its inputs changes.
