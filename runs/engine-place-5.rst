Engine placement: current flow
==============================

The engine through placement with the current flow: the spine at 55% of its
rows, scan flops, clock gates, port buffers (every port with its own), the
SDC's 5% derates and 30 ps of setup uncertainty, timing repair and detailed
placement, timed at the slow corner with ideal clocks against the slices'
views from their placed database.

.. figure:: engine-place-5.png

   The placed engine. The slices are blocks, the spine's cells fill the
   middle, and the port buffers line both strips.

::

    floorplan: slice 105.786 x 128.520 um, spine 49666 cells, 6459.0 um2
    floorplan: spine width 91.584 um (91.376 for area, 18.720 for pins)
    floorplan: die 523.584 x 141.480 um, north strip 7.560, south strip 5.400, channels 2.160
    scan: chain 8 has 3220 flops
    scan: chain 9 has 3220 flops
    scan: chain 10 has 3218 flops
    scan: chain 11 has 101 flops
    place: 4341 port buffers
    place: 12 more port buffers where synthesis left a buffer
    worst slack max -285.74
    tns max -282.25
    worst slack max -31.03
    worst slack min 35.52
    place: 55818 cells at the top (4353 port buffers), 2260 tap and end cells

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS
     - -31.0 ps, -282 ps, 43 endpoints
   * - Hold WNS (ideal clocks)
     - +35.5 ps
   * - Cells at the top, port buffers included
     - 55,818 (34,000 planned)
   * - Standard-cell area at the top
     - 7,744 um2
   * - Spine rows filled
     - 63.5%

All failing endpoints are in the reply parser, behind ``south_in_header``
(grouped, with logic levels and endpoints)::

    -31.0  15  36  south_in_header[*] -> u_spine.u_reply_parser.entries[*]
    -24.6  13   4  south_in_header[*] -> u_spine.u_reply_parser.head_pattern[*]
     -0.6  18   2  u_spine.u_write_sequencer.next_valid -> u_spine.u_request_queue.send_page[*]
     -0.5  12   1  south_in_header[*] -> u_spine.u_reply_parser.head_word_select[*]

The worst path::

    550.00  550.00 v input external delay
     16.15  566.15 v south_in_header[45] (in)
     25.74  591.89 v port4348/Y (BUFx12f_ASAP7_75t_L)
     22.94  614.83 v place12807/Y (BUFx12f_ASAP7_75t_L)
     87.27  702.10 v _63871_/Y (AND2x4_ASAP7_75t_L)
     31.45  733.55 v _63872_/Y (AO21x1_ASAP7_75t_L)
     ...                                  (seven more gates and two buffers: AO21, OA21, AND2, AOI21, NOR2, NAND2, NOR2)
     28.29  977.92 v _63993_/Y (AO21x1_ASAP7_75t_L)
            977.97 v u_spine.u_reply_parser.entries[165]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
            -31.03   slack (VIOLATED)

The south inputs have 420 ps inside the engine (1,000 ps less the 550 ps
outside and the 30 ps of uncertainty). The port buffers and the wire from the
south edge into the spine take 136 ps of it, and the reply parser's header
FIFO and its look-up take ten gates between the pin and their first
register. The cause is in the RTL: the implementation plan captures the
header at edge 1 and looks it up in cycle 1, so registering the header fields
at the pins first removes these paths. Reported for the RTL with the start and
end registers above.

The floorplan check passed every item::

    engine_targets: PASS channels (2.166 2.208 2.202 2.118 um, at most 10.0)
    engine_targets: PASS strips (north 7.560 um, south 5.400 um, at most 10.0)
    engine_targets: PASS utilization (spine rows 63.5% filled, at most 75%)
    engine_targets: PASS pins (4112 over slice pins, 336 over the spine, all on M7 or below)
    engine_targets: PASS chains (12 of 12 chains whole, 9759 of 9759 scan flops on them; ...)
    engine_targets: PASS supply (0 supply pins off VDD and VSS, grid whole)
    engine_targets: PASS constrained (check_setup clean)
    engine_targets: PASS matched (every SDC name matches)
    engine_targets: 14 passed, 0 failed

Sign-off's early run on this database (constraints and taps, ideal clocks)::

    PASS  placement    2 of 2 items passed, 6 s
    PASS  constrained  19 of 19 items passed, 66 s
            note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n, scan_in[11], scan_out[11]
    PASS  exceptions   3 of 3 items passed, 66 s
    PASS  sdc          23 of 23 items passed, 68 s
    SIGNOFF PARTIAL rs_engine (not signed off): 5 passed; not run: ...

The flow scripts as they now stand, run again from the same netlist and slice views
with ``make engine-check``, gave the same figures to the last digit.

The shift-mode SDC, read on this database, fails the ring domain's chain::

    u_spine.u_ring_node.second_delay_data[10]$_DFF_P_/SI    972.16 3035.45 -2063.28 (VIOLATED)
    scan_out[11] (output)                                 -2000.00  148.74 -2148.74 (VIOLATED)

Chain 11 runs on ``ring_clk``, but both SDCs give ``scan_in[11]`` and
``scan_out[11]`` their delays against ``clk``, so the shift paths fall under
the one-period ``set_max_delay`` between the two clocks, with 3,000 ps of port
delay on top. The SDCs need those two ports against ``ring_clk``, a change to the
constraints and not to the flow.

Not judged here: hold and skew with a clock tree, the fast corner, the rest of
the shift mode, routing and IR drop. The slices' views come from their placed
database, before their clock tree, so they leave out the slices' clock
latency. The top's cell count is 64% over the 34,000 planned, because the
spine alone synthesizes to 49,666 cells.
