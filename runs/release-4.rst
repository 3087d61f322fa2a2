Release run with one tap master: make signoff from a clean checkout
====================================================================

.. image:: engine-route-9.png
   :width: 640

The picture above is ``engine-route-9``'s. This run's engine has the same
netlist and routing, and its slices differ only in the masters of their
tap and fill cells.

A clean clone of commit ``183c6b9`` was built with one command,
``make signoff RUN=release-4``, into an empty build folder, with the
committed defaults: eight threads for each OpenROAD stage of either level,
four for the views and eight jobs for ``signoff``. Nothing was reused from
earlier runs. The command built both levels from their RTL to GDS, wrote
every hand-off view with its manifest, ran ``signoff`` on both levels, the
scan flush of both routed levels, the four-state reset check and the target
scripts, and took 6 hours 2 minutes (21,745 s) in all. The LVS probes of the run
record above, a run of ``.ci/run`` and, in its last 33 minutes, the
engine's ``--release`` run shared the machine with it, which made it about
an hour slower than ``release-2``.

The commit changes one thing from the release run ``release-2``: the slice
places the engine's RVT tap cell in place of the LVT one (run record
"Engine LVS wells: one tap master at both levels"). The slice's placement,
tree, global route, detailed route, ECO and final logs are those of
``release-2`` line for line, but for times and paths. Its views netlist
differs only in the masters of its 2,880 taps and of part of its fill,
since the fill step now puts RVT fill cells beside the RVT taps, and its LEF
and Liberty views are the same files. The engine's stages printed the lines
of ``release-2``, among them::

    eco: 3657 cells added, 53 resized, 337 changed flavor only, 7415 nets touched, 317 kept nets split on a pin
    balance: after the ECO, registers from the spine's mean at SS/FF: u_slice0 -1.5/-0.8, u_slice1 -2.8/-2.1, u_slice2 +0.1/+0.9, u_slice3 +0.1/-2.4

The engine's views netlist, LEF and SDC are the same files as
``release-2``'s, its Liberty lists the two arcs of ``ring_rst_n`` in the
other order with the same values, and the budget table is the committed
``doc/budget_table_after.rst`` unchanged.

Verdicts
--------

::

    SIGNOFF PASS rs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lvs          7 of 7 items passed, 689 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: rs_slice
    PASS  drc          3 of 3 items passed, 2397 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rs_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels sign off. The engine's LVS passes all seven items, wells among
them, for the first time. Every figure that ``record`` compares with
``runs/signoff.csv`` is unchanged.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``rs_slice``
     - ``rs_engine``
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup WNS at SS
     - +10.43 ps
     - +4.99 ps
   * - Hold WNS at FF
     - +6.15 ps
     - +9.24 ps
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
     - 12.5 min (mutants last, at 750 s)
     - 66.0 min (DRC 2,397 s)

Release bars
------------

``signoff run --release`` is not part of ``make signoff``. After the
engine's sign-off run, ``signoff run signoff/rs_engine.toml --release -j 8``
was run on this run's databases in the same checkout, with its own output
folder, and then the same for ``rs_slice``. Both levels pass the release
bars with the same figures, and each report's release field is true. The
slice took 11.7 minutes (mutants last, at 704 s), the engine 72.9 minutes
(4,371 s)::

    SIGNOFF PASS rs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lvs          7 of 7 items passed, 923 s
    PASS  mutants      2 of 2 items passed, 2358 s
    PASS  drc          3 of 3 items passed, 2716 s
    PASS  clocks       16 of 16 items passed, 4367 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rs_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own scripts
-----------

Every own script ran. All pass but the budget table, so ``make signoff``
ended with ``signoff: FAIL: target-checks`` (exit status 2), as in
``release-2``.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Scan flush, slice
     - PASS, 2 chains shift whole (184 s)
   * - Scan flush, engine
     - PASS, 12 chains, 35,812 flops, longest 3,279, shift whole (1,662 s)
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

The budget table's last lines::

    budget_table: miss -13.2 ps: shift u_slice0/south_out_data[207] arrives 3013.2 ps, after its maximum 3000
    budget_table: FAIL: 2056 port timings outside their budgets, worst shift u_slice0/north_rd_data[218] arrives 3004.0 ps, after its maximum 2990

What failed or went unchecked
-----------------------------

- The budget margin, -14.0 ps: the slice's shift output budgets (2,990 ps
  after ``north_rd_data`` and ``scan_out``, 3,000 ps after
  ``south_out_data``), as revised once from the first flat run, lie at or
  below the 3,000 ps that the engine's locked limits give the chip after each
  engine output in shift. Neither figure was changed. Every functional budget
  is met in all four contexts. ``make signoff`` therefore ended with
  ``signoff: FAIL: target-checks``, and the design is not signed off.
- The register file has a typical view only, so every timing, power and drop
  figure that includes a slice is an estimate.
- DRC ran on 36 of the slice's 168 windows and 165 of the engine's 825, as
  the tool draws them. Markers in rules that stock blocks break too (19,758
  in the slice, 162,228 in the engine) were not judged.
- The sign-off ``rtl`` group compares the netlist with the RTL only with
  ``scan_en`` and ``test_mode`` low, and leaves the ``scan_out`` outputs
  uncompared; the scan flush covers the chains.
