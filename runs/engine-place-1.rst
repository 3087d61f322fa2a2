Engine placement: the first spine
=================================

The first run of the engine flow through placement, on the first complete
spine RTL, with the slice's placed views. The flow was synthesis, floorplan,
power grid, scan, then placement with port buffers, ``repair_design`` and
detailed placement, without timing repair. Setup at the slow corner, ideal
clocks::

    tns max -1702156.00
    wns max -445.59
    worst slack min 30.06
    place: 61495 cells at the top (4347 port buffers), 2472 tap and end cells

More than 3,000 endpoints failed. Grouped by start and end register, the worst
groups were two: the node-map copy index in the tag store, and the head tag of
the reply parser. Each fed about 30 levels of logic (the third column counts
the endpoints in the group)::

    -445.6  u_spine.u_reply_parser.head_tag[*]  ->  u_spine.u_north_tracker.north_room[*]         3
    -435.9  u_spine.u_tag_store.newest[*]       ->  u_spine.u_tag_table.g_tag[*].taken[*]      1220
    -430.9  u_spine.u_write_sequencer.queue_read[*] -> u_spine.u_write_sequencer.head_page[*]  28
    -430.7  u_spine.u_reply_parser.head_tag[*]  ->  u_spine.u_slot_table.g_slot[*].g_beat[*].u_gate.u_icg/ENA  56
    -425.2  u_spine.u_tag_store.newest[*]       ->  u_spine.u_write_sequencer.queue[*]          208
    -405.6  u_spine.u_tag_store.newest[*]       ->  u_spine.u_slot_table.g_slot[*].g_beat[*].word_mask[*]  568

The worst path left ``head_tag[1]`` (SDFHx1, 84 ps to QN), went through the
tag table's look-up (AND3, AND2 and a BUFx3 into 13 loads), an AOI22 and
AND5 select, and then 20 more gates of compares and credit arithmetic
(NOR2, NAND2, OAI21, AOI21 and NOR3, about 27 ps each) into
``u_north_tracker.north_room[1]`` at 1,378 ps, against 946 ps required.

To see how much the flow could take back, ``repair_timing -setup
-skip_last_gasp`` was run on this database alone::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -339.54
    tns max -949525.75

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Top cells
   * - Placed, no timing repair
     - -445.6
     - -1,702
     - 61,495
   * - Same database, ``repair_timing``
     - -339.5
     - -950
     - 61,800

The cause is the logic depth in the spine, so both path groups were reported
for the RTL with their start and end registers and levels. Neither group
failed on the spine's next RTL (run ``engine-place-2``). The flow kept
``repair_timing -setup`` after ``repair_design`` from here on.

The netlist placed here had 47,744 cells and 9,404 flops. An earlier
synthesis of an earlier state of the RTL had 55,601 cells and 12,899 flops, 5,888 of
them in ``u_tag_store`` and 2,432 in ``u_tag_table``. Both are far above the
plan's estimate of 14,000 spine cells and the 34,000 cells planned for the
top.

Not checked in this run: hold with a clock tree, the shift mode, and the
floorplan targets (the check was written after it).
