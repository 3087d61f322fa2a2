Engine floorplan
================

The engine is one row of five blocks on a die that is only as tall as a
slice and its two strips. From west to east the row holds ``u_slice0`` and
``u_slice1`` as placed, the flat spine, then ``u_slice2`` and ``u_slice3``
mirrored about the y axis (MY). A north strip between the row and the die edge
carries the clock trunk, the commands from the spine to the slices, the reset
and test distribution and the north port buffers. A south strip carries the
south port buffers. The figures on this page are from the floorplan and
placement of run ``release-7``, and are recomputed by ``flow/rs_engine/floorplan.tcl`` from the slice's
abstract and the spine's synthesized area each time you run it, so they follow
the RTL.

.. figure:: ../runs/release-7.png

   The routed engine with the four slices merged in (run ``release-7``, from
   its GDS). The spine fills the middle, and the port buffers line both
   strips.

Row and die
-----------

.. list-table::
   :header-rows: 1

   * - Block
     - Orientation
     - x (um)
     - Width (um)
   * - ``u_slice0``
     - R0
     - 0.000
     - 112.482
   * - ``u_slice1``
     - R0
     - 114.672
     - 112.482
   * - spine rows
     -
     - 229.314
     - 95.028
   * - ``u_slice2``
     - MY
     - 326.502
     - 112.482
   * - ``u_slice3``
     - MY
     - 441.126
     - 112.482

Every block stands on y = 5.400 um and the slices are 136.620 um tall. The
die is 553.824 um by 149.580 um (82,841 um2, against the goal of at most
83,000 um2).

The die width is the sum of four slice widths, the spine width, four channels
and one M5 pitch, rounded up to 0.432 um, the least common multiple of the
0.054 um site and the 0.048 um M5 pitch. The extra pitch is the room that the
track alignment of the slices (see Pins) may take.

The height is the south strip, the slice and the north strip, rounded up to
0.54 um (two rows), so the north strip takes whatever the rounding leaves.
The core is one row smaller than the die at the north and south edges. pdngen
drops the M2 to M5 vias of a rail that lies on the die edge, and the cells of
that row would otherwise have no ground.

Spine
-----

The spine's width is the larger of two figures. The first is the synthesized
cell area at 59% of the spine's rows (52,428 cells and 7,654.7 um2 give
94.965 um). The rest of the rows is for the scan flops, which are a quarter
larger than the flops they replace, for the repair buffers and for the clock
tree. The second is the pin count of the busier spine edge at two M5 tracks a
pin (195 pins, 18.720 um). Area sets the width today, and the result is
rounded up to 95.040 um on the 0.432 um grid. That is the width that the die
is built from. The slices then move east to M5 tracks (see Pins), ``u_slice1``
by 0.030 um and ``u_slice2`` by 0.018 um, so the spine's rows between the two
channels are 95.028 um wide, the figure in the table above.

The fill is set by the die area goal. The node map copy that each tag keeps
puts 3,840 flops in the spine, and at 55% the spine would be 101.952 um wide
and the die 83,875 um2.

After placement the spine's rows are 75.3% filled, the 1,960 copies of the
clock gates (see Clock gate copies below) included, which leaves 4.7 points
for the tree's buffers and hold repair below the check's limit of 80%. In an
earlier spine (run ``engine-place-3``) a fill of 50% was 10 ps slower than
55%, and 60% was 24 ps faster.

Clock gate copies
~~~~~~~~~~~~~~~~~

Each clock gate is copied down to groups of at most 16 flops within 20 um,
so that every gated flop sits one leaf driver below the tree. The placement
makes the copies (``flow/rs_engine/gate_copies.tcl``), from the rough
placement that orders the scan chains, so that global placement spreads them
with the spine's cells. The clock tree stage runs the same pass on the placed
flops, which adds a copy only where a group spread out. Made in the clock
tree stage, the copies found no room in the spine's rows, and the legalizer
pushed 917 cells, 540 of them the tag store's, into the south strip, so that
global routing overflowed around the tag store (run ``release-6``).

The flow holds the spine's synthesized cells in its rows while they are
spread (a fence that lasts for global placement only), so the strips stay
free for buffers. Port, repair and clock buffers join no fence and are
legalized where they are needed.

At the plan's first estimate of 14,000 spine cells the spine would have been
about 26 um wide. The spine synthesizes to four times that.

Channels and strips
-------------------

.. list-table::
   :header-rows: 1

   * - Gap
     - Width (um)
     - Limit (um)
     - Holds
   * - west channel, ``u_slice0`` to ``u_slice1``
     - 2.190
     - 10
     - nothing
   * - ``u_slice1`` to spine rows
     - 2.184
     - 10
     - nothing
   * - spine rows to ``u_slice2``
     - 2.178
     - 10
     - nothing
   * - east channel, ``u_slice2`` to ``u_slice3``
     - 2.142
     - 10
     - nothing
   * - north strip
     - 7.56
     - 10
     - port buffers, commands, clock trunk, reset and test
   * - south strip
     - 5.40
     - 10
     - port buffers, ``south_in_valid`` to the slices

No signal crosses a slice horizontally, because the slices use M1 to M6 and
the top routes only up to M7, which runs north and south. A channel therefore
holds no rows at all, and its width is the halo that keeps the top's rows and
rails clear of the slice's edge (2.16 um, five 0.432 um steps). The measured
channels differ from 2.16 um by up to 0.048 um, since each slice moves east to
the next M5 track and the spine's rows end on the site grid.

The north strip takes two rows of port buffers (about 520 a slice, 0.073 um2
each), the command repeaters and the clock trunk. The four slices share one
command bus of 32 nets, and ``clk``, ``reset``, ``scan_en``, ``test_mode``,
``north_wr_valid`` and ``north_rd_ready`` run beside it, so about 40 nets
cross above ``u_slice1`` and ``u_slice2`` to the outer slices. The strip's 28
rows give them 157 M4 tracks and 118 M6 tracks. The south strip takes two rows
of port buffers and ``south_in_valid``, which runs to all four slices.

Over the slices, each strip's rows stop one row short of the slice's edge. A
row that abuts a slice puts its shared rail half over the slice's M1 and M2
obstruction, which is a short, and no strap can drop a via onto it there, so
its cells were fed along 218 um of rail (VSS drop 3.61% in engine-route-1).

Pins
----

Every port is on M5 on the north or south die edge. A data port (a bit of
``north_wr_data``, ``north_rd_data``, ``south_in_data`` or ``south_out_data``,
and the ``scan_in`` and ``scan_out`` bits of chains 0 to 7) reaches exactly
one slice pin. The flow places it at that pin's x on the same side of the
die, so the net between them is a straight M5 wire through the strip with the
port buffer on it. The slices are placed so that their first M5 pin lands on
a top-level M5 track, which puts every slice pin on a track in both
orientations. The lanes of ``u_slice2`` and ``u_slice3`` therefore run from
east to west.

Every port has a buffer of its own. ``buffer_ports`` adds most of them, and
``insert_buffer`` adds one where synthesis already left a buffer on the port,
since that buffer belongs to the spine's fanout and stays in the spine's rows.
The placer puts each port buffer between its pin and the logic it serves.

.. list-table:: Pins per edge
   :header-rows: 1

   * - Edge
     - Pins
     - Width (um)
     - M5 tracks a pin
   * - a slice's north edge (top ports over it)
     - 516
     - 105.786
     - 4.3
   * - a slice's south edge
     - 512
     - 105.786
     - 4.3
   * - spine, north
     - 195
     - 95.028
     - 10.2
   * - spine, south
     - 141
     - 95.028
     - 14.0

The other ports stand two M5 tracks (0.096 um) apart in one block centred on
the spine, in the groups below, listed from west to east.

.. list-table:: Spine port groups
   :header-rows: 1

   * - Edge
     - Groups, west to east
     - x (um)
   * - north
     - ``north_cmd_*``, ``north_wr_*``, ``north_rd_*``, ``clk``,
       ``rst_n``, ``scan_en``, ``test_mode``, ``north_query_*``,
       ``north_grant_*``, ``north_done_*``, ``ring_*``, ``scan_*``
     - 267.084 to 285.804
   * - south
     - ``south_out_*``, ``south_in_*``, ``south_link_ready``,
       ``south_peer_ready``
     - 269.676 to 283.212

The data bits of ``north_rd``, ``north_wr``, ``south_out`` and ``south_in``
are over the slices, so only their valid, ready, tag, line, header and credit
ports are in these groups. The ``scan_*`` group holds the spine's chains 8 to
11.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Where
   * - M1, M2
     - east-west
     - 0.018
     - 0.54
     - rails of the strips and spine rows
   * - M5
     - north-south
     - 0.120
     - 5.40
     - strips and spine
   * - M6
     - east-west
     - 0.288
     - 5.40
     - strips and spine
   * - M7
     - north-south
     - 0.544
     - 10.64
     - whole die, onto the slices' M6 pins
   * - M8
     - east-west
     - 1.600
     - 8.64
     - whole die
   * - M9
     - north-south
     - 1.600
     - 8.64
     - whole die, supply pins

The pitch is that of one net, and VDD and VSS straps alternate. The slices'
supply pins are M6 stripes across each slice, and the M7 straps that cross
them drop onto every stripe with a V6 array, so each slice is fed from above
at 240 points a net. M8 and M9 each cover 37% of the die. The cut
pitches are set for the design rules: 0.078 um from M6 to M7 and from M7 to
M8, and 0.114 um from M8 to M9, since pdngen's default arrays put the cuts
closer than the deck allows.

These straps are the first choice. The drop share above the slice is 1.4%
of the supply. The bump pitch and the strap widths are to be derived from the
power of the first run that gives one, and M8 and M9 then get the extraction
rules' resistance (``set_layer_rc``), which the platform leaves out.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops (run ``release-7``)
     - Stitched by
   * - 0 to 7
     - core, in the slices
     - in the slices
     - the RTL, two a slice
   * - 8, 9, 10
     - core, spine
     - 4,466, 4,466, 4,466
     - ``scan.tcl``
   * - 11
     - ring, spine
     - 101
     - ``scan.tcl``

The flow replaces every spine flop (DFFHQN) with SDFH of the same drive and
threshold voltage, then orders the flops of each domain from north to south
in 2.7 um bands, alternating east and west, and cuts the core list into three
equal chains. Since SDFH has only QN, every stage inverts the shifted data.
The ten flops of the five synchronizers (``cell_sync``) stay out of the
chains, so that no chain starts or ends on the first stage of a crossing.
Chain 11 runs on ``ring_clk``, while the SDC times its ``scan_in`` and
``scan_out`` ports against ``clk``.

Placement results
-----------------

.. list-table:: Run ``release-7``, placed, slow corner, ideal clocks
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at the top, port buffers and clock gate copies included
     - 62,257 (34,000 planned)
   * - Port buffers
     - 4,350
   * - Clock gate copies
     - 1,960
   * - Tap and end cells
     - 2,770
   * - Setup WNS, TNS
     - -2.50 ps, -6.04 ps
   * - Hold WNS
     - +15.01 ps
   * - Worst setup into the registers behind the tag store's read
     - +77.8 ps (``send_page``), +76.9 ps (``send_nodes``), +147.1 ps
       (``head_nodes``)

The run record "Layout run of the generation read at the port: release-7"
gives the clock tree, routing and sign-off of this placement.

Checking the floorplan
----------------------

``make engine-check`` runs ``flow/checks/engine_targets.tcl`` on the placed
database. It fails unless the SDC reads without error, the four slices are
placed, fixed and in one row with R0, R0, MY and MY, every channel and strip
is at most 10 um wide, no cell stands on a slice or in a channel, the spine's
rows are at most 80% filled, check_placement is clean, every port is on the
north or south edge on M7 or below and over its slice pin or the spine, the
flow routes to M7 and the supply to M9, the twelve chains run from ``scan_in``
to ``scan_out`` through every scan flop, every supply pin is on VDD or VSS and
the grid is connected, check_setup finds no unconstrained endpoint, and every
name in the SDC matches an object.
