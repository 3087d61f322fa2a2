Engine ECO held to the slice port budgets
=========================================

.. image:: engine-route-7.png
   :width: 640

``engine-route-6`` left every engine sign-off group passing but the LVS wells
``tool:`` row, and flat timing met, while the slice port budgets still
missed by 55.5 ps. The engine times each slice through its timing model,
whose setup and hold arcs stand for the slice's own paths behind its pins and
give each input far more than its budget, so its repair never saw the
misses. The same routed database (``6_route.odb``) went through the ECO again
with ``flow/rs_engine/budgets.tcl``, which measures every slice input from
the mean clock arrival as the budget table does (the engine's own figures
matched flat timing within 2 ps on ``south_in_valid`` and the data inputs,
in a probe session on ``6_route.odb``) and repairs in front of the pin:

- The write and reply data, whose minimum budget of 0 the minimum repair had
  skipped, get a ``BUFx2`` at each pin (2,048 buffers, +10.5 ps at FF).
- Every engine cell on the latest path into a late input becomes SLVT
  (69 cells).
- Pairs of repeaters on those paths, the first driving only the second,
  become pairs of SLVT inverters, sized apart for the earliest arrival
  (5 pairs). An ASAP7 buffer is two inverter stages, and along the strips
  the buffers were two thirds of the delay; larger buffers were slower
  (BUFx24: 765.8 ps against 756.1), their input load outweighing their drive.
- Their repeated nets (11) had been joined on M2, the most resistive
  horizontal layer. Their guides now put every gcell without a pin on M4.

The ECO's first attempt routed with 0 violations but stopped on a corrupted
script line: the stage's Tcl was edited while it ran, and OpenROAD reads its
script as it goes. It was run again from the start.

ECO lines
---------

::

    slice minimums: 2048 buffers added                       (data inputs, margin 3 ps)
    slice maximums: round 0, 14 slice inputs within 5 ps of their budget at SS or after it
      (worst +56.1 ps), 69 cells made SLVT
    slice maximums: slice_port13426 and wire13691 became INVx6_ASAP7_75t_SL and INVx6_ASAP7_75t_SL,
      u_slice0/south_in_valid now at 718.2 ps
    slice maximums: slice_port13425 and wire13679 became INVx6_ASAP7_75t_SL and INVx4_ASAP7_75t_SL,
      u_slice0/south_in_valid now at 707.5 ps
    slice maximums: slice_port13428 and wire13678 became INVx6_ASAP7_75t_SL and INVx6_ASAP7_75t_SL,
      u_slice3/south_in_valid now at 706.0 ps
    slice maximums: 5 buffer pairs became inverters
    eco: after the slice budgets, SS setup 2.11 ps, hold 26.22 ps
    eco: 3663 cells added, 41 resized, 286 changed flavor only, 7409 nets touched
    slice maximums: guides of 11 of 11 repeated nets moved from M2 to M4
    eco: 0 violations left
    final: worst slack max 0.29, worst slack min 9.17

The lifted nets in ``6_final.odb`` (um of wire by layer)::

    slice_port13426 -> net13422: M3 1.71 M4 56.736    (engine-route-6: M3 1.926 M2 56.754)
    wire13691       -> net13687: M3 2.976 M4 51.876   (M3 3.312 M2 52.524)
    slice_port13425 -> net13421: M3 1.17 M4 59.976    (M3 1.674 M2 60.21)
    slice_port13429 -> net13425: M3 5.118 M5 0.48 M4 94.104 M2 0.054   (M3 4.122 M2 94.284)

Sign-off
--------

``signoff run signoff/rs_engine.toml -j 10 --record`` (57 minutes, on a copy
of the final database, GDS and netlist in a second checkout of ``d778ae2``,
so that the next ECO could not overwrite them) gave::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed      (0.546% VDD, 0.521% VSS)
    OPEN  lvs          6 of 7 items passed      (wells: the same 2,316 n-wells, tool: row)
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  levels       1 of 1 items passed
    figures: ... cell_area_um2=8545.6 power_mw=132.13 setup_slack_ns=0.000287 hold_slack_ns=0.009166 ...
    SIGNOFF OPEN rs_engine (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

Every group that applies passes but LVS wells, whose ``tool:`` row stands.
The figures were written to ``runs/signoff.csv``. The summed drop
(``make target-ir``) is 0.957% on VSS and 0.908% on VDD. The scan flush
(``make scan-flush-engine``) shifted all twelve chains whole (longest 3,279
flops; 1,053 s). The power and drop figures rest on the register file's
typical-only model and are estimates.

The worst setup path, flat at SS (0.29 ps), runs from the spine's reset
register through its fanout buffers into the done flags::

    517.61 ^ u_spine.reset_register$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
    974.52 v place10888/Y (BUFx5_ASAP7_75t_SL)        fanout 37
   1091.11 v place10887/Y (BUFx6f_ASAP7_75t_L)        fanout 38
   1181.45 v place10886/Y (BUFx6f_ASAP7_75t_SL)       fanout 45
   1265.69 v place10885/Y (BUFx4f_ASAP7_75t_SL)       fanout 32
   1358.32 ^ u_spine.u_done.flag[22]$_SDFF_PP0_/D
   1358.61   data required time                        slack 0.29 (MET)

Flat timing and budgets
-----------------------

Flat timing of the views (``make views RUN=engine-route-7``), each level's
netlist and extracted SPEF:

.. list-table::
   :header-rows: 1

   * - Session
     - ``engine-route-6``
     - ``engine-route-7``
   * - Functional, SS setup
     - +4.5 ps
     - +0.3 ps (the spine's reset register into the done flags)
   * - Functional, FF hold
     - +3.7 ps
     - +4.1 ps
   * - Shift, SS hold / FF hold
     - +24.7 / +6.2 ps
     - +24.7 / +6.2 ps
   * - Budget margin
     - -55.5 ps, 6,132 misses
     - -14.6 ps, 2,060 misses

Functional mode, latest at SS or earliest at FF from the mean (ps)::

    group           bound  budget  u_slice0  u_slice1  u_slice2  u_slice3    (engine-route-6, worst)
    south_in_valid  max      700     680.0     664.9     671.2     680.1    (755.5)
    south_in_valid  min       35      37.6      27.9      31.7      39.3    (37.7)
    cmd_*           max      895     886.9     867.5     819.6     873.4    (896.1)
    north_rd_ready  max      580     537.4     545.2     558.5     560.5    (592.1)
    north_rd_ready  min       40      42.9      38.4      50.0      68.1    (49.3)
    north_wr_data   min        0       4.1       4.1       4.2       4.0    (-6.4)
    south_in_data   min        0       3.7       3.6       3.7       3.7    (-6.7)
    scan_in         max      570     549.5     550.5     550.2     550.1    (571.7)

Every functional maximum now meets its budget. What still misses:

- Four minimums at FF: ``south_in_valid`` into ``u_slice1`` (27.9 ps) and
  ``u_slice2`` (31.7 ps) against 35, and ``north_rd_ready`` into
  ``u_slice1`` (38.4 ps against 40; 33.7 and 44.2 ps in shift mode). The ECO
  checked the minimums with 2 ps kept on the wires of ``6_route.odb``, where
  these nets ran on M2; lifted to M4 they came 10 to 16 ps earlier at FF
  than the ECO read. Fixing this needs a second round on the ECO's own
  extraction, as the slice has, with the SS side in view (``u_slice2``'s
  ``south_in_valid`` has 28.8 ps left at SS, about one ``BUFx2_R``).
- In shift mode, every slice output: ``north_rd_data`` (engine needs
  3004.6 ps against 2990), ``south_out_data`` (3014.3 against 3000) and
  ``scan_out`` (3002.9 against 2990), 2,056 timings; ``engine-route-6`` read
  the same (3004.8, 3014.5, 3003.2) under its larger miss. The engine's
  shift SDC gives the outside 3000 ps after each output, and flat timing
  counts the output delays from a register whose early arrival stands before
  the mean, so the engine needs the 3000 ps, its route to the pin and that
  offset. These budgets cannot be met while the engine's own outside share is
  3000 ps; neither the budgets nor the share were changed in this run.

Cells by kind (``flow/checks/cell_growth.py``). The script now counts the
minimum-budget buffers (``slice_minimum``) as hold and the slice port
buffers (``slice_port``) as port cells; both were counted as logic in the
tables of earlier records::

    | Kind  | placed | tree   | routed | eco    |
    | logic | 45,534 | 45,542 | 45,545 | 45,546 |
    | port  |  4,594 |  4,594 |  4,594 |  4,594 |
    | tree  |      0 |  1,295 |  1,295 |  1,295 |
    | setup |     19 |     64 |     98 |     98 |
    | hold  |      0 |    908 |    956 |  4,616 |
    | slew  |  5,104 |  5,315 |  5,300 |  5,302 |
    | tap   |  2,768 |  2,768 |  2,768 |  2,768 |
    | macro |      4 |      4 |      4 |      4 |
    | total | 58,023 | 60,490 | 60,560 | 64,223 |

The ECO adds 3,660 hold-kind cells, 2,056 of them at the slices' data and
control pins for their minimum budgets.

A second round, probed on the final wires
-----------------------------------------

A probe session on this run's ``6_final.odb`` and its SPEF ran the ECO's
minimum repair once more (``repair_slice_minimums 5 0``), to see what a
second ECO round on the ECO's own extraction would do. Late at SS / early
at FF from the mean (ps), before and after::

    u_slice0 south_in_valid 681.5/38.0 -> 706.0/48.0    north_rd_ready 538.9/42.8 -> 564.4/50.7
    u_slice1 south_in_valid 664.5/29.0 -> 694.3/41.0    north_rd_ready 542.2/40.2 -> 565.7/48.9
    u_slice2 south_in_valid 672.8/34.7 -> 700.6/46.4
    slice minimums: 5 buffers added
    late: u_slice0/south_in_valid +6.0 ps, u_slice2/south_in_valid +0.6 ps

One ``BUFx2_ASAP7_75t_R`` at a pin adds 24 to 30 ps at SS for 10 to 12 ps at
FF, which puts ``south_in_valid`` back over its maximum in two contexts.
The window of this input is narrow (35 ps at FF to 700 ps at SS over the
same 223 um), so a second round needs delays finer than a buffer: a slower
flavor on the branch that feeds only the early pin first, and a buffer only
where the maximum leaves room. Not run in this session.
