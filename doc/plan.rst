Avocet-ECE implementation plan
==============================

The engine is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C)
as one row of five blocks: four copies of one hardened coding slice
(``rs_slice``), two of them mirrored, around a flat spine (``rs_spine``). This
page is the specification of how it is built. The ports and registers are in
the interface specification.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Context
     - Lanes (bytes of the beat)
   * - ``u_slice0``
     - west end
     - far, R0
     - 0 to 31
   * - ``u_slice1``
     - west of spine
     - near, R0
     - 32 to 63
   * - ``u_slice2``
     - east of spine
     - near, MY
     - 64 to 95
   * - ``u_slice3``
     - east end
     - far, MY
     - 96 to 127

Slice
-----

The slice is a fixed-latency pipeline with no flow control of its own. The spine
decides every step and sends one command a cycle to each slice.

.. list-table:: Slice ports
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock
   * - ``reset``
     - in
     - Synchronous reset, active high, from the spine's distribution register
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - Scan
   * - ``north_wr_valid``, ``north_wr_data[255:0]``
     - in
     - Write beat from the page cache; captured whenever valid
   * - ``north_rd_ready``
     - in
     - Pops the north queue when it is not empty
   * - ``north_rd_data[255:0]``
     - out
     - Head of the north queue
   * - ``south_in_valid``, ``south_in_data[255:0]``
     - in
     - Reply beat, written into the south input buffer
   * - ``south_out_data[255:0]``
     - out
     - South output register
   * - ``cmd_*``
     - in
     - Step command from the spine, loaded into the command register at every edge

.. list-table:: Step command
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``cmd_step``
     - 1
     - Array step: multiply the source beat and accumulate into the stripe word
   * - ``cmd_src``
     - 1
     - Source beat: 0 the write beat, 1 a south input buffer entry
   * - ``cmd_entry``
     - 3
     - South input buffer entry
   * - ``cmd_addr``
     - 6
     - Stripe word, 4 x slot + beat
   * - ``cmd_first``
     - 1
     - First contribution: the product is written without reading the word
   * - ``cmd_coef0``, ``cmd_coef1``
     - 8 each
     - Coefficients of rows 0 and 1
   * - ``cmd_north``
     - 2
     - Result rows 0 and 1 go into the north queue at the write-back edge
   * - ``cmd_south``
     - 1
     - Result row 0 goes to the south output at the write-back edge, row 1 one cycle later from the hold register
   * - ``cmd_pass_north``
     - 1
     - The pass beat (south input buffer entry ``cmd_pass_entry``) goes into the north queue
   * - ``cmd_pass_entry``
     - 3
     - South input buffer entry of the pass beat
   * - ``cmd_pass_south``
     - 1
     - The source beat goes to the south output

Slice pipeline
~~~~~~~~~~~~~~

Edges are counted from the cycle in which a reply beat is on the south pins
(cycle 0), or in which a write beat is accepted on the north pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Slice
     - Spine
   * - 1
     - Reply beat into the south input register; write beat into the write input register
     - Header captured; write acceptance registered
   * - 2
     - Command register loaded; reply beat written into the south input buffer; write beat moved to the write stage register
     - Slot, mask and coefficient look-up and the wire to the slices, in cycle 1
   * - 3
     - Source beat selected in cycle 2, both products registered; stripe word read; pass beat into the north queue; write beat into the south output register
     -
   * - 4
     - Result = read word (or forwarded word, or 0 for a first contribution) XOR product, written back; rows into the north queue or row 0 to the south output and row 1 into the hold register
     - ``north_rd_valid`` for a row
   * - 5
     - Row 1 from the hold register to the south output
     -

A reply beat is captured in the south input register and written into the
buffer entry at the next edge, so that the entries' clock gates are enabled
from registers only. An enable from the pins would have to arrive ahead of the
gates' early clock, which missed setup by 40 ps at SS in slice-route-3. The
command that reads the beat is loaded on the same edge as the write, and the
entry is read in the cycle after it, so the latency is unchanged.

An accumulate to the word written one cycle earlier takes the forward register
in place of the read data, because the stripe buffer writes and reads that word
on the same edge. An accumulate two cycles later reads the written word.

At one edge the north queue takes up to three entries: the rows of the previous
step, then the pass beat of the current one. It holds eight 256-bit
entries. The spine counts its free entries and issues a north-bound step only
when the entries that the step loads are free at issue, counting entries in
flight.

Stripe buffer
~~~~~~~~~~~~~

Eight ``fakeregfile_64x64`` macros, each 64 words of 64 bits with separate read
and write ports on one clock, sit behind ``stripe_ram``. Macro ``m`` holds row
``m / 4`` for lanes ``8(m mod 4)`` to ``8(m mod 4) + 7``, so one read gives both
rows of all 32 lanes. The read address is taken at edge 3 and the data follow
0.22 ns after it (typical-only view, an estimate); the write is taken at edge 4.
A read of the word being written on the same edge returns an undefined value.

Spine
-----

The spine holds the command table, slot table, tag table, coefficient table,
arrival masks, scoreboard queries, header builder and parser, credit counters,
the ring node with its crossing, and the reset synchronizers and distribution.
Each cycle it issues at most one array step and one pass beat, on two lanes of
the step command. The array lane takes a write beat or a survivor, and the pass
lane sends a south input buffer entry north, so that written pages and healthy
reads each keep one beat a cycle. A write beat accepted at edge 1 has the array
at cycle 1, because ``north_wr_ready`` was raised only when that cycle was free;
otherwise the oldest survivor in the south input buffer is taken when its step
can be issued. The pass lane takes the oldest entry that waits to go north: a
healthy reply at once, a data survivor once its step has been issued. It issues
nothing in a cycle whose array step loads rows into the north queue, so rebuilt
rows always enter the queue ahead of pass beats issued after them. Buffer
entries are freed, and their credits returned, in arrival order once both their
step and their pass are done.

Degraded read latency
~~~~~~~~~~~~~~~~~~~~~

From the last survivor of a word on the south pins (cycle 0), row 0 is on the
north pins in cycle 4 and row 1 in cycle 5. With two lost data fragments and
survivors in fragment order, the last fragment completes four words in
consecutive cycles, and the eight rebuilt beats leave in cycles 1 to 8 after the
last survivor beat. The limit of 8 cycles is met exactly.

Sizes and margins
-----------------

The figures below come from the first synthesis and placement runs named with
each; the engine's floorplan page gives the die, row, channel, strip and pin
figures in full, and the budget page the slice port budgets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
     - Run
   * - Slice cells
     - 36,848 synthesized, 37,512 placed (with port buffers), 6,206 flops
     - ORFS synthesis, flat, LVT and RVT
     - ``slice-pass-lane``
   * - Slice outline
     - 106.5 um x 129.3 um
     - Synthesized area with scan flops at 56%, plus 2% for placement repair
     - ``slice-pass-lane``
   * - Slice utilization
     - 55.4% after placement
     - Target 56%
     - ``slice-pass-lane``
   * - Slice north pins
     - 558 north and 513 south on 106.5 um, 4.0 M5 tracks (0.048 um) a pin on the north edge
     - Two data buses, the step command with its pass lane, clock, reset, scan
     - ``slice-pass-lane``
   * - Spine cells
     - 48,922 synthesized, 55,872 placed with 4,353 port buffers
     - ORFS synthesis, slices as black boxes; SLVT logic allowed in repair
     - ``engine-place-7``
   * - Spine width
     - 96.0 um between the slices' edges
     - Synthesized area at 55% of its rows
     - ``engine-place-7``
   * - Channels, strips
     - 2.2 um channels, 7.8 um north and 5.4 um south strips
     - Halo of the slices' edges; rows for port buffers and the command bus
     - ``engine-place-7``
   * - Die
     - 526.6 um x 142.6 um
     - Four slices, spine, channels and strips
     - ``engine-place-7``
   * - Cells as placed, whole engine
     - 4 x 37,512 + 55,872 = 205,920 (now 214,181, see "Cell count by unit")
     - Port buffers included
     - ``slice-pass-lane``, ``engine-place-7``

The power density, bump pitch and strap widths wait for the first power run
of the routed levels.

A slot holds its page for at least the node round trip, so at a 1.5 us round
trip 16 slots bound degraded reads at 16 x 4,096 bytes per 1,500 cycles, or
43.7 GB/s, and 12 slots at 32.8 GB/s. The plan's 44 GB/s is this bound rounded
up, and the engine does not reach it. The testbench's workload run
(``+test=workload``, figure ``degraded_read_bytes_per_ns``) keeps all 16 slots
busy with degraded reads at a 1,500-cycle round trip and measures 40.9 GB/s at
1.0 GHz over 64 pages, after 16 pages that fill the slots from idle. The
shortfall comes from slot occupancy, because a slot turns every 1,603 cycles
and not every 1,500:

.. list-table:: A slot's turn in the workload run, mean over 64 pages
   :header-rows: 1

   * - Part of the turn
     - Cycles
   * - Acceptance to the first request
     - 8
   * - First request to the first survivor on the south pins
     - 1,511
   * - First survivor to the last line on the north pins
     - 74
   * - Last line to the next acceptance (the rest of the turn)
     - 10
   * - Turn
     - 1,603

The 74 cycles carry the page's 32 survivor beats, which share the south input
with the replies of the other pages in flight. The last part is the time that
the testbench's page cache takes to offer the next degraded read after a
completion and the engine takes to accept it.

The slice width must carry its north and south pins. At 558 pins on the north
edge and one M5 track of 0.048 um a pin, the slice would need 26.8 um, and at
the plan's 2.9 tracks a pin 77.7 um, so the area-driven width of 106.5 um leaves
4.0 tracks a pin (513 pins on the south edge leave 4.3).

Cell count by unit
~~~~~~~~~~~~~~~~~~

The plan estimated 113,000 cells as placed: 24,000 for each slice (about
6,000 flops and 1,100 port buffers) and 17,000 for the top. The engine is
built at about twice that, with the slot count at 16. Cells are counted as
placed, port and repair buffers included, with taps and macros apart.

.. list-table:: Run ``unit-cells``
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Netlist as placed
     - Port buffers
     - Placement repair
     - As placed
   * - Slice
     - 24,000
     - 38,602
     - 35,612
     - 1,070
     - 3,061
     - 39,743
   * - Top
     - 17,000
     - 48,307
     - 45,661
     - 4,350
     - 5,198
     - 55,209
   * - Engine, four slices and the top
     - 113,000
     - 202,715
     - 188,109
     - 8,630
     - 17,442
     - 214,181

The floorplan stage removes the buffers that synthesis left, so the netlist
as placed is smaller than the synthesized one. The netlist cells alone come
to 188,109, near the 187,221 that ``signoff-2`` gave for both levels. Taps
add 2,880 cells to each slice and 2,770 to the top.

To see where the cells go, ``make unit-cells`` synthesizes each level again
with its units kept as modules: in the slice the four units below, with
everything inside them flattened, and in the spine every module, added up by
the unit that holds it. A unit synthesized alone shares no logic across its
edges, so the kept hierarchy comes out larger than the flat netlist (44,542
cells against 38,602 in the slice, 59,168 against 52,428 at the top). The
unit figures are therefore upper bounds, and their shares are what counts.

.. list-table:: Slice units, run ``unit-cells``
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - What sets the size
   * - Multiply array (``rs_slice_lanes``)
     - 14,416
     - 1,024
     - 64 byte multipliers by a coefficient that changes every cycle (eight
       ANDed coefficient powers and an XOR tree of eight terms each), the
       512-bit select of the read or forwarded word and its XOR, the product
       and forward registers
   * - North queue (``rs_north_queue``)
     - 13,853
     - 2,057
     - eight 256-bit entries. Each body slot is written from row 0, row 1 or
       the pass beat, the head from the body or any of the three, and the
       read selects one of seven slots.
   * - South input buffer (``rs_south_buffer``)
     - 13,209
     - 2,313
     - eight 256-bit entries and the input register, each read twice a
       cycle, for the array lane's source and for the pass beat
   * - Slice top (``rs_slice``)
     - 3,063
     - 1,075
     - command register, write input and stage registers, south output and
       row 1 hold register, output steering
   * - Stripe buffer (``stripe_ram``)
     - 1
     - 0
     - the eight register files, which are macros

The slice has 6,469 flops against about 6,000 planned, so its excess over
the estimate is almost all in selects around the flops. The two 256-bit
buffers, which the plan sized only by depth, take 27,062 of the 44,542 kept
cells: their flops are 4,370, and each bit needs a three-way write select
and one or two eight-way read selects. The multiply array comes next,
because the coefficient of each row arrives with the step command, so no
multiplier can be reduced to a constant one.

.. list-table:: Spine units, run ``unit-cells``
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - What sets the size
   * - Reply parser (``u_reply_parser``)
     - 10,111
     - 465
     - headers of the eight buffered reply beats, the array and pass lanes'
       look-ups into the 64 tags and 16 slots with their decoders and row
       selects, the coefficient select for each survivor
   * - Tag table (``u_tag_table``)
     - 9,444
     - 2,432
     - state, generation and 32 taken-line bits for each of 64 tags, a clock
       gate for each tag, decoders for five update ports
   * - Tag store (``u_tag_store``)
     - 9,454
     - 5,948
     - page number and node map copy for each of 64 tags, the read as OR-AND
       cells over the rows
   * - Slot table (``u_slot_table``)
     - 7,574
     - 1,213
     - state, generation, owner, pattern and targets for each of 16 slots,
       a survivor mask for each of their 64 words, the slot picks
   * - Register file (``u_regfile``)
     - 5,835
     - 989
     - the five coefficient entries (800 coefficient bits, survivors and
       targets), the node map, ``DROPPED``, the read select
   * - Request queue (``u_request_queue``)
     - 4,862
     - 1,038
     - 64-entry order queue and the write-order barrier, request assembly,
       the load's tag one-hot
   * - North tracker (``u_north_tracker``)
     - 2,782
     - 170
     - mirror of the slices' north queues with tag and line, last-line flags
       for 64 tags
   * - Write sequencer (``u_write_sequencer``)
     - 3,356
     - 506
     - write order queue for 16 slots, head write, south output credits,
       the next write's tag one-hot, eight copies of the load register
   * - Command port (``u_command``)
     - 1,468
     - 59
     - command decode, busy-tag and generation look-ups, command buffer and
       slot allocation
   * - Completions (``u_done``)
     - 1,350
     - 146
     - finished flags for 64 tags, the pick of one a cycle and the output
       register
   * - Scoreboard (``u_scoreboard``)
     - 1,328
     - 232
     - eight waiting queries, registered line look-up, grant pick
   * - Ring node and crossing (``u_ring_node``, ``u_ring_bridge``)
     - 675
     - 151
     - ring messages, request and acknowledge crossing
   * - South output (``u_south_output``)
     - 603
     - 135
     - the stream of beats and headers, with requests riding in beats 1 to 3
   * - Pattern table, array scheduler, resets, spine's own logic
     - 326
     - 93
     - pattern copies, the step command to the slices, reset synchronizers
       and the four slice reset registers
   * - All units
     - 59,168
     - 13,577
     - against 52,428 cells synthesized flat

The estimate of 14,000 spine cells was set before the review added the 64
page-cache tags (finding R3), which let healthy reads run without a slot.
The tag table, the tag store and the request queue hold a state, a
generation, a line mask, a page number and a node map copy for each tag, and
a 64-entry order queue, and take 23,760 (40%) of the kept cells. The slot
count moves far less. Before each tag kept its own node map copy, the spine
synthesized flat on its own (``rs_spine`` as top, the flow's settings) had
47,905 cells with 16 slots and 44,882 with 12, so 12 slots would save 3,023 cells, 1.4% of the placed engine, and cut
degraded reads at a 1.5 us node round trip from 16 x 4 KB / 1.5 us = 44 GB/s
to 33 GB/s. The slots therefore stay at 16. The top's port buffers (4,350)
and placement repair (5,198) come on top of the spine, and the estimate of
17,000 left the port buffers out (finding R12). The node map copy of each
tag (see "RTL freeze") puts 3,840 flops in the tag store; with its read built
from OR-AND cells over the rows the tag store keeps 9,454 cells, 757 more than
with four shared copies. Nothing has been added or removed to move the count,
and the size stands as a missed target.

RTL freeze
----------

The RTL is frozen at commit ``a9951e7``, the last change that the first full
pass called for: the south input register, the generation increment ahead of
the slot pick and the command register's reset behind it. Every later RTL
change needs a reason from a report, a review finding or a failing test, and
its commit names that reason.

The first change after the freeze shortens the scoreboard's grant path. In
engine-route-2 the worst setup path at SS (-97.5 ps with extracted wires) ran
in 29 cells from the reply parser's pass head through the 64-way line look-up
that the scoreboard borrows, the query's line test and the grant test into
``grantable``. Even with ideal clocks its data arrived about 880 ps after the
launch edge. The scoreboard now registers the looked-up line bits and the
present and pending terms, and applies them one cycle later. It also registers
the pop and the cancel before comparing them with the waiting queries, so every
input of ``grantable`` comes from a register. The look-up row is selected by
two decoders with ``share_request`` on their enables, in place of a multiplexer
ahead of one decoder. A query on a line that has already left, and a query
whose line leaves later, are now granted one cycle later (the interface gives
the cycles). The degraded-read latency and the page cycles do not change.

.. list-table::
   :header-rows: 1

   * - Placed, SS, slice-route-5 views
     - engine-route-2
     - After the change
   * - Worst slack into ``grantable``
     - 1.0 ps
     - 369.8 ps
   * - Worst slack into the registered look-up (``check_lines``)
     - (none)
     - 141.2 ps
   * - Worst slack into ``stage_ok``
     - 8.3 ps
     - 4.2 ps
   * - Synthesized cells at the top
     - 48,814
     - 49,683

``stage_ok`` ends the pass head's own healthy check through the same look-up
and was -41.7 ps in engine-route-2. It is not changed here and is now the
longest path through the look-up.

The second change takes the healthy check's tests off ``stage_ok``. In
engine-route-2 the pass head's healthy check into ``stage_ok`` was -41.7 ps with
extracted wires, and after the scoreboard change it kept only 4.2 ps at
placement (942 ps after the launch edge, through the tag decoder, the 64-way
row select and the line test). The routed engine loses 60 ps to 100 ps against
placement on such paths, so they need at least 100 ps at placement. The reply
parser now loads the looked-up tag state, generation and row (``stage_read``,
``stage_tag_generation``, ``stage_row``) into the stage with the beat, together
with a bit that marks the same tag and line as the beat ahead of it, and makes
the generation and line tests in the stage. The stage's issue and drop also wait
for the array lane's rows in the same cycle, and those arrive far later than the
tests, which come from registers. A beat is issued or dropped in the same cycle
as before, so the interface and the bench figures do not change.

Two smaller paths are changed with it. The slot table counted the last word of
a reply in the release that stops a slot from taking its entry, which put the
array lane's step issue on every ``word_missing`` input (-6.8 ps at placement).
A word is issued only to a slot that holds its entry already, so that term is
left out. The reply parser wrote the pass lane's tags (``pass_tags``) under an
enable that included the reply's arrival, so ``south_in_valid`` reached 48
flops, and one placement of this change came out 6.9 ps short on them. The
array head never holds the entry that a reply arrives into, so the tags are now
written without it.

.. list-table::
   :header-rows: 1

   * - Placed, SS, slice-route-5 views
     - After the scoreboard change
     - After this change
   * - Look-up into ``stage_ok`` (from ``pass_head``)
     - 4.2 ps
     - 532.6 ps
   * - Look-up into the stage's registers (from ``pass_head``)
     - (none)
     - 139.8 ps
   * - Look-up into ``check_lines`` (from ``pass_head``)
     - 141.2 ps
     - 139.2 ps
   * - Query's row select into ``check_lines`` (from ``new_reading``)
     - 178.1 ps
     - 67.9 ps
   * - Array lane into ``word_missing``
     - -6.8 ps
     - (no path)
   * - Worst slack into ``word_missing`` (from ``u_command``)
     - 17.9 ps
     - -1.4 ps
   * - Array lane into ``stage_ok``, into ``pass_head``
     - 18.7 ps, 5.1 ps
     - 69.2 ps, 8.7 ps
   * - Worst slack, total negative slack
     - -6.8 ps, -122.9 ps
     - -5.8 ps, -17.0 ps
   * - Synthesized cells at the top
     - 49,683
     - 48,761

The look-up's own row select is not changed and still limits the paths through
it. Its slack moved between 68 ps and 188 ps over three placements of nearly
the same RTL, because placement repairs only failing paths and leaves the
select in small cells. With the query's row select 67.9 ps into ``check_lines``
and ``stage_row``, these paths stay below the 100 ps that routing needs. A
select decoded from the entry that becomes the head, one cycle ahead, would
remove the decoder from them. The worst paths now end at the write sequencer's
``head_page`` (-5.8 ps, from ``store_request``) and at ``word_missing`` from
the command's slot allocation (-1.4 ps), neither of which this change touches.

The other changes after the freeze are listed below with the report that
called for each.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - Change
     - Reason
   * - One slice reset register for each slice (``rs_slice_reset``, four
       instances in the spine, in place of one register shared by all four).
       Each copy is placed by its slice's reset pin. The module is kept as a
       block of its own, because synthesis merges equal registers within one
       module. The release edge of every slice and every reset length are
       unchanged.
     - Flat timing of ``engine-route-2`` with ``slice-route-5``: the shared
       reset reached ``u_slice0`` at 470.7 ps and ``u_slice3`` at 409.9 ps
       against the slice's budget of 380 ps.
   * - The slot's pattern for the array head is looked up in two halves. As
       the head is loaded, the low two slot bits of the entry or the pins
       pick one slot of each group of four, and the four patterns are
       registered with the head (``array_pattern_choices``). The head's high
       two slot bits pick among them. The step command's coefficients then
       start from registers, in place of the slot decode and the 16-way
       look-up behind the word select. A slot that is allocated again between
       the look-up and the issue has a new generation, so the head is dropped
       as before. No cycle is added.
     - Sign-off of ``engine-route-3``: setup -47.1 ps on 171 endpoints from
       the array head's word select through the slot look-up into
       ``cmd_coef0`` and ``cmd_coef1`` of the slices, and flat timing 92.3 ps
       short into ``u_slice3``. A whole look-up as the head is loaded
       left the south header 52.8 ps short at placement (30.2 ps with the
       raw slot bits), while the coefficients kept 254 ps, so the look-up is
       split between the two cycles.

   * - A write takes lines while its own slot holds the encode entry, read
       from the slot table as the write is loaded, in place of the entry's
       valid bit. The ``COEF`` words are locked while the slot holds the
       entry, so the coefficients cannot change under the write.
     - The defect report on the engine's ports, item 1: clearing ``VALID``
       bit 0 during a write stopped it for good, with ``IN_USE`` bit 0 set.
       Test: ``ring``, phases ``encode_entry_cleared_mid_write`` and
       ``encode_entry_cleared_before_data``.
   * - With fewer than three south output credits in hand, a fragment-7 line
       is taken with one credit for its data beat alone, and a flush step
       with both coefficients 0 sends its two parity rows from the stripe
       buffer as credits come. The fragment-9 row waits in the slices' south
       output register for its credit, and no south-bound step issues while
       it waits. With three credits or more nothing changes.
     - Same report, item 2: with one or two credits ahead a write stopped at
       line 28. Test: ``stall``, phase ``credits_ahead``.
   * - The south output credits are counted in 16 bits, and the beat
       decisions read registered flags of one to four credits.
     - Same report, item 3: the 8-bit count took 256 credits as none. Test:
       ``write``, phase ``credits_past_255``.
   * - A write yields the array to a waiting survivor at most once a page.
     - Same report, item 4: a page could yield twice and took 42 cycles
       beside degraded reads. Test: ``accumulate``, phase
       ``one_yield_per_page``.
   * - A cancel waits only for the cancelled tag's own beats in the north
       queue or on their way there (a presence flag of the tag in the north
       tracker), in place of a count of every queued beat.
     - Same report, item 5: a cancel of a read with no queued beat waited for
       a stalled ``north_rd_ready``, and held the command port. Test:
       ``cancel``, phase ``cancel_beside_stalled_read_port``.
   * - The tag store keeps a node map copy with each tag's page, in place of
       four shared copies, so no command waits for a copy.
     - Same report, item 6: four node map writes with commands waiting held
       the command port, and with degraded reads waiting for their entry the
       port never opened. Test: ``order``, phase
       ``node_map_changes_between_commands``.
   * - Each of the tag store's two readers, the write sequencer and the
       request queue, holds the tag that it reads also one-hot in a register
       (``store_select``) that loads with the tag. The tag store reads its
       rows as an OR over the rows of select and row, built from cell
       wrappers: OR-AND cells of three rows on the flops' inverted outputs,
       AND gates of four or five, then a NAND. Eight copies of the write
       sequencer's load register (``rs_register_copy``) each drive the port
       select of eight rows. The read stays in the same cycle, so no port
       timing changes.
     - Sign-off of ``release-5``: SIGNOFF FAIL on slack, size and goals.
       Setup -32.9 ps at SS on 7 endpoints from ``store_request`` through
       the 64-way row select of the six tag bits into ``send_nodes`` and
       ``head_nodes``; 54,522 cells at the top against the size check's
       51,000; a die of 84,715 um2 against the goal of 83,000. Test: the
       sign-off groups slack, size and goals.
   * - The command buffer reads its tag's generation from the tag table as
       the command enters it (``buffer_generation``), in place of a 64-way
       select on the buffered tag. A tag's generation changes only when a
       command with that tag is accepted, and only the buffer's command is
       accepted, so it can change between the two reads only at the edge
       that takes the command in; a command behind one with its own tag is
       refused, and a refused command's generation is not used. The array
       head of the reply parser takes the pins in every cycle in which it is
       free and no entry waits, as the pass head does, and only
       ``array_valid`` sees the reply's arrival. No cycle is added.
     - Global route of ``release-6`` (the change above): setup -30.45 ps at
       SS after repair, -2,506 ps in all, on 364 endpoints. 140 of them ran
       from ``accept_tag`` through the generation select and its increment
       into the order queue's 64 entries, the write sequencer's queue and
       the tag table; 35 from ``south_in_valid`` and the south header into
       the array head's word select (-18.4 ps), through the enables of its
       120 flops. Test: the sign-off group slack.
