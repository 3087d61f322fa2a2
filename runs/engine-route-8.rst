Engine second ECO round by cell flavor: every functional slice budget met
========================================================================

.. image:: engine-route-8.png
   :width: 640

``engine-route-7`` met every functional maximum of the slice port budgets
but missed four minimums at FF, on nets that its ECO lifted from M2 to M4
after it had checked them. A probe on its final wires showed that one buffer
at a pin put ``south_in_valid`` back over its 700 ps maximum, while slower
flavors on the early path met both ends (run record "Engine ECO held to the
slice port budgets").

The new stage ``flow/rs_engine/eco2.tcl`` runs after the ECO, on the ECO's
own extraction (``6_eco.spef``, written in a session of its own). It finds
every slice input within 4 ps of its minimum budget at FF (the engine's and
flat timing's figures differed by up to 3 ps on these inputs) and walks its
earliest path back from the pin, moving each buffer and inverter one flavor
slower (SLVT to LVT to RVT) until the pin is 4 ps inside its minimum. A swap
stands only if no further slice input comes within 2 ps of its maximum at
SS. Flavor swaps keep each cell's outline, pins and wires, so nothing is
routed again. The ECO itself is that of ``engine-route-7`` and was not run
again (its inputs did not change).

Lines of the stage::

    eco2: 5 slice inputs within 4 ps of their minimum budget at FF or before it
    eco2: u_slice1/south_in_valid at 29.0 ps, minimum 35
    eco2: slice_port13424 BUFx12f_ASAP7_75t_SL to L, u_slice1/south_in_valid now at 30.4 ps
    eco2: slice_port13424 BUFx12f_ASAP7_75t_L to R, u_slice1/south_in_valid now at 33.4 ps
    eco2: wire13691 INVx6_ASAP7_75t_SL to L, u_slice1/south_in_valid now at 34.4 ps
    eco2: wire13691 INVx6_ASAP7_75t_L to R, u_slice1/south_in_valid now at 36.4 ps
    eco2: slice_port13426 INVx6_ASAP7_75t_SL to L, u_slice1/south_in_valid now at 37.2 ps
    eco2: slice_port13426 to R put a slice input within 2 ps of its maximum, taken back
    eco2: u_slice2/south_in_valid at 34.7 ps, minimum 35
    eco2: slice_port13427 BUFx12f_ASAP7_75t_L to R, u_slice2/south_in_valid now at 38.1 ps
    eco2: slice_port13429 BUFx12f_ASAP7_75t_SL to L, u_slice2/south_in_valid now at 39.5 ps
    eco2: 12 cells slowed by flavor; 0 slice inputs before their minimum budget at FF
    eco2: 0 slice inputs after their maximum budget at SS
    eco2: after, SS setup 0.29 ps, hold 26.20 ps
    final: worst slack max 0.29, worst slack min 9.17

``u_slice1``'s ``south_in_valid`` stopped at 37.2 ps, 2.2 ps inside its
minimum instead of 4, because the next swap would have taken ``u_slice0``'s
maximum too close to 700 ps.

Sign-off
--------

``signoff run signoff/rs_engine.toml -j 10 --record`` (57 minutes, on a copy
of the final database and GDS in a second checkout of ``027330f``) gave::

    OPEN  lvs          6 of 7 items passed      (wells: the same 2,316 n-wells, tool: row)
    PASS  ir           2 of 2 items passed      (0.546% VDD, 0.521% VSS)
    PASS  drc          3 of 3 items passed
    figures: ... power_mw=132.12 setup_slack_ns=0.000287 hold_slack_ns=0.009166 ...
    SIGNOFF OPEN rs_engine (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

Every group that applies passes but LVS wells, whose ``tool:`` row stands.
The figures were written to ``runs/signoff.csv``. The scan flush was not run
again: the stage changes cell flavors only, and ``engine-route-7``'s flush
shifted all twelve chains whole. The power and drop figures rest on the
register file's typical-only model and are estimates.

Flat timing and budgets
-----------------------

Flat timing of the views (``make views RUN=engine-route-8``) is unchanged
from ``engine-route-7``: functional setup +0.3 ps at SS and hold +4.1 ps at
FF, shift hold +24.7 ps at SS and +6.2 ps at FF. The budget table (``doc/budget_table_after.rst``
is this run's):

.. list-table::
   :header-rows: 1

   * - Port, bound, budget
     - ``engine-route-7``, worst context
     - ``engine-route-8``, by context (``u_slice0`` to ``u_slice3``)
   * - ``south_in_valid`` min 35
     - 27.9 (``u_slice1``)
     - 41.3, 36.1, 37.1, 40.2
   * - ``south_in_valid`` max 700
     - 680.1
     - 695.0, 690.5, 685.5, 684.6
   * - ``north_rd_ready`` min 40
     - 38.4 (``u_slice1``)
     - 46.6, 42.7, 50.0, 68.1
   * - ``north_rd_ready`` max 580
     - 560.5
     - 550.2, 557.1, 558.5, 560.5
   * - Misses, margin
     - 2,060, -14.6 ps
     - 2,056, -14.6 ps

Every functional budget is now met in all four contexts. The 2,056 misses
left are the slice outputs in shift mode, by 11.1 to 14.6 ps, unchanged: the
slice's revised shift budgets allow the engine at most 2,990 ps after
``north_rd_data`` and ``scan_out`` and 3,000 ps after ``south_out_data``,
while the engine's locked limits give the chip 3,000 ps outside each engine
output in shift, and the engine's route to its pin and the offset of the
register that flat timing counts the output delays from come on top. The
engine's figure is a locked limit and the slice budgets stay as revised once;
neither was changed.
