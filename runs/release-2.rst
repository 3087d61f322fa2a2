Release run: make signoff from a clean checkout of the current commit
=====================================================================

.. image:: engine-route-9.png
   :width: 640

The engine's picture above is ``engine-route-9``'s: the picture drawn from
this run's assembled GDS (``gds_picture.py``, 1600 x 460) is the same file
byte for byte.

A clean clone of commit ``d06b799`` was built with one command,
``make signoff RUN=release-2``, into an empty build folder, with the
committed defaults: eight threads for each OpenROAD stage of either level,
four for the views and eight jobs for ``signoff``. Nothing was reused from
earlier runs. The command built the slice and the engine from their RTL to
GDS, wrote every hand-off view with its manifest, ran ``signoff`` on both
levels, the scan flush of both routed levels, the four-state reset check
and the target scripts, and took 5 hours 7 minutes (18,414 s) in all.

The run repeats ``slice-route-8`` and ``engine-route-9``, the first time
the engine's balance by driver and padding size (commit ``f6bdc2d``) has run
inside a whole build rather than from ``engine-route-8``'s routed database.
The engine's tree stage printed the same lines as that of ``engine-route-8``
(on which ``engine-route-9`` was built) but for its run time and build path,
its second ECO round the same lines as ``engine-route-9``'s, and its ECO the
lines that ``engine-route-9``'s record quotes, among them::

    balance: after 12 cells changed, registers from the spine's mean at SS/FF: u_slice0 -0.7/+0.0, u_slice1 -1.7/-1.0, u_slice2 +0.9/+1.5, u_slice3 +0.8/-1.8
    eco: 3657 cells added, 53 resized, 337 changed flavor only, 7415 nets touched, 317 kept nets split on a pin
    balance: after the ECO, registers from the spine's mean at SS/FF: u_slice0 -1.5/-0.8, u_slice1 -2.8/-2.1, u_slice2 +0.1/+0.9, u_slice3 +0.1/-2.4
    views: ss setup WNS 5.0 ps, hold WNS 26.1 ps
    views: ss mean clock arrival 376.9 ps
    views: ff setup WNS 160.3 ps, hold WNS 9.2 ps
    views: ff mean clock arrival 236.3 ps

The engine's and the slice's views netlists have the same checksums as
those that ``make views RUN=engine-route-9`` wrote, and the budget table is
the committed ``doc/budget_table_after.rst`` unchanged.

Verdicts
--------

::

    SIGNOFF PASS rs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  lvs          6 of 7 items passed, 703 s
            fail wells: 2316 n-wells reach no tap (fill every row): 373.671,39.15 um, ... and 2311 more [open: tool: ...]
            note: traced to their pins, and not checked inside: rs_slice
    PASS  levels       1 of 1 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF OPEN rs_engine (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults

The slice signs off. Every group of the engine that applies passes,
``levels`` and ``record`` among them, except LVS wells. The wells item was
tried again with signoff 1.6d and flags the same 2,316 n-wells inside the
four slice instances as every engine run since ``engine-route-3``; it stays
on its ``tool:`` row in ``signoff/pending``. The engine is therefore not
signed off, and ``signoff run --release`` was not run on it. Both ``record``
checks compare the main figures with ``runs/signoff.csv``, which holds
``engine-route-9``'s and ``slice-route-8``'s, and pass: no figure moved.

Release bars of the slice
-------------------------

After the run, ``signoff run signoff/rs_slice.toml --release -j 8`` was run
on this run's slice databases in the same checkout, with its own output
folder. The slice passes the release bars, with the same figures as its
sign-off run above, in 12.1 minutes (727 s)::

    PASS  slack        36 of 36 items passed, 100 s
    PASS  lvs          7 of 7 items passed, 170 s
    PASS  drc          3 of 3 items passed, 647 s
    PASS  mutants      2 of 2 items passed, 727 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report's release field is true. The engine's LVS group alone was also
run again on this run's engine databases with signoff 1.6d
(``--only lvs``, 675 s) and flagged the same 2,316 n-wells. A later try
on the same databases, with the same signoff 1.6d, took 467 s and gave the
same item and the note "traced to their pins, and not checked inside:
rs_slice".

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
     - +4.99 ps
   * - Hold WNS at FF
     - +6.15 ps
     - +9.24 ps
   * - Static drop, worst rail
     - 0.44% VSS (at most 0.6%)
     - 0.55% VDD (at most 1.4%)
   * - Power (estimate, typical-only register file)
     - 29.75 mW
     - 132.09 mW
   * - Die
     - 15,367 um2
     - 81,484 um2
   * - Synthesized cells
     - 38,602
     - 48,458 (top)
   * - Time of the run
     - 9.6 min
     - 58.4 min (DRC 2,206 s)

The worst setup path at each level, from the sign-off reports::

    rs_slice  setup/func/SS +0.01043 ns  cmd_pass_north to loaded_pass_north$_DFF_P_/D
    rs_engine setup/func/SS +0.004987 ns south_in_valid to u_spine.u_reply_parser.array_word_select[63]$_DFFE_PP_/D
    rs_slice  hold/func/FF  +0.006151 ns u_lanes.u_product.data_out[344]$_DFF_P_/QN to u_lanes.u_product.data_out[355]$_DFF_P_/SI
    rs_engine hold/func/FF  +0.00924 ns  u_spine.u_tag_store.g_row[56].row[7]$_DFF_P_/QN to u_spine.u_tag_store.g_row[57].row[7]$_DFF_P_/SI

Own scripts
-----------

Every own script ran. All pass but the budget table, so ``make signoff``
ended with ``signoff: FAIL: target-checks`` (exit status 2).

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Scan flush, slice
     - PASS, 2 chains shift whole (160 s)
   * - Scan flush, engine
     - PASS, 12 chains, 35,812 flops, longest 3,279, shift whole (1,294 s)
   * - Four-state reset check (``make xcheck``)
     - PASS, no unknown control output after reset, 3 runs
   * - Flat timing, four slice contexts
     - PASS: functional setup +3.9 ps at SS, hold +6.2 ps at FF; shift
       setup +701.5 ps at SS, hold +24.7 ps at SS and +6.2 ps at FF
   * - Budget table
     - FAIL: budget margin -14.0 ps, 2,056 port timings outside the revised
       budgets, every one a slice output in shift mode
   * - SLVT share
     - PASS, 3.08% (7,328 of 237,613 cells)
   * - Slice utilization
     - PASS, 55.60%
   * - Channels and strips
     - PASS, channels 2.142 to 2.190 um, widest strip 7.56 um
   * - Summed static drop
     - PASS, 0.957% on VSS (0.436% + 0.521%), 0.908% on VDD (0.362% + 0.546%)

The budget table's worst lines::

    budget_table: north_rd_data   max             2990    3004.0 (6715.1)    3002.7 (6716.0)    3003.3 (6713.7)    3002.9 (6713.0)
    budget_table: south_out_data  max             3000    3013.7 (6784.7)    3013.2 (6785.9)    3013.3 (6782.4)    3013.6 (6783.1)
    budget_table: scan_out        max             2990    3002.3 (6822.1)    3001.3 (6823.0)    3001.9 (6820.0)    3001.5 (6819.6)
    budget_table: FAIL: 2056 port timings outside their budgets, worst shift u_slice0/north_rd_data[218] arrives 3004.0 ps, after its maximum 2990

Times
-----

.. list-table:: Wall time by step (eight threads; started 08:31 UTC)
   :header-rows: 1

   * - Step
     - Finished
     - Time
   * - Slice synthesis to placement
     - 08:34
     - 3.3 min
   * - Slice tree, global and detailed route
     - 08:56
     - 22.0 min
   * - Slice ECO rounds, final, views and GDS
     - 09:14
     - 17.3 min
   * - Engine synthesis to placement
     - 09:19
     - 5.4 min
   * - Engine tree and global route
     - 09:55
     - 36.0 min
   * - Engine detailed route
     - 10:45
     - 49.9 min
   * - Engine ECO, second ECO round, final and GDS
     - 11:49
     - 64.2 min
   * - Hand-off views, flat timing, budget table and manifest
     - 11:57
     - 8.1 min
   * - ``signoff`` on ``rs_slice``
     - 12:07
     - 9.6 min
   * - ``signoff`` on ``rs_engine``
     - 13:05
     - 58.4 min
   * - Scan flush of both levels
     - 13:30
     - 24.3 min
   * - Four-state reset check and target scripts
     - 13:38
     - 8.3 min

What failed or went unchecked
-----------------------------

- LVS wells of the engine, on its ``tool:`` row, as above. The slice's own
  run, which passes wells on the same GDS, stands in. This is why the
  engine's verdict is SIGNOFF OPEN.
- The budget margin, -14.0 ps: the slice's shift output budgets (2,990 ps
  after ``north_rd_data`` and ``scan_out``, 3,000 ps after
  ``south_out_data``), as revised once from the first flat run, lie at or
  below the 3,000 ps that the engine's locked limits give the chip after each
  engine output in shift. Neither figure was changed. Every functional budget
  is met in all four contexts.
- ``signoff run --release`` was not run on the engine, since it does not
  pass. The slice passes it.
- The register file has a typical view only, so every timing, power and drop
  figure that includes a slice is an estimate.
- DRC ran on 165 of the engine's 825 windows, as the tool draws them, and
  162,228 markers in rules that stock blocks break too were not judged.
- The sign-off ``rtl`` group compares the netlist with the RTL only with
  ``scan_en`` and ``test_mode`` low, and leaves the twelve ``scan_out``
  outputs uncompared; the scan flush covers the chains.

Correction to earlier records
-----------------------------

The flat timing of this run prints, for shift mode, setup +701.5 ps and
hold +24.7 ps at SS, and hold +6.2 ps at FF; +24.7 ps is also the
functional hold at SS. The records ``engine-route-5`` to ``engine-route-9``
and ``release-1`` gave "+24.7 / +6.2 ps" under shift setup at SS and hold
at FF: the first figure is the hold at SS. Their rows now say "SS hold / FF
hold". Shift setup passed in each of those runs (flat timing's verdict); its
figure was not copied into them. ``engine-route-3`` and ``engine-route-4``
give "+18.6 and +3.1 ps" under the same label; their logs are gone and the
figure was not checked again.

The release is made from these databases with both misses in
``signoff/pending``. The design is not signed off.
