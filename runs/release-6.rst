Layout run of the one-hot tag store read: release-6
===================================================

The sign-off of ``release-5`` failed on three groups, all from the node map
copy that each tag's row of the tag store keeps since the port mends::

    FAIL  size         fail cells: 54522 cells (at most 51000), buffers and ties aside; 34000 planned
    FAIL  slack        fail setup/func/SS: -0.032932 ns (at least 0), u_spine.u_write_sequencer.store_request$_SDFF_PP0_/QN to u_spine.u_request_queue.send_nodes[18]$_DFFE_PP_/D
    FAIL  goals        fail die_area_um2: 84715 (at most 83000)

This run builds the engine again with the change that the plan's "RTL
freeze" lists for it. It runs in ``/work/main`` with the committed defaults
(eight threads for each OpenROAD stage) on the slice of ``release-5``, whose
inputs did not change. The steps ran one by one.

Cause
-----

The tag store kept 64 rows of page and node map (92 bits a row) and read
them with one 64-way multiplexer on the six tag bits, in the cycle of
``store_request``. Synthesis built it from 13,800 two-input gates and
multiplexer cells, 1,500 um2 of the spine, and the six select bits fanned out
to every row. The 3,840 flops of the copies stay, since a command is never
held for a copy.

Change
------

Each reader, the write sequencer and the request queue, holds its tag also
one-hot in a register (``store_select``) that loads with the tag, and the
tag store reads the rows as an OR over the rows of select and row: OR-AND
cells of three rows on the flops' inverted outputs (``cell_or_and3``,
``cell_or_and2``), AND gates of four or five (``cell_and4``, ``cell_and5``),
then a NAND. The cells are instantiated through wrappers, because the area
mapping made the same OR from two-input gates: a trial of the read alone gave
9,752 NOR2 and 2,000 NAND2 cells for its 92 bits. Eight copies of the write
sequencer's load register (``rs_register_copy``, kept as blocks so that
synthesis does not merge them) each drive the port select of eight rows. The
read stays in its cycle, so the bench gives the same figures (40.22 cycles a
page, 40.6 GB/s, 8 cycles).

.. list-table:: Synthesis of the engine
   :header-rows: 1

   * - Figure
     - ``release-5``
     - This run
   * - Cells at the top (with buffers)
     - 59,047
     - 51,783
   * - Area
     - 8,074.9 um2
     - 7,589.0 um2
   * - Tag store, kept alone (``make unit-cells``)
     - 19,933 cells
     - 9,454 cells
   * - Size check, cells with buffers and ties aside
     - 54,522 (FAIL, at most 51,000)
     - PASS

At the spine's fill of 55% the die would still be 83,746 um2, since the
copies' flops stay. The floorplan now fills the spine's rows to 59% with
synthesized area: spine 94.176 um, die 552.960 x 149.580 um (82,712 um2).

Placement trials
----------------

Each trial placed the whole engine; timing is at SS with ideal clocks after
the placement's repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst setup
     - Into the tag store's readers
   * - OR-AND read, one port select driven by ``store_request``
     - -3.7 ps
     - +53.5 ps (-119.4 ps before repair); 360 ps of the 893 ps arrival is
       ``store_request``'s fanout through five buffers to the 64 row selects
   * - With eight copies of the load register
     - +0.70 ps, hold +13.25 ps
     - +86.5 ps (``send_page``), +121.7 ps (``send_nodes``), +178.6 ps
       (``head_nodes``)

The spine's rows were 70.3% filled after placement (the floorplan check
allows 75%), and ``make engine-check``'s target script passed all 14 items.

Clock tree
----------

The first clock tree stage stopped on the tool's own line::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  u_spine.u_tag_store.g_row\[24\].row\[13\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

After the tree's buffers went in, one flop of the tag store found no site
within the default search of 500 sites and 100 rows. The clock tree, global
route and ECO stages now legalize through one procedure that repeats a failed
pass with a 60 um search. On the second attempt the repeated pass moved no
cell more than 4.3 um (HPWL unchanged), and the tree placed the slices'
registers within 1.9 ps of the spine's mean at SS and 4.0 ps at FF (spine
mean 417.7 ps at SS, 251.5 ps at FF).

Global route: congestion in the tag store
-----------------------------------------

Global routing of the clock tree's database did not converge: it was still
in its extra iterations after 40 minutes (32 of 50), and it was stopped. A
probe of the same database with three iterations gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              506444        224912           44.41%             9 /  1 / 9630
    M3              723143        421953           58.35%             1 / 15 / 24889
    M4              564340        219985           38.98%             8 /  2 / 7439
    M5              534053        236759           44.33%             1 / 10 / 11741
    M6              347761         67901           19.53%             9 /  1 / 3319
    M7              339236         73687           21.72%             1 /  6 / 3587
    Total          3014977       1245197           41.30%            29 / 35 / 60605
    [INFO GRT-0018] Total wirelength: 910157 um

Overflow by tile (x in 10 um columns, y in 20 um rows, from the congestion
report)::

    x:     190   200   210   220   230   240   250   260   270   280
      60     0     0    16    12     0     0     0     0     0     0
      40     5  1664  1527  1094   455   647   321    16     0     0
      20   893  5608  2848  3113  1616  2613  2357  1107   147     2
       0  1387  3447  1920  6277  6169  7721  6074  1469    71     0

Every overflow lies in the spine's south-west corner and over ``u_slice1``
west of it (x below 229.3 um), where the slice leaves only M7. The nets in
the congested tiles are the tag store's: the flops' inverted outputs into the
OR-AND cells (``column_n``, named 120,139 times), buffers, the OR-AND
outputs and the rows' gated clocks. Those nets are short (the flops' outputs
into the OR-AND cells have a mean half-perimeter of 2.94 um), so the cause is
density, not distance: the placer packed the tag store's 5,888 scan flops and
2,484 read cells, about 2,700 um2, into one corner. In ``release-5`` the same
rows came with 1,000 um2 more of read cells and a spine 13 um wider.

The same probe on the placed database, before the clock tree, gave a total
overflow of 2 at 28.0% usage (M3 48.2%), so the placement itself routes. The
tree stage had moved the tag store's cells: the OR-AND cell of bit 17, group
18, stood at y = 51.3 um when placed and at 3.5 um after the tree, and the
south strip under the spine held 917 cells after the tree (540 of them the tag
store's) against 60 when placed. The tag store's signal nets grew from 34,861
um to 130,499 um of half perimeter. The stage copies each clock gate down to
groups of 16 flops after placement (1,896 copies, 580 um2, 4.5% of the
spine's rows), and in a spine at 70.3% the legalizer found room for them and
the tree's buffers only by pushing cells into the strip's free rows.

Two routability-driven placements (global placement with
``-routability_driven``, padding of 1 and 2 sites) were placed before the
cause was found; their global route probes were stopped before they
reported, and the flow was put back as it was. With padding 2 the placer's
target density rose to 0.97, and neither placement can see copies that are
made after it.

Fix: the placement makes the clock gate copies (``gate_copies.tcl``) from the
scan stage's rough placement, before the spine's global placement, so that
they are spread with the spine's cells; the tree stage runs the same pass,
which adds a copy only where a group spread out. The floorplan check's limit
for the spine's rows after placement moves from 75% to 80%, since the copies
now count in the fill at placement.

.. list-table:: Placement with the clock gate copies, SS, ideal clocks
   :header-rows: 1

   * - Figure
     - Value
   * - Clock gate copies made at placement
     - 1,926
   * - Spine rows filled (``engine_targets.tcl``)
     - 75.6%
   * - Cells in the south strip under the spine
     - 61 (1 of the tag store)
   * - Setup WNS, TNS; hold WNS
     - -0.15 ps, -0.15 ps; +12.97 ps
   * - Into the tag store's readers
     - +101.7 ps (``send_page``), +103.2 ps (``send_nodes``), +187.7 ps
       (``head_nodes``)

Clock tree of the placement with the copies
-------------------------------------------

The tree stage added 96 copies where a group had spread in placement, and
its legalization moved no cell more than 7.9 um. The south strip under the
spine holds 92 cells after the tree (17 of the tag store), and the tag
store's signal nets have 41,830 um of half perimeter (130,499 um when the
tree stage made the copies). The slices' registers stand within 5.3 ps of
the spine's mean at SS and 5.6 ps at FF (spine mean 418.2 ps at SS, 253.9
ps at FF); the stage printed its own line for the FF offset::

    cts: a slice's registers stand 5.6 ps from the spine's mean, more than 5

After the tree's repair, setup is -3.64 ps at SS (TNS -4.38 ps) and hold
+3.63 ps at FF on placement wires, with the design area 71,957 um2 (87% of
the core, slices included).

Global route of the placement with the copies
---------------------------------------------

Global routing now converges at once, with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              506338        204992           40.49%             0 /  0 /  0
    M3              723143        358466           49.57%             0 /  0 /  0
    M4              564340        163050           28.89%             0 /  0 /  0
    M5              534053        174727           32.72%             0 /  0 /  0
    M6              347761         17195            4.94%             0 /  0 /  0
    M7              339236         20365            6.00%             0 /  0 /  0
    Total          3014871        938795           31.14%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 708766 um

The stage's repair and second route kept it at 31.16% with no overflow.
Timing at SS on the routed estimates, from the stage's log::

    global_route: before repair
    worst slack max -85.62
    worst slack min -1.63
    tns max -2506.25
    worst slack max -30.45
    worst slack min 3.73

The tag store's readers keep their margin (+40.5 ps into ``send_page``,
+76.2 ps into ``send_nodes``, +101.8 ps into ``head_nodes``). The worst
paths are elsewhere in the spine::

    u_command.accept_tag[0] -> u_request_queue.g_entry[40].stored[2]    -30.45
    u_command.accept_tag[0] -> u_request_queue.g_entry[43].stored[2]    -29.92
    -> u_reply_parser.array_word_select[35]                             -29.91
    u_command.accept_tag[0] -> u_request_queue.g_entry[43].stored[3]    -27.87
    -> u_reply_parser.array_word_select[46]                             -27.57

The first runs from the command's accepted tag through the request queue's
entry write to the 64 entries of its order queue, whose last buffer drives 64
loads at a slew of 169 ps; the second group ends at the reply parser's word
selects. In ``release-5`` the same stage ended at +0.2 ps after repair, with
a spine 13.4 um wider and 64.2% filled.

What failed or went unchecked
-----------------------------

- The engine of this RTL is not routed: detailed routing, the ECO rounds,
  the final stage, GDS, hand-off views, the engine's sign-off, flat timing,
  the scan flush and ``make target-checks`` have not run on it.
- Setup misses by 30.45 ps at global route after repair (TNS -2,506 ps), on
  the request queue's entry writes and the reply parser's word selects.
- The engine's size and die area are met by the synthesized netlist and the
  floorplan only; no sign-off run has judged them on this RTL.
- The slice's sign-off on this RTL (``signoff run signoff/rs_slice.toml -j
  4``) gave ``SIGNOFF PASS rs_slice: 29 passed``, with the figures of
  ``release-5``.
- The register file has a typical view only, so every figure that includes a
  slice is an estimate.
