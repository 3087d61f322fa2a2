Engine on the fixed slice outline, with a repeated clock trunk
===============================================================

The engine was rebuilt from synthesis on the views of ``slice-route-6`` with
the RTL changes made after the freeze (the scoreboard's registered look-up,
the pass lane's tests in the stage, one reset register for each slice), the
per-slice repeaters on the nets that the spine sends to every slice, the scan
enable and test mode trees built at placement, the repeated clock trunk and
the fitted wire RC for global route. The die is 544.752 x 149.580 um
(81,484 um2, at most 83,000), with the spine 85.968 um wide, channels of
2.16 um and strips of 7.56 and 5.40 um.

Clock tree
----------

The trunk now runs from a root buffer by the clock pin through RVT
repeaters at most 60 um apart to a branch buffer between each pair of
slices, and on to a driver over each slice's clock pin. The slice's own tree
keeps 0.72 of its SS delay at FF, so the spine is padded with SLVT buffers
and each slice's driver is chosen by size and threshold::

    cts: repaired spine mean arrival 531.1 ps at SS, 337.4 ps at FF
    cts: repaired u_slice0 clock pin 332.5 ps SS, 190.4 ps FF; registers -0.0 ps SS, -4.6 ps FF from the spine's mean
    cts: repaired u_slice1 clock pin 336.5 ps SS, 193.7 ps FF; registers +3.9 ps SS, -1.4 ps FF from the spine's mean
    cts: repaired u_slice2 clock pin 334.5 ps SS, 192.2 ps FF; registers +1.9 ps SS, -2.9 ps FF from the spine's mean
    cts: repaired u_slice3 clock pin 334.0 ps SS, 191.8 ps FF; registers +1.4 ps SS, -3.3 ps FF from the spine's mean

.. list-table:: Mean register arrival of the five blocks at placement, from the clock port (ps)
   :header-rows: 1

   * - Block
     - ``engine-route-2`` SS
     - ``engine-route-2`` FF
     - ``engine-route-3`` SS
     - ``engine-route-3`` FF
   * - Spine
     - 408.2
     - 238.2
     - 531.1
     - 337.4
   * - ``u_slice0``
     - 414.0 (+5.8)
     - 265.4 (+27.2)
     - 531.1 (-0.0)
     - 332.8 (-4.6)
   * - ``u_slice1``
     - 413.2 (+5.0)
     - 264.6 (+26.4)
     - 535.0 (+3.9)
     - 336.0 (-1.4)
   * - ``u_slice2``
     - 411.6 (+3.4)
     - 263.3 (+25.1)
     - 533.0 (+1.9)
     - 334.5 (-2.9)
   * - ``u_slice3``
     - 410.8 (+2.6)
     - 262.5 (+24.3)
     - 532.5 (+1.4)
     - 334.1 (-3.3)

The match is now within 5 ps at both corners, but the spine's insertion grew
by 123 ps. The padding step sized its second batch from the first buffer's
9.5 ps, which drives the tree's root, where the later ones take 13 to 14 ps,
so 21 buffers overshot by 77 ps, and six buffers ahead of the trunk brought
the slices back. This costs the paths between spine and slices about 12 ps
of OCV and is a known weakness of the run; the batch should be sized from a
buffer inside the chain.

Placement, global route and routing
-----------------------------------

The scan enable tree came out at 9,920 sinks on 545, 64 and 8 buffers and
the test mode tree at 260 gates on 61 and 8, with placed slews of 85.9 and
66.8 ps. Each slice reset register stands at the spine's north edge nearest
its slice. Placed as first written, by the slice pins themselves, they pulled
the spine's whole tree out to them (mean arrival 298.4 ps against 233.3 ps,
registers spread from 254.6 to 391.8 ps), so that run was stopped at the tree.

After the tree and its repair, setup was -13.8 ps and hold +4.4 ps with
placement estimates (1,044 hold buffers). Global route, on the wire RC
fitted to ``engine-route-2``'s extraction, had no overflow (28.7% usage)
and read -112.8 ps before repair and -70.8 ps after it (TNS -966 ps). The
worst path is the step command's coefficient into the far slice, through
the coefficient select behind the reply parser's fragment register and
about 200 um of wire with a slew of 403 ps at the pin::

    u_spine.u_reply_parser.word_fragment[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   702.96
    _55438_/Y (AO21x2_ASAP7_75t_SL)                                            1277.30
    wire14479/Y (BUFx16f_ASAP7_75t_R)                                          1382.85
    u_slice3/cmd_coef0[2] (rs_slice)                                           1517.26
                                -70.79   slack (VIOLATED)

Detailed routing ended with 0 violations after 47.7 min at eight threads.
On the extracted wires, setup was -46.6 ps at SS before the ECO, against
-97.5 ps in ``engine-route-2``. With the fitted RC, global route's worst
slack was 24 ps below the extracted one; the paths behind the two figures
were not compared.

ECO
---

The ECO repaired slew and hold on the extracted wires (1,675 cells, 3,350
nets touched) and took off the wires of 339 kept nets that ended on a pin
inside the router's worker edges, the cause of ``engine-route-2``'s
DRT-1231::

    eco: functional, after repair, SS setup -46.57 ps, hold 25.44 ps
    eco: functional, after repair, FF setup 124.22 ps, hold 10.00 ps
    eco: 1675 cells added, 0 resized, 3350 nets touched, 339 kept nets split on a pin

The incremental route then ended with 0 violations after 23.8 min at eight
threads, with no fallback. The final stage renames 653 nets that the test
trees had named like their buffers, since sign-off's Verilog reader stopped
on the first such pair (``scan_en_branch1_0``); the final database was
written again with that step and the GDS streamed from it.

Sign-off
--------

``signoff run signoff/rs_engine.toml -j 10`` (slice views of
``slice-route-6``) passed size, placement, structure, grid, crossings, equiv,
design, bench, coverage, parasitics, corners, macros, power, gatesim,
routing, ir and rtl. Slew is now inside its limit, so the pending row of
``electrical`` failed only as a row with nothing under it, and was removed.
Hold passes in both modes. Setup misses on the step command's coefficient::

    setup/func/SS: -0.047116 ns, u_spine.u_reply_parser.word_fragment[3]$_DFFE_PP_/QN to u_slice0/cmd_coef0[1];
      171 of 23069 endpoints miss, by 1.733 ns in all

LVS's wells item flags 2,316 n-wells, every n-well of the four slices, and
stands as the ``tool:`` row. DRC passed, with the deck run on 165 of the
die's 825 windows as sign-off samples them. The run ended SIGNOFF FAIL with 25 groups
passed (clocks, sdc, constrained, exceptions and goals among them, die area
81,484 um2), electrical failed only on its stale pending row, and lvs (the
``tool:`` row), slack, levels and record open. Hold slack is +9.0 ps.

Flat timing and budgets
-----------------------

``make flat-timing`` on this run and ``slice-route-6``:

.. list-table::
   :header-rows: 1

   * - Session
     - ``engine-route-2`` with ``slice-route-5``
     - ``engine-route-3`` with ``slice-route-6``
   * - Functional, SS setup
     - -97.5 ps
     - -92.3 ps (``cmd_*`` into ``u_slice3``)
   * - Functional, FF hold
     - -8.1 ps
     - -17.7 ps (``scan_in`` into ``u_slice0``)
   * - Shift, SS setup and FF hold
     - hold -9.6 ps
     - met (+1.8 and +1.9 ps)
   * - Port timings outside the budgets
     - 6,211, worst -90.7 ps
     - 4,197, worst -147.2 ps

The step command misses by 60.7 ps into ``u_slice0`` and 92.3 ps into
``u_slice3`` at SS. The reset now reaches ``u_slice3`` at 527.2 ps against
380, as its register stands at the spine's edge and drives the far slice
through five slow buffers and about 200 um of wire. The data inputs' hold
inside the slices is met except ``south_in_data`` into ``u_slice1`` (-0.1 ps).

The scan flush of the routed engine shifted all 12 chains whole (longest
3,273 flops) in 1,744 s.

Not done in this run: the engine's ``--record`` and a rebuilt budget table in the documents (the tables in
"Slice port budgets" are still those of ``engine-route-2``).
