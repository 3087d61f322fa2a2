Layout run of the mended RTL: release-5
========================================

.. image:: release-5.png
   :width: 640

The run built both levels from an empty build folder in ``/work/main`` on a
new machine, with the committed defaults (eight threads for each OpenROAD
stage). The slice came from commit ``a401c05``, whose slice inputs are those
of every later commit, and the engine from commit ``a5c5eb0``, which holds the
RTL of the port mends (run record "Engine port mends: six defects at the
ports in one RTL change"). The steps ran one by one, not as one ``make
signoff``: ``make slice-handoff``, ``make views RUN=release-5``, ``signoff``
on each level (the engine with ``--record``), the scan flush of each level,
``make xcheck`` and ``make target-checks``.

Slice
-----

The slice's stages printed the lines of ``release-4``, and its sign-off gave
the same figures::

    SIGNOFF PASS rs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +10.43 ps at SS, hold +6.15 ps at FF, 55.60% utilization and 0.44%
drop. Its bench is the engine's testbench, so its bench, mutant and coverage
checks ran the mended RTL too: all twelve runs pass, and the mutant check
caught 30 of 30 and 20 of 20 (27 of 30 in ``release-4``). The scan flush
shifted both chains whole (294 s).

Engine
------

The floorplan sized the spine for 59,047 synthesized cells (8,074.9 um2) at
107.568 um, 21.6 um wider than before, so the die is 566.352 x 149.580 um.
The spine's rows were 64.2% filled after placement. Timing by stage at SS,
worst setup:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Worst endpoint
   * - Placement, after repair
     - -1.5 ps
     - +13.8 ps
     -
   * - Global route, before repair
     - -91.5 ps
     - -2.0 ps
     - ``u_slice3/cmd_pass_north``
   * - Global route, after repair
     - +0.2 ps
     - +5.0 ps
     - ``u_slice0/cmd_coef0[4]``
   * - Detailed route, extracted, before the ECO
     - -41.4 ps
     - -1.7 ps at FF
     -
   * - ECO, placement wires
     - -0.7 ps
     - +10.0 ps at FF
     -
   * - Second ECO round and final, extracted
     - -32.9 ps
     - +8.3 ps at FF
     - ``send_nodes[18]`` of the request queue

Global route had no overflow (29.4% of the resources used), and detailed
routing ended with 0 violations. The ECO added 4,958 cells, and its
incremental route ended with 0 violations.

The final database misses setup on 7 endpoints, -68.1 ps in all; the five worst::

    store_request -> u_request_queue.send_nodes[18]     -32.93
    store_request -> u_write_sequencer.head_nodes[18]   -18.79
    store_tag[0]  -> u_request_queue.send_page[31]       -8.15
    store_request -> u_write_sequencer.head_nodes[52]    -2.41
    south_in_header[42] -> (port path)                   -2.19

Each runs from the write sequencer's ``store_request``, which selects the
tag store's read port, through the 64-way read of the rows, which now hold
each tag's node map copy beside its page (92 bits a row, spread over the
spine), into the request queue and the write sequencer. Before the mends the
nodes came from a 4-way select of four shared copies behind a 34-bit row
read. The ECO repaired these paths on placement wires, and the extracted
routing took 32 ps back. No repair on the routed database was run.

The second ECO round brought ``south_in_valid`` into every slice within its
budget again (three slices were 5.6 to 14.4 ps after their maximum after the
first round) and every slice input above its minimum at FF.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Scan flush, slice
     - PASS, 2 chains shift whole (294 s)
   * - Scan flush, engine
     - PASS, 12 chains, longest 4,420, shift whole (3,431 s)
   * - Four-state reset check (``make xcheck``)
     - PASS, no unknown control output after reset, 3 runs
   * - Flat timing of the views, four slice contexts
     - FAIL: functional setup -32.9 ps at SS, on the engine's own paths;
       functional hold +6.2 ps at FF; shift mode met
   * - Budget table
     - FAIL: budget margin -6.9 ps, 2,056 port timings outside the revised
       budgets, the worst ``u_slice0/north_rd_data[218]`` in shift mode at
       2,996.9 ps against 2,990
   * - Manifest of the hand-off views
     - PASS, 47 views

Engine sign-off
---------------

``signoff run signoff/rs_engine.toml -j 10 --record`` ran on the final
database from 18:19 to 19:54 UTC (clocks last, at 5,708 s)::

    FAIL  size         1 of 2 items passed
            fail cells: 54522 cells (at most 51000), buffers and ties aside; 34000 planned
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.032932 ns (at least 0), u_spine.u_write_sequencer.store_request$_SDFF_PP0_/QN to u_spine.u_request_queue.send_nodes[18]$_DFFE_PP_/D; 7 of 31187 endpoints miss, by 0.06806 ns in all
    FAIL  goals        1 of 3 items passed
            fail die_area_um2: 84715 (at most 83000)
            fail bench_page_cycles: 40.22 (at most 40) [open: ...]
    SIGNOFF FAIL rs_engine (not signed off): 26 passed; failed: size, slack, goals; not applicable: frozen, antenna, rebuilt, faults, record

Every other group passes, LVS (7 of 7, wells among them), DRC (3 of 3 on 171
of the die's 855 windows), clocks, levels, gatesim, equivalence, mutants (28
of 30, 20 of 20) and ir among them. The rows for size, slack and the die area
were added to ``signoff/pending`` after the run had read it, so the run
gives FAIL and not OPEN. ``--record`` wrote the run's figures to
``runs/signoff.csv``: setup -32.9 ps, hold +8.3 ps, power 136.48 mW
(estimate), die 84,715 um2, 59,047 synthesized cells.

What failed or went unchecked
-----------------------------

- Engine setup, -32.9 ps on 7 endpoints through the tag store's row read;
  no repair on the routed database was run.
- The top's cell count, 54,522 against the size check's 51,000.
- The die area goal, 84,715 against 83,000 um2.
- ``make target-checks`` (SLVT share, utilization, channels and summed
  drop) was not run on this run's databases.
- The register file has a typical view only, so every figure that includes a
  slice is an estimate.
