Engine placement: the reply header and the spine's width
========================================================

The third run, with the spine at 50% of its rows, gave::

    worst slack max -200.30
    tns max -527.58
    worst slack max -56.26
    worst slack min 38.15
    place: 56005 cells at the top (4339 port buffers), 2523 tap and end cells

All 39 failing endpoints were in the reply parser, behind ``south_in_header``
(grouped, with logic levels and endpoints)::

    -56.3  12   4  south_in_header[*] -> u_spine.u_reply_parser.head_pattern[*]
    -27.6  14  28  south_in_header[*] -> u_spine.u_reply_parser.entries[*]
     -1.6  12   4  south_in_header[*] -> u_spine.u_reply_parser.head_word_select[*]
     -1.3  15   1  north_cmd_data[*]  -> u_spine.u_command.accept_tag_generation[*]

The worst path::

    550.00  550.00 v input external delay
     18.63  568.63 v south_in_header[44] (in)
     26.83  595.46 v input2140/Y (BUFx12f_ASAP7_75t_L)
     22.74  618.20 v place13440/Y (BUFx12f_ASAP7_75t_L)
     72.11  690.31 v place13439/Y (BUFx12f_ASAP7_75t_L)
     20.83  711.14 ^ _64799_/Y (NAND2x2_ASAP7_75t_L)
     27.02  738.16 ^ place12500/Y (BUFx3_ASAP7_75t_L)
     12.76  750.91 v _64810_/Y (NOR2x2_ASAP7_75t_L)
     26.79  777.71 v place11706/Y (BUFx6f_ASAP7_75t_L)
     60.52  838.23 v _87614_/Y (AO221x1_ASAP7_75t_L)
     50.47  888.70 v _87616_/Y (OR3x2_ASAP7_75t_L)
     65.54  954.24 v _87622_/Y (OR5x1_ASAP7_75t_L)
     48.09 1002.33 v _87633_/Y (AO221x1_ASAP7_75t_L)
           1002.75 v u_spine.u_reply_parser.head_pattern[3]$_DFFE_PP_/D
            -56.26   slack (VIOLATED)

The reply parser decodes an arriving header straight from the pins when its
FIFO is empty (``load_incoming``). The slot field (bits 45:42) is decoded to
16 selects (the NAND2 and NOR2), which pick that slot's pattern out of 16 in an
AND-OR tree (AO221, OR3, OR5, AO221) into ``head_pattern``. The south budget
leaves 420 ps inside the engine, and the port buffers and the wire from the
south edge into the spine take 140 ps of it. The implementation plan puts
this look-up in cycle 1, after the header is captured at edge 1, so the path
was reported for the RTL: capture the header fields first and decode from the
register. The ``entries`` writes fail the same way, through the write
pointer's decode.

Three placements of this run's netlist and views measured what the flow could
still take back. A full timing repair (``-repair_tns 100``, last gasp kept)
changed nothing. A narrower spine shortened the wire from the south pins.

.. list-table::
   :header-rows: 1

   * - Spine rows filled by synthesis
     - Spine width (um)
     - Die width (um)
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Spine rows filled after placement
   * - 50%
     - 101.088
     - 533.520
     - -56.3
     - -528
     - 39
     - 58.1%
   * - 50%, full repair
     - 101.088
     - 533.520
     - -56.3
     - -525
     - 39
     -
   * - 55%
     - 92.016
     - 524.448
     - -46.0
     - -259
     - 21
     - 63.3%
   * - 60%
     - 84.240
     - 516.672
     - -21.8
     - -371
     - 64
     - 69.1%

The flow now sizes the spine at 55%. The 60% spine met the timing best, but
after placement its rows are 69% filled, and the clock tree and hold buffers
still have to fit. At 55% they are 63% filled, with 12 points left to the
floorplan check's limit of 75%. Both meet the goal of about -50 ps, and the
remaining paths are the reply parser's in every case.

This run also marked every port net as don't-touch. That changed nothing and
was taken out (run ``engine-place-2`` has the reason).

The floorplan check passed all 14 items on the 55% and 60% placements. On a
database with ``u_slice2`` turned to R0, one scan flop's SI cut, one buffer's
VSS pin cut, and an SDC whose ring clock names the port ``ring_clock``, it
failed 9 of its 14 items and exited with 1::

    engine_targets: FAIL sdc (Error: bad_input.sdc, 75 ring_clk is a virtual clock and reaches no register)
    engine_targets: FAIL macros (u_slice2 overlaps or lies east of its neighbour)
    engine_targets: FAIL orientation (u_slice0 to u_slice3: R0 R0 R0 MY)
    engine_targets: FAIL channels (2.172 2.202 107.472 -103.128 um, at most 10.0)
    engine_targets: FAIL pins (1028 misplaced, first north_rd_data[512] not over its slice pin, ...)
    engine_targets: FAIL chains (11 of 12 chains whole, 6536 of 9754 scan flops on them; ... 9:broken(0 scan stages behind _03065_) ...)
    engine_targets: FAIL supply (1 supply pins off VDD and VSS, grid whole)
    engine_targets: FAIL constrained (Warning: There are 105 unclocked register/latch pins.)
    engine_targets: FAIL matched (2 unmatched, first [WARNING STA-0366] port 'ring_clock' not found.)
    engine_targets: 5 passed, 9 failed

Hold is reported with ideal clocks only, and the shift mode was not timed.
