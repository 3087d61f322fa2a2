# Avocet-ECE

Avocet-ECE is the Reed-Solomon page store engine of a far-memory NIC. It
encodes each 4 KB page from the page cache into eight data fragments and two
parity fragments over GF(2^8) on its way to the memory nodes, and rebuilds up
to two lost fragments when a degraded read returns. It is built in ASAP7 for
1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as one row of five blocks: four
copies of one hardened coding slice (`rs_slice`, two of them mirrored) around a
flat spine, in the top level `rs_engine`.

<img src="runs/release-7.png" alt="Routed engine, run release-7" width="640">

## Targets and results

The figures come from the runs named, at SS with 5% OCV and 30 ps setup
uncertainty, hold at FF with 8 ps, scan flops and clock gates. The register
file has a typical view only, so every slice timing, power and drop figure is
an estimate. The slice gives SIGNOFF PASS on the current RTL. The engine is
not signed off: its last sign-off (`release-5`, SIGNOFF FAIL) is of the RTL
before the tag store's one-hot read, and the layout run of the current RTL
(`release-7`) is routed to GDS but not yet signed off (see "Status").

| Target | Required | Measured | Run |
|---|---|---|---|
| Slice timing at 1.0 GHz, routed, sign-off | setup and hold met | setup +10.4 ps, hold +6.2 ps at FF; SIGNOFF PASS | sign-off of `release-5`'s slice on the current RTL, run with `release-7` (the same figures as `release-4`, which also passed the release bars) |
| Engine timing at 1.0 GHz, routed, sign-off | setup and hold met | current RTL: routed with 0 violations, setup +8.30 ps at SS and hold +8.82 ps at FF on the final extraction, not yet signed off. RTL before the one-hot read: setup -32.9 ps at SS on 7 endpoints through the tag store's node map read, hold +8.3 ps at FF; SIGNOFF FAIL (not met) | final stage of `release-7`; `release-5` |
| Timing flat across both levels, four contexts | met | functional setup +8.4 ps at SS, hold +6.2 ps at FF; shift setup +23.8 ps at SS, hold +6.2 ps at FF | flat timing of `release-7`'s views |
| Slice budgets revised once | revised and tabulated | revised and tabulated; 2,058 port timings outside the revised budgets, worst -11.3 ps on a slice output in shift mode, whose revised budgets (2,990 and 3,000 ps) lie at or below the 3,000 ps that the engine's locked limits give the chip after each engine output, and the step command into `u_slice0` 0.3 ps after its 895 ps in functional mode (not met) | budget table of `release-7` (`release-5`: 2,056, worst -6.9 ps; `release-4`: 2,056, worst -14.0 ps, all slice outputs in shift mode) |
| Sustained cycles per page, worst edge | at most 40 | 40.22, judged unrounded in hundredths of a cycle, rounded up (not met) | bench `test=workload`, seed 21, figure `page_cycles` |
| Degraded-read latency | at most 8 cycles | 8 | bench `test=workload`, `test=accumulate` |
| Sustained degraded reads at a 1,500-cycle round trip, 16 slots | 44 GB/s (the plan's estimate) | 40.6 GB/s; a slot turns about every 1,600 cycles, not 1,500 (not met) | bench `test=workload`, figure `degraded_read_bytes_per_ns` |
| SLVT share of cells | at most 35% | 2.41% (5,919 of 245,911 cells: 1,174 in each slice, 1,223 at the top) | `make target-slvt` on `release-7` |
| Slice utilization | 56% | 55.6% routed, on a fixed die of 112.482 x 136.62 um (15,367 um2, at most 15,400) | `slice-route-8` |
| Channels and strips, die | channels and strips at most 10 um, die at most 83,000 um2 | channels 2.142 to 2.190 um, strips 7.56 and 5.40 um, die 553.824 x 149.580 um (82,841 um2) | `flow/checks/engine_targets.tcl` on the placement of `release-7` |
| Static IR drop, slice share | at most 0.6% | 0.44% on VSS, 0.36% on VDD | `slice-route-8` |
| Static IR drop, engine share | at most 1.4% | 0.55% on VDD, 0.55% on VSS, each slice loaded with its own sign-off run's 30.20 mW | sign-off of `release-7` |
| Static IR drop, summed per rail | at most 2% | VSS 0.96%, VDD 0.91% | `make target-ir` in `release-4` (repeats `slice-route-8`, `engine-route-9`) |
| Cells as placed | about 113,000 | 221,229 (4 x 39,743 + 62,257 at the top, port buffers and clock gate copies included, taps apart), mostly the slice's two 256-bit buffers and the spine's 64-tag tables with a node map copy for each tag (not met); the top's synthesized logic is 49,178 cells, buffers and ties aside, within the size check's 51,000 | top: placement of `release-7`, `signoff run --only size`; slice: `unit-cells`, the plan's "Cell count by unit" |
| Testbench, twelve runs | all pass | all pass at both levels | `signoff run --only design,bench` |
| Mutants | 26 of 30 and 14 of 20 | engine 28 of 30 and 20 of 20; slice 30 of 30 and 20 of 20 | engine: `signoff run --only mutants` on the current RTL; slice: its sign-off on the current RTL |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | `signoff run --only coverage` |
| Scan chains shift whole | every chain | slice 2 chains (294 s), engine 12 chains, longest 4,466 (4,554 s), both routed | `flow/checks/scan_flush.sh`: the engine on `release-7`'s database, the slice on `release-5`'s (unchanged since) |
| No unknown control output after reset | none | none of 11 | `make xcheck` on the current RTL |

## Status

The RTL was changed after release 1.0.2 to mend six defects at the engine's
ports (run record "Engine port mends: six defects at the ports in one RTL
change"; the plan's "RTL freeze" lists each change with its testbench
phase). The layout run `release-5` built both levels with the mended RTL
(run record "Layout run of the mended RTL: release-5"): its slice gave
SIGNOFF PASS, and its engine SIGNOFF FAIL on setup (-32.9 ps at SS through
the tag store's 64-way read of each tag's node map copy), on the top's cell
count (54,522 against 51,000) and on the die area (84,715 against 83,000
um2).

The tag store now reads its rows through one-hot row selects held in
registers and OR-AND cells, the spine's rows are filled to 59% with
synthesized area, the clock gates are copied at placement, the command
buffer reads its tag's generation as the command enters, and the reply
parser's array head takes the pins without the arrival (the plan's "RTL
freeze"; run records "Layout run of the one-hot tag store read: release-6",
whose global route missed setup by 30.45 ps, and "Layout run of the
generation read at the port: release-7"). The slice is unchanged and gives
SIGNOFF PASS on this RTL, whose bench, mutant and coverage checks run the
whole engine. For the engine the bench, coverage, mutants, the size check
(49,178 cells against 51,000), the four-state reset check and the unit
benches pass on this RTL, and the floorplan gives a die of 82,841 um2. In
`release-7` global route ended 18.62 ps short on 12 endpoints after its
repair, detailed routing and the ECO's incremental route ended with 0
violations, and on the final extraction setup is +8.30 ps at SS and hold
+8.82 ps at FF. Flat timing of its hand-off views meets setup and hold in
both modes. Its sign-off and scan flush had not finished when this was
written. Rows
that name `release-5` for the engine are of the RTL before the one-hot read;
rows that name no run of this RTL come from `release-4`.

**The design is not signed off.** The engine of the current RTL is not
signed off, the project's budget table fails in shift mode, and the sustained
page rate misses the requirement. Each miss of a sign-off or target run
stands in `signoff/pending`.

Release 1.0.2 is the release run `release-4`: one `make signoff` from a
clean checkout of commit `183c6b9` into an empty build folder (run record
"Release run with one tap master: make signoff from a clean checkout"). Both
levels gave SIGNOFF PASS and passed the release bars (`signoff run
--release`). Releases 1.0.1 (`release-2`, commit `d06b799`) and 1.0
(`release-1`, commit `b37cb71`) gave SIGNOFF OPEN at the engine on its LVS
wells item, which one tap master at both levels cleared (run record "Engine
LVS wells: one tap master at both levels"). The RTL was frozen at commit
`a9951e7`; every change after it was made from a report or a failing test,
and the plan's "RTL freeze" lists them.

Closed: the specification and review table, the reference model and the two
Murphi models (`make model`), the RTL at full size, the testbench with all
twelve runs passing at both levels, mutants and coverage in CI, the
equivalence proof of the three surviving slice mutants, the constraints of
both modes at both levels with the slice budgets revised once, both levels
routed to GDS through their own stages with their ECOs, the hand-off views
of both levels with their manifest (`make views`), the integration notes,
and the scan flush, four-state reset, flat timing and target scripts.

Open (each sign-off or target miss stands in `signoff/pending` with its
figure):

- The engine of the current RTL (run record "Layout run of the generation
  read at the port: release-7") is routed to GDS and its flat timing is met;
  its sign-off, scan flush and summed drop have not finished, and its pending
  row for flat
  setup still gives `release-5`'s figure, of the RTL before the one-hot
  read.

- The sustained page rate is 40.22 cycles a page at the worst edge in the
  workload run (seed 21), against 40. Writes give the array to waiting
  survivors of degraded reads for at most one cycle a page, as the interface
  allows, and the workload's degraded reads take that cycle in some pages.
- The slice port budgets miss 2,056 times, worst by 6.9 ps on a slice output
  in shift mode (`release-5`; in `release-4` all 2,056 were slice outputs in
  shift mode, by 10.5 to 14.0 ps).
  The slice's budgets allow the engine at most 2,990 ps after `north_rd_data`
  and `scan_out` and 3,000 ps after `south_out_data`, while the engine's
  limits give the chip 3,000 ps outside each engine output in shift; the
  engine's route to its pin and the offset of the register that flat timing
  counts the output delays from come on top. The engine's figure is a locked
  limit, and the slice budgets stay as revised once from the first flat run,
  so neither was changed.
- The engine is about twice the planned cell count as placed (the plan's
  "Cell count by unit"); the top's synthesized logic is within the size
  check.
- Sustained degraded reads reach 40.6 GB/s at a 1,500-cycle round trip
  against the plan's 44 GB/s, which is the 16 slots' bound (43.7 GB/s)
  rounded up.
- Two mutants of the engine's draw survive, both in the slice. No legal
  input shows either (the mutants page's "Surviving engine mutants"), and no
  proof of either was completed. The slice's own draw is caught whole in
  `release-5` (30 of 30); the three that survived it in `release-4` are
  proven equivalent by `make mutant-proof` only under the interface's rule of
  exactly eight survivors a pattern, which the engine does not check
  ("Surviving slice mutants").
- A transport that grants only one credit ahead sees each fragment-9 beat on
  `south_out_data` before its `south_out_valid`, as the interface states.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the engine, the spine units and the slice |
| `sim/` | Behavioural models of the register-file macro and of the kit cells that the RTL instantiates, for the simulators that do not read the kit |
| `tb/` | Self-checking testbench of the engine (twelve runs) |
| `model/` | Python reference model, vector generator and the Murphi models |
| `tests/` | Vectors written by the model (`tests/cases/`) and unit benches |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings, the own Tcl stages of each level and the target checks |
| `signoff/` | Sign-off configurations and the locked limits |
| `doc/` | Interface, plan, integration notes, budgets, floorplan, design review and model notes |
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
| `make mutant-proof` | Proves the three surviving slice mutants equivalent at the slice's pins (about seven minutes, outside CI) |
| `make unit-cells` | Synthesizes both levels again with their units kept and prints cells and flops by unit |
| `make cases` | Writes the testbench vectors into `tests/cases/` from the model |
| `make`, `make views` | Builds every hand-off view under `build/`: the slice's LEF, Liberty at SS, TT and FF, netlist, SPEF by corner, SDC by mode and GDS; the engine's assembled GDS, netlist, SPEF of the top and of each slice instance, SDC by mode, LEF and Liberty at SS and FF; flat timing of these views in both modes and the budget table; and `build/views/MANIFEST`, which names each file, the run (`RUN=`) and the commit, and fails on a missing or empty view |
| `make signoff` | Rebuilds every level to GDS, runs `signoff` on both levels, the scan flush of both levels, the four-state reset check and the flat timing and target scripts |
| `make slice-place`, `make engine-place` | Build a level through placement under `build/` |
| `make slice-final`, `make engine-final` | Build a level through routing and fill |

`build/` may be a link to a cache folder; every stage is redone when the
content of its inputs changes.

Continuous integration runs `.ci/run`, which installs the Debian packages of
any missing tool that `make ci` uses (Python 3 with PyYAML, make, g++,
Verilator, Icarus Verilog, Yosys, gawk, diffutils, coreutils and time),
fails with a message where OpenROAD, `signoff`, `$FLOW_HOME` or Yosys's
`read_slang` is missing (no package registry carries them), and then runs
`make ci`, which runs the bench, mutant and coverage checks beside the flow
(`CI_FUNCTION_JOBS`, six threads, beside the flow's eight). It passes with an
empty `HOME`. On a clean clone of commit `598f66c` it took 1,912 s (32
minutes) on a machine of 15 cores, beside a detailed route of eight threads.
