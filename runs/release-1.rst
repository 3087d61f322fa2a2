Release run: make signoff from a clean checkout
===============================================

.. image:: release-1.png
   :width: 640

This is the release run of the design. A clean clone of commit ``b37cb71``
was built with one command, ``make signoff RUN=release-1``, into an empty
build folder, with the committed defaults: eight threads for each OpenROAD
stage of either level, four for the views and eight jobs for ``signoff``.
Nothing was reused from earlier runs. The command built the slice and the
engine from their RTL to GDS, wrote every hand-off view with its manifest,
ran ``signoff`` on both levels, the scan flush of both routed levels, the
four-state reset check and the target scripts, and took 5 hours 4 minutes
(18,264 s) in all.

The run repeats ``slice-route-8`` and ``engine-route-8``. The slice's views
netlist has the same checksum as that of ``slice-route-8``. The stages whose
logs were compared (the slice's tree, global route and views, and the
engine's tree, global route and second ECO round) printed the same slack and
clock lines, and both ``record`` checks, which compare the main figures with
``runs/signoff.csv``, pass.

Verdicts
--------

::

    SIGNOFF PASS rs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  lvs          6 of 7 items passed, 655 s
            fail wells: 2316 n-wells reach no tap (fill every row): 373.671,39.15 um, ... and 2311 more [open: tool: ...]
            note: traced to their pins, and not checked inside: rs_slice
    SIGNOFF OPEN rs_engine (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults

The slice signs off. Every group of the engine that applies passes, ``levels``
and ``record`` among them, except LVS wells, which flags the same 2,316
n-wells inside the four slice instances as in every engine run since
``engine-route-3`` and stays on its ``tool:`` row in ``signoff/pending``.
The engine is therefore not signed off, and ``signoff run --release`` was
not run.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``rs_slice``
     - ``rs_engine``
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (LVS wells, ``tool:`` row)
   * - Setup WNS at SS
     - +10.43 ps
     - +0.29 ps
   * - Hold WNS at FF
     - +6.15 ps
     - +9.17 ps
   * - Static drop, worst rail
     - 0.44% VSS (at most 0.6%)
     - 0.55% VDD (at most 1.4%)
   * - Power (estimate, typical-only register file)
     - 29.75 mW
     - 132.12 mW
   * - Die
     - 15,367 um2
     - 81,484 um2
   * - Synthesized cells
     - 38,602
     - 48,458 (top)
   * - Time of the run
     - 9.5 min
     - 59 min (DRC 2,137 s, mutants 2,017 s)

Own scripts
-----------

Every own script ran. All pass but the budget table, so ``make signoff``
ended with ``signoff: FAIL: target-checks``.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Scan flush, slice
     - PASS, 2 chains of 3,234 and 3,235 flops shift whole (201 s)
   * - Scan flush, engine
     - PASS, 12 chains, 35,812 flops, longest 3,279, shift whole (1,332 s)
   * - Four-state reset check (``make xcheck``)
     - PASS, no unknown control output after reset, 3 runs
   * - Flat timing, four slice contexts
     - PASS: functional setup +0.3 ps at SS, hold +4.1 ps at FF; shift
       hold +24.7 ps at SS, +6.2 ps at FF (shift setup met; its figure was not
       copied into this record)
   * - Budget table
     - FAIL: budget margin -14.6 ps, 2,056 port timings outside the revised
       budgets, every one a slice output in shift mode
   * - SLVT share
     - PASS, 3.06% (7,277 of 237,619 cells)
   * - Slice utilization
     - PASS, 55.60%
   * - Channels and strips
     - PASS, channels 2.142 to 2.190 um, widest strip 7.56 um
   * - Summed static drop
     - PASS, 0.957% on VSS (0.436% + 0.521%), 0.908% on VDD
   * - Views manifest
     - PASS, all 47 views present

The budget table's worst lines::

    budget_table: north_rd_data   max             2990    3004.6 (6709.3)    3003.3 (6710.2)    3003.9 (6715.0)    3003.5 (6717.3)
    budget_table: south_out_data  max             3000    3014.3 (6778.8)    3013.8 (6780.1)    3013.9 (6783.8)    3014.2 (6787.4)
    budget_table: scan_out        max             2990    3002.9 (6816.2)    3001.9 (6817.2)    3002.5 (6821.4)    3002.1 (6823.9)
    budget_table: FAIL: 2056 port timings outside their budgets, worst shift u_slice0/north_rd_data[218] arrives 3004.6 ps, after its maximum 2990

Times
-----

.. list-table:: Wall time by step (eight threads)
   :header-rows: 1

   * - Step
     - Finished
     - Time
   * - Slice synthesis to placement
     - 20:47
     - 3.8 min
   * - Slice tree, global and detailed route
     - 21:10
     - 22.8 min
   * - Slice ECO rounds, final, views and GDS
     - 21:28
     - 18.1 min
   * - Engine synthesis to placement
     - 21:35
     - 6.8 min
   * - Engine tree and global route
     - 22:12
     - 36.6 min
   * - Engine detailed route
     - 23:02
     - 50.5 min
   * - Engine ECO, second ECO round, final and GDS
     - 23:57
     - 54.5 min
   * - Hand-off views, flat timing, budget table and manifest
     - 00:05
     - 8.2 min (overlapping the GDS)
   * - ``signoff`` on ``rs_slice``
     - 00:15
     - 9.5 min
   * - ``signoff`` on ``rs_engine``
     - 01:14
     - 58.9 min
   * - Scan flush of both levels
     - 01:39
     - 25.6 min
   * - Four-state reset check and target scripts
     - 01:48
     - 9.0 min

What failed or went unchecked
-----------------------------

- LVS wells of the engine, on its ``tool:`` row: the item flags every n-well
  inside the slice instances and leaves the slices' own taps out as not
  checked inside. The slice's own run, which passes wells on the same GDS,
  stands in. This is why the engine's verdict is SIGNOFF OPEN.
- The budget margin, -14.6 ps: the slice's shift output budgets (2,990 ps
  after ``north_rd_data`` and ``scan_out``, 3,000 ps after
  ``south_out_data``), as revised once from the first flat run, lie at or
  below the 3,000 ps that the engine's locked limits give the chip after each
  engine output in shift. Neither figure was changed. Every functional budget
  is met in all four contexts.
- ``signoff run --release`` was not run, since the engine does not pass.
- The register file has a typical view only, so every timing, power and drop
  figure that includes a slice is an estimate.
- DRC ran on 165 of the engine's 825 windows, as the tool draws them, and
  162,200 markers in 16 rules that stock blocks break too were not judged.
- The sign-off ``rtl`` group compares the netlist with the RTL only with
  ``scan_en`` and ``test_mode`` low, and leaves the twelve ``scan_out``
  outputs uncompared; the scan flush covers the chains.

The release is made from these databases with both misses in
``signoff/pending``. The design is not signed off.
