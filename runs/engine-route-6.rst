Engine ECO with margin into the slices and a second slew repair
================================================================

.. image:: engine-route-6.png
   :width: 640

``engine-route-5``'s routed database (``6_route.odb``, the same placement,
tree and routing) went through the ECO again with two changes in
``flow/rs_engine/eco.tcl``:

- Setup repair keeps 25 ps more on paths into the slices, as a setup
  uncertainty of 55 ps at the four slice clock pins for that step only. Flat
  timing derates the slice's own clock tree and its paths behind the pins,
  which the slice's timing model folds into fixed setup times: in
  ``engine-route-5``, ``north_rd_ready`` into ``u_slice0`` met by 11.9 ps at
  the engine and missed by 13.6 ps flat.
- Slew is repaired a second time after hold repair. In ``engine-route-5``
  the hold buffers added after the first slew repair left six pins 1.6 ps
  over the 320 ps limit at FF.

Results
-------

::

    balance: before, registers from the spine's mean at SS/FF: u_slice0 +5.2/-3.7,
      u_slice1 +4.0/-4.8, u_slice2 -0.5/-5.9, u_slice3 -2.8/-9.0      (0 swaps)
    eco: before repair, SS setup -29.31 ps, hold 17.35 ps
    eco: after setup repair, SS setup 5.18 ps, hold 17.35 ps
    eco: functional, after repair, SS setup 5.18 ps, hold 26.22 ps
    eco: 1607 cells added, 32 resized, 226 changed flavor only, 3286 nets touched
    eco: 0 violations left
    final: worst slack max 4.52, worst slack min 9.00

``signoff run signoff/rs_engine.toml -j 11 --record`` (56 minutes) gave
SIGNOFF FAIL with 27 groups passed, slack, levels, DRC, clocks, IR (0.55%
VDD, 0.52% VSS) and goals among them. Electrical failed only on its pending
row, since nothing under it fails any longer ("nothing fails under the
pending row rs_engine:electrical: remove the row"); the row was removed and
``signoff run --only electrical`` run again (below). LVS wells stays open on
its ``tool:`` row (the same 2,316 n-wells). The figures were written to
``runs/signoff.csv``.

::

    $ signoff run signoff/rs_engine.toml --only electrical -j 3 --out build/probe/so-elec
    PASS  electrical   13 of 13 items passed, 216 s

With the pending row gone, every group of the engine passes but LVS wells,
whose ``tool:`` row stands.

Flat timing of the views (``make views RUN=engine-route-6``), each level's
netlist and extracted SPEF:

.. list-table::
   :header-rows: 1

   * - Session
     - ``engine-route-5``
     - ``engine-route-6``
   * - Functional, SS setup
     - -13.6 ps
     - +4.5 ps
   * - Functional, FF hold
     - +3.8 ps
     - +3.7 ps
   * - Shift, SS hold / FF hold
     - +24.7 / +6.2 ps
     - +24.7 / +6.2 ps
   * - Budget margin
     - -56.4 ps, 6,150 misses
     - -55.5 ps, 6,132 misses

Flat setup slack into each slice by port group at SS (functional mode)::

    group           u_slice0  u_slice1  u_slice2  u_slice3
    cmd_*               21.7      58.0      92.6      30.5
    north_rd_ready      15.0      39.1      50.4      27.9
    south_in_valid      65.3     114.0     137.4      82.5

The port budgets still miss (``budget_table``)::

    south_in_valid  max 700   755.5   709.3   681.1   728.6
    cmd_*           max 895   896.1   865.1   819.3   879.1
    north_rd_ready  max 580   592.1   572.3   556.4   558.2
    north_wr_data   min   0    -6.3    -6.3    -6.4    -6.4
    south_in_data   min   0    -6.7    -6.7    -6.6    -6.6
    scan_in         max 570   570.8   571.7   571.6   570.9

Causes, read from the paths
---------------------------

``south_in_valid`` into ``u_slice0`` (flat, SS)::

    550.0  991.0 v input external delay   (reference: a u_slice3 register at 441.0 ps, late-derated)
     15.9 1006.9 v south_in_valid (in)
     27.7 1034.5 v slice_port13426/Y (BUFx12f_ASAP7_75t_L)
     34.2 1077.9 v wire13691/Y (BUFx12f_ASAP7_75t_R)     (+14.4 ps wire)
     30.5 1122.8 v slice_port13425/Y (BUFx12f_ASAP7_75t_L)
     29.3 1162.2 v wire13679/Y (BUFx6f_ASAP7_75t_L)
      4.0 1166.2 v u_slice0/input5475/A                 (1166.2 - mean 410.7 = 755.5)

The pin is 223 um west of the engine's pin, along the south strip, with a
repeater every 52 to 60 um. The strip's wires lie on M2 (56.8, 52.5 and
60.2 um of the first three segments), and the four buffers are two thirds of
the delay. The engine's own timing of the same pin, measured from the mean
in a probe session on ``6_route.odb``, read 756.1 ps, within 1 ps of flat
timing; it does not show as a miss there because the slice's timing model
gives this pin 120 ps more than its budget.

The write and reply data (``north_wr_data``, ``south_in_data``) come from
engine pins straight above and below the slice's and arrive 5.2 to 6.2 ps
before the mean at FF in the engine's own timing too. The minimum repair of
the tree and ECO stages reads only the budgets above zero, so they were
never held to theirs.

Cells by kind (``flow/checks/cell_growth.py``), as in ``engine-route-5``::

    | Kind  | placed | tree   | routed | eco    |
    | logic | 45,791 | 45,830 | 45,833 | 45,834 |
    | port  |  4,337 |  4,337 |  4,337 |  4,337 |
    | tree  |      0 |  1,295 |  1,295 |  1,295 |
    | setup |     19 |     64 |     98 |     98 |
    | hold  |      0 |    877 |    925 |  2,529 |
    | slew  |  5,104 |  5,315 |  5,300 |  5,302 |
    | tap   |  2,768 |  2,768 |  2,768 |  2,768 |
    | macro |      4 |      4 |      4 |      4 |
    | total | 58,023 | 60,490 | 60,560 | 62,167 |
