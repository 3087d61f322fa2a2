# Avocet-ECE

Avocet-ECE is the Reed-Solomon page store engine of a far-memory NIC. It
encodes each 4 KB page from the page cache into eight data fragments and two
parity fragments over GF(2^8) on its way to the memory nodes, and rebuilds up
to two lost fragments when a degraded read returns. It is built in ASAP7 for
1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as one row of five blocks: four
copies of one hardened coding slice (`rs_slice`, two of them mirrored) around a
flat spine, in the top level `rs_engine`.

<img src="runs/engine-route-2.png" alt="Routed engine, run engine-route-2" width="640">

## Targets and results

The figures come from the runs named, at SS with 5% OCV and 30 ps setup
uncertainty, hold at FF with 8 ps, scan flops and clock gates. The register
file has a typical view only, so every slice timing, power and drop figure is
an estimate. The design is not signed off.

| Target | Required | Measured | Run |
|---|---|---|---|
| Slice timing at 1.0 GHz, routed, sign-off | setup and hold met | setup -15.1 ps (13 endpoints, behind the padded command registers), hold +6.1 ps at FF (setup not met) | `slice-route-6` |
| Engine timing at 1.0 GHz, routed, sign-off | setup and hold met | setup -97.5 ps in the scoreboard grant logic (1,247 endpoints), hold -0.96 ps at FF without the ECO (not met) | `engine-route-2` |
| Timing flat across both levels, four contexts | met | setup -97.5 ps at SS, hold -8.1 ps at FF, shift hold -9.6 ps (not met) | `make flat-timing` on `engine-route-2`, `slice-route-5` |
| Slice budgets revised once | revised and tabulated | revised and tabulated before and after; 6,211 port timings outside the revised budgets, worst -90.7 ps (not met) | `doc/budgets.rst` |
| Sustained cycles per page, worst edge | at most 40 | 40 | bench `test=workload` |
| Degraded-read latency | at most 8 cycles | 8 | bench `test=workload`, `test=accumulate` |
| SLVT share of cells | at most 35% | 0.79% (1,774 SLVT cells at the top, none in the slice) | `make target-slvt` on `engine-route-1`, `slice-route-3` |
| Slice utilization | 56% | 55.6% routed, on a fixed die of 112.482 x 136.62 um (15,367 um2, at most 15,400) | `slice-route-6` |
| Channels and strips | at most 10 um | 2.16 um channels, 7.83 and 5.40 um strips | `engine-route-2` floorplan |
| Static IR drop, slice share | at most 0.6% | 0.45% | `slice-route-6` |
| Static IR drop, engine share | at most 1.4% | 0.61% on VSS, 0.58% on VDD | `engine-route-2` |
| Static IR drop, summed per rail | at most 2% | VSS 0.97%, VDD 0.93% | `make target-ir` on `slice-route-5`, `engine-route-2` |
| Cells as placed | about 113,000 | 187,221 at both levels by sign-off's count (not met) | `signoff-2` |
| Testbench, twelve runs | all pass | all pass at both levels | `signoff run --only design,bench` |
| Mutants | 26 of 30 and 14 of 20 | engine 29 of 30 and 20 of 20; slice 27 of 30 and 20 of 20 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | `signoff run --only coverage` |
| Scan chains shift whole | every chain | slice 2 chains, engine 12 chains (longest 3,240), both routed | `flow/checks/scan_flush.sh` on `slice-route-6`, `engine-route-2` |
| No unknown control output after reset | none | none of 11 | `make xcheck` |

## Status

The RTL is frozen at commit `a9951e7` (see the plan's "RTL freeze"). Closed:
the specification and review table, the reference model and the two Murphi
models (`make model`), the RTL at full size, the testbench with all twelve
runs passing at both levels, mutants and coverage in CI, the constraints of
both modes at both levels with the slice budgets revised once, both levels
routed to GDS through their own stages, the slice's hand-off views, and the
scan flush, four-state reset, flat timing and target scripts. The slice
passes 25 sign-off groups, DRC and LVS among them.

Open (every sign-off miss stands in `signoff/pending` with its figure):

- The slice misses setup by 1.4 ps on six step command inputs against the
  revised 895 ps budget, and its utilization is 57.1% against 56% +- 1.
- The engine misses setup by 97.5 ps in the scoreboard's grant logic, a path
  of 29 cells from the reply parser's pass head (run record
  "Engine on the revised slice").
- The engine's ECO stage repairs slew and hold on the extracted wires, but
  its incremental route stopped on DRT-1231 in `engine-route-2`; it now falls
  back to a full route, which has not run. The slices' registers sit 24 to
  27 ps after the spine's mean arrival at FF.
- The engine's second sign-off (run record "Second sign-off of both
  levels") passed DRC, routing, drop and the macros. Its LVS wells item
  flags 2,308 n-wells, which are every n-well of the four slices (4 x 577),
  mirrored or not, while the command leaves the slice's own taps out as not
  checked inside. This stands as a `tool:` row in `signoff/pending`. The
  slice's own run, which passes wells on the same slice GDS, stands in.
- Flat timing misses setup by 97.5 ps and hold by 8.1 ps (9.6 ps in shift),
  and the engine misses the revised slice budgets by up to 90.7 ps (reset,
  `south_in_valid` and the step command into the west slice). The summed drop
  is 0.97% on VSS. The engine's drop analysis loads each slice with the
  31.3 mW of its own run (about 179 mA through the slices' M6 pins in
  `engine-route-2`'s current files).
- The engine is about twice the planned cell count (run record "Cell
  counts and the slot count").
- Three slice mutants survive by construction: each inverts one product bit
  in every multiply, and every legal result sums eight contributions.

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
OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, OpenSTA (`sta`), Python 3
and, for `make model`, Rumur. Sign-off is
the `signoff` command (1.6 or later), which must be on the path: only its
SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, the unit bench, the four-state reset check, bench, mutants, coverage and lock at both levels, slice flow through placement with its target check, engine flow through placement with its target check, early sign-off of both levels |
| `make model` | Runs the two Murphi models (outside CI, about five and a half minutes) |
| `make cases` | Writes the testbench vectors into `tests/cases/` from the model |
| `make`, `make views` | Builds the slice's hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) and the GDS of both levels |
| `make signoff` | Rebuilds every level to GDS, runs `signoff` on both levels, the scan flush of both levels, the four-state reset check and the flat timing and target scripts |
| `make slice-place`, `make engine-place` | Build a level through placement under `build/` |
| `make slice-final`, `make engine-final` | Build a level through routing and fill |

`build/` may be a link to a cache folder; every stage is redone when the
content of its inputs changes.
