Second sign-off of both levels
==============================

``signoff run`` was run with every group on the slice of run
``slice-route-5`` (``--record``, four jobs) and on the engine of run
``engine-route-2`` (six jobs), the latter made from the routed database
without its ECO, which had stopped on DRT-1231. The slice's run is described
in its own run record.

The engine passed 25 groups, among them DRC (about 48 minutes), routing,
drop, macros, placement, equivalence, gate simulation, clocks, SDC and
mutants. The tool's lines for the rest::

    OPEN  electrical   fail slew/func/SS: 332 pins over; worst u_spine.u_tag_store.g_row[8].row[31]$_DFF_P_/SE 0.3879 ns (at most 0.32)
    OPEN  slack        fail setup/func/SS: -0.097479 ns (at least 0), u_spine.u_reply_parser.pass_head[14]$_DFFE_PP_/QN to u_spine.u_scoreboard.grantable[2]$_SDFF_PP0_/D; 1247 of 22797 endpoints miss
                       fail hold/func/FF: -0.000962 ns (at least 0), u_spine.u_write_sequencer.head_page[9]$_DFFE_PP_/QN to u_spine.u_south_output.row1_tag[2]$_DFF_P_/SI; 4 of 22795 endpoints miss
    OPEN  lvs          fail wells: 2308 n-wells reach no tap (fill every row): 372.291,39.15 um, 372.291,29.97 um, ...
    OPEN  levels       fail rs_slice: build/signoff/rs_slice/report.json says FAIL
    FAIL  macros, routing, ir, drc: nothing fails under the pending row: remove the row

The last four fail only because their pending rows were still listed; the
rows are removed. The first run's DRC misses came from the mirrored slices,
which KLayout had streamed one slice width off their sites for want of the
slice's LEF, and from spine windows without a tap; both are gone. The rail
shorts and the VSS drop went with the strip rows cut short of the slices.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-1``
     - ``signoff-2``
   * - Engine setup WNS at SS
     - -100.4 ps
     - -97.5 ps
   * - Engine hold WNS at FF
     - -6.4 ps
     - -0.96 ps (no ECO)
   * - Engine slew, pins over
     - 167
     - 332 (no ECO)
   * - Engine drop, worst rail
     - 3.61% (VSS)
     - 0.61% (VSS)
   * - Summed drop, worst rail
     - 3.95%
     - 0.97%
   * - Engine DRC
     - 69 rules
     - passes
   * - Routing shorts
     - 8
     - 0
   * - Slice setup WNS at SS
     - -40.0 ps
     - -1.4 ps

The scan flush shifted all twelve chains of the routed engine whole
(``make scan-flush-engine``, 1,200 s). The n-wells without a tap lie in a
column at x = 372.29 um, inside the mirrored ``u_slice2``, and were not
studied in this run.
