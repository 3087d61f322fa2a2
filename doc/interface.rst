Avocet-ECE interface
====================

The Avocet-ECE engine (``rs_engine``) stores 4 KB pages on remote memory nodes as
eight data fragments and two parity fragments, and rebuilds up to two lost
fragments when a page is read back. It sits between the page cache (north edge)
and the node transport (south edge), and is configured over a 16-bit register
ring. This page gives what you see at every port and register, fully enough to
build a model of the engine from it.

Conventions
-----------

Every port is synchronous to ``clk`` unless its table says otherwise. A transfer
on a valid/ready pair takes place in a cycle in which both are high. Outputs are
driven from registers. An offer on an input (``north_cmd_valid``,
``north_wr_valid`` or ``north_query_valid`` with its data) may be withdrawn or
changed until it is taken. A bus of 1024 bits carries byte ``i`` of a beat in bits
``8i+7`` to ``8i``, and slice ``k`` of the engine carries bits ``256k+255`` to
``256k``.

Page layout and coding
----------------------

A page is 32 beats of 128 bytes (``line`` 0 to 31). Data fragment ``k`` (0 to 7)
holds page lines ``4k`` to ``4k+3``, so line ``n`` is beat ``b = n mod 4`` of
fragment ``n / 4``. Fragments 8 and 9 are the parity fragments of rows 0 and 1.

Arithmetic is in GF(2^8) with the polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D),
byte by byte. Beat ``b`` of parity fragment ``8 + r`` is the sum over ``k`` of
``E(r, k)`` times beat ``b`` of fragment ``k``, where ``E`` is the encode entry
of the coefficient table. With ``E(0, k) = 1`` and ``E(1, k) = 2^k`` any two
lost fragments can be rebuilt; the engine itself works with any coefficients
that you load.

A degraded read names a pattern entry. The entry lists exactly eight survivor
fragments and, for each of its two rows, the fragment that the row rebuilds
(``target``, or 15 for none) and ten coefficients ``P(r, f)``. Beat ``b`` of the
target of row ``r`` is the sum over the survivors ``f`` of ``P(r, f)`` times beat
``b`` of fragment ``f``. Every data fragment must be either a survivor or the
target of a row, since the engine sends north only survivors and rebuilt rows
whose target is below 8. The engine does not check this rule.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - Ring clock, 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - Test mode, forces clock gates open; 0 in functional mode
   * - ``scan_in[11:0]``
     - in
     - Scan chain inputs (chains 0 to 7 in the slices, 8 to 10 in the core domain of the spine, 11 in the ring domain)
   * - ``scan_out[11:0]``
     - out
     - Scan chain outputs

``rst_n`` must stay low for at least 8 cycles of ``clk`` and ``ring_rst_n`` for
at least 4 cycles of ``ring_clk``. Both are released through synchronizers, so
either may rise at any time. The engine leaves core reset on the sixth rising
edge of ``clk`` after ``rst_n`` rises, and ring reset on the third rising edge of
``ring_clk`` after ``ring_rst_n`` rises.

A core reset abandons every command, slot, pending query and beat inside the
engine. It clears the valid bits of the coefficient table, the node map, the
dropped-beat count and the credit counters. While it lasts, and until the engine
leaves it, ``north_cmd_ready``, ``north_wr_ready``, ``north_query_ready``,
``north_rd_valid``, ``north_grant_valid``, ``north_done_valid``,
``south_out_valid``, ``south_out_header_valid``, ``south_in_credit`` and
``south_link_ready`` are low, and ``south_in_valid`` and ``south_out_credit`` are
ignored. A ring message in flight is not lost: its register access is made once
the core leaves reset, against the reset register values.

A ring reset alone abandons the message that the ring node holds, clears the
node and keeps ``ring_out_valid`` low; the core domain keeps its registers and
its traffic. An access that had already reached the core domain may still be
made. Ring messages received during the ring reset are dropped.

``ring_clk`` may also stop outside a ring reset. Ring messages then wait, and the
core keeps its registers and its traffic.

``rst_n`` is shared with the engine-facing link logic of the page cache and of
the transport. Because each side releases it through its own synchronizers, the
south link uses ready signals (see the south port) so that no credit is granted
to a side that is still in reset.

Every reply that the transport delivers to the engine must belong to a request
sent after the last core reset. The transport keeps a reset epoch outside
``rst_n``, writes it into header bits 34:32 of each request and discards every
reply whose epoch is older. The engine drives those bits as 0 and ignores them.

North port: commands
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``north_cmd_valid``
     - in
     - Command valid
   * - ``north_cmd_ready``
     - out
     - Command accepted in this cycle if valid
   * - ``north_cmd_data[95:0]``
     - in
     - Command word

.. list-table:: Command word
   :header-rows: 1

   * - Bits
     - Field
   * - 95:92
     - opcode: 1 write, 2 read, 3 degraded read, 4 cancel; any other value is refused
   * - 91:86
     - tag (0 to 63)
   * - 85:84
     - pattern entry, 0 to 3, for a degraded read (coefficient entries 1 to 4)
   * - 83:32
     - reserved, write 0
   * - 31:0
     - page number

Each command carries one of 64 page-cache tags. A tag is busy from the
acceptance of its write, read or degraded read until the engine reports it done
on ``north_done``. A write, read or degraded read that names a busy tag is
refused, as is an unknown opcode: it is accepted and reported done at once with
status 3 (in the cycle that "North port: scoreboard and completion" gives), and
has no other effect.

A write and a degraded read each take one of the 16 page slots. A read takes no
slot, and up to 64 commands can be busy.

The engine holds at most one accepted command that cannot go on yet, and keeps
``north_cmd_ready`` low while it holds one. A write or degraded read cannot go on
without a free slot, a write, read or degraded read without room in the request
queue, and a cancel while an earlier cancel is unfinished. A held cancel goes on
at least one cycle before the earlier cancel is reported done, so its own
completion can come first. So one
command more than the free slots can be accepted, and it waits inside the
engine with the commands behind it waiting at the port. ``north_cmd_ready``
rises again at most two cycles after the resource is freed.

The request queue has 64 entries. Every accepted write, read and degraded read
takes one, and entries are freed in command order: a write's once it has sent
its last parity beat, a read's once it starts sending its requests, and a
cancelled read's when its turn comes. A degraded read whose pattern entry is
not valid when its turn comes frees its entry then, without sending a request,
and waits in its slot. For example, reads cancelled behind a
write whose data has not come keep their entries, and a later write can then
wait at the port with slots free.

Commands take effect in the order accepted. A read or degraded read sends no
request until every write accepted before it has sent its last parity beat, so
a read never overtakes an earlier write of the same page. The transport must
keep requests and fragments to each node in the order sent.

The page cache must keep three rules that the engine does not check. It must
not write a page while a read of that page is busy, because a later write is
not held behind an earlier read's requests. It must not offer a write or
degraded read while every slot is held by its busy commands, because the
command would wait at the port ahead of the cancel that could free a slot. It
must only query lines of reads that it has seen accepted.

A degraded read whose pattern entry is not valid takes its slot and waits; its
requests go out once the entry is valid. Other commands are not held by it.

A cancel names a tag. On a busy read or degraded read it stops that read: no
more of its requests are sent, every later reply for it is dropped, its slot is
freed with a new generation, and the tag is reported done with status 1 once
every beat of the tag already in the north queue or on its way there has left.
This one completion stands for both the read and the cancel. On any other tag a
cancel is reported done at once with status 2, in the same cycle as a refused
command.

A cancel accepted in or after the cycle in which the read's last line leaves, or
a held cancel that goes on after it, finds nothing to cancel. The read is then
reported done with status 0 and the cancel with status 2, in either order,
although the tag was still busy when the cancel was accepted. The page cache
reuses the tag once both completions are reported.

North port: write beats
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``north_wr_valid``
     - in
     - Write beat valid
   * - ``north_wr_ready``
     - out
     - Write beat accepted in this cycle if valid
   * - ``north_wr_data[1023:0]``
     - in
     - Page line

The 32 lines of each written page follow in line order, and pages in the order
of their write commands. ``north_wr_ready`` rises only while a write command is
waiting for data, its slot holds the encode entry and the south output holds
the credits for the beat. Lines 0 to 27 can be taken one a cycle. With three
credits in hand, lines 28 to 31 (fragment 7) are taken at most one in three
cycles, because each of them sends two parity beats south as well. A written
page therefore takes 40 cycles at the south edge. With fewer credits in hand, a
fragment-7 line is taken with one credit and its parity beats follow as credits
come. While a survivor of a degraded read waits for the array with the reply
buffer full, ``north_wr_ready`` stays low for at most one cycle a page, in lines
0 to 9, so the page takes at most one cycle more.

North port: read beats
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``north_rd_valid``
     - out
     - Read beat valid
   * - ``north_rd_ready``
     - in
     - Read beat taken in this cycle if valid
   * - ``north_rd_data[1023:0]``
     - out
     - Page line
   * - ``north_rd_tag[5:0]``
     - out
     - Tag of the read
   * - ``north_rd_line[4:0]``
     - out
     - Line of the page

Read beats of different tags interleave, and the lines of one page come in any
order, each exactly once. Rebuilt lines and lines passed through of a degraded
read leave in no fixed order; only the latency given below is guaranteed.
While ``north_rd_ready`` is low, ``north_rd_valid`` stays high once raised, and
the beat's tag, line and data hold. ``north_rd_ready`` can stay low for any length of time; the
engine then stops taking replies from the south once its north queue is full.

Without contention the rebuilt line of a word leaves at most 8 cycles after the
last survivor beat of that word was on the south pins, with ``north_rd_ready``
high. The worst case is two lost data fragments with survivors in fragment
order, whose last fragment completes four words in consecutive cycles.

North port: scoreboard and completion
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``north_query_valid``
     - in
     - Query valid
   * - ``north_query_ready``
     - out
     - Query accepted in this cycle if valid
   * - ``north_query_tag[5:0]``, ``north_query_line[4:0]``
     - in
     - Line asked for
   * - ``north_grant_valid``
     - out
     - Grant valid, one cycle; the page cache must take it
   * - ``north_grant_tag[5:0]``, ``north_grant_line[4:0]``
     - out
     - Line granted
   * - ``north_done_valid``
     - out
     - Completion valid, one cycle; the page cache must take it
   * - ``north_done_tag[5:0]``
     - out
     - Tag that is no longer busy
   * - ``north_done_status[1:0]``
     - out
     - 0 complete, 1 cancelled, 2 nothing to cancel, 3 refused

A query asks whether a line of a page being read has reached the page cache. It
is granted once that line has left on ``north_rd``, in the same cycle at the
earliest. A query on a tag that is not being read (idle, or writing) is granted
at once. Up to eight queries can wait; ``north_query_ready`` is low while eight
wait. When a read is cancelled its waiting queries are granted. Grants of
waiting queries leave one a cycle, in no fixed order.

When no other grant is waiting, ``north_grant_valid`` is high in the cycle
given below, counted from the cycle in which the query is accepted or its line
leaves.

.. list-table::
   :header-rows: 1

   * - Case
     - From
     - Grant in cycle
   * - Tag not being read
     - Query accepted (cycle 0)
     - 3
   * - Line left before the query is accepted
     - Query accepted (cycle 0)
     - 4
   * - Line leaves in or after the cycle the query is accepted
     - Line leaves on ``north_rd`` (cycle 0)
     - 3

A tag is reported done exactly once for each accepted command: a write after
its last parity beat has left south, a read or degraded read after its last
line has left north, a cancel as described above, and a refused command at
once. Completions that meet leave one a cycle, in no fixed order. When no other
completion meets it, ``north_done_valid`` is high in the cycle given below. The
page cache may reuse a tag in the cycle after it is reported done.

.. list-table::
   :header-rows: 1

   * - Case
     - From
     - Done in cycle
   * - Write
     - Last parity beat leaves south (cycle 0)
     - 2
   * - Read or degraded read
     - Last line leaves north (cycle 0)
     - 2
   * - Refused command, or cancel with nothing to cancel
     - Command accepted (cycle 0)
     - 3
   * - Held cancel with nothing to cancel
     - ``north_cmd_ready`` rises (cycle 0)
     - 2
   * - Cancel of a read with no beat in the north queue or on its way
     - Command accepted (cycle 0)
     - 5

A tag's generation advances when a write, read or degraded read on that tag is
accepted, and a slot's when a write or degraded read takes the slot. A read, a
write and a read on one tag therefore carry generations ``g`` and ``g + 2`` in
their requests.

South port: fragments out
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``south_out_valid``
     - out
     - Data beat valid
   * - ``south_out_data[1023:0]``
     - out
     - Fragment beat
   * - ``south_out_frag[3:0]``, ``south_out_beat[1:0]``
     - out
     - Fragment and beat of the data beat
   * - ``south_out_header_valid``
     - out
     - Header valid
   * - ``south_out_header[63:0]``
     - out
     - Fragment header or read request
   * - ``south_out_credit``
     - in
     - One credit returned in each cycle that it is high

A cycle with ``south_out_valid`` or ``south_out_header_valid`` high is one
transfer and uses one credit. The engine starts with no credit and never sends
without one. The transport may grant from 1 to 65,535 credits ahead of the
transfers it has received, and may change that number at any time. The header field carries the fragment header in beat 0 of every
fragment, and a read request in beats 1 to 3 or alone in a cycle without data.

``south_out_data`` holds the last beat while ``south_out_valid`` is low, with
two exceptions. A fragment-9 beat that waits for its credit shows from the cycle
after its fragment-8 beat. A beat already on its way through the slices may
change it in the cycle in which ``rst_n`` falls and in the next one.

A written page leaves as fragments 0 to 6 in order, four beats each, then beat
``b`` of fragments 7, 8 and 9 in turn for ``b`` = 0 to 3. Pages leave whole, in
the order of their write commands.

A read sends eight requests, one for each fragment that it needs: fragments 0
to 7 for a read, the eight survivors for a degraded read. Requests of one read
leave in fragment order, and reads in command order.

South port: fragments in
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``south_in_valid``
     - in
     - Reply beat valid
   * - ``south_in_data[1023:0]``
     - in
     - Fragment beat
   * - ``south_in_header[63:0]``
     - in
     - Reply header
   * - ``south_in_credit``
     - out
     - One credit granted in each cycle that it is high
   * - ``south_link_ready``
     - out
     - The engine is out of reset and counts south output credits; rises on the edge on which the engine leaves core reset, the sixth rising edge of ``clk`` after ``rst_n`` rises
   * - ``south_peer_ready``
     - in
     - The transport is out of reset and counts south input credits

The engine holds eight reply beats. It grants its eight credits, one a cycle,
once both it and the transport are ready (``south_peer_ready`` high), and
returns one credit for each beat that it has taken from its buffer. The
transport must grant south output credits only while ``south_link_ready`` is
high. A reply beat sent without a credit is lost.

Each reply beat carries its own header. The transport returns the tag, slot,
degraded flag and generation of the request, and adds the fragment and beat.
Beats of different fragments and reads may come in any order and interleave.

A reply beat is taken when its header matches a request still waiting for it,
and dropped otherwise. It is dropped when its kind is not a reply, or:

* for a degraded read, when the slot is not waiting for a degraded read, the
  generation is not the slot's, the fragment is not a survivor of the slot's
  pattern, or the word already holds that fragment;
* for a read, when the tag is not being read, the generation is not the tag's,
  the fragment is above 7, or that line has already been taken.

Every dropped beat adds one to the ``DROPPED`` register. A beat is judged when
it leaves the buffer, so a beat that waits there while its tag or slot changes
generation is dropped. Because generations have four bits, the transport must
deliver or discard every reply before its tag or slot has been reused fifteen
times.

Header format
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - kind: 1 fragment header, 2 read request, 3 reply beat
   * - 61:56
     - node (from the node map)
   * - 55:52
     - fragment, 0 to 9
   * - 51:46
     - tag
   * - 45:42
     - slot (degraded read and write)
   * - 41
     - degraded: 1 for a degraded read, whose replies are checked against the slot
   * - 40:37
     - generation: the slot's for a degraded read, the tag's for a read
   * - 36:35
     - beat (reply beats)
   * - 34:32
     - reset epoch, the transport's own
   * - 31:0
     - page number

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - Ring input, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - Ring output, on ``ring_clk``

A message is two words on consecutive cycles, and starts in a cycle with valid
high that follows one with valid low. The first word is the header, the second
the data.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:14
     - 1 write, 2 read, 3 response
   * - 13:10
     - hop count; a message is for the node that receives it with 0
   * - 9:8
     - response status: 0 done, 1 refused, 2 busy; 0 in a request
   * - 7:0
     - register address

A request whose hop count is not 0 leaves the node with the count less one, and a
response passes unchanged. Either leaves one cycle after it arrived, or three
cycles after while the node is sending its own response. Every valid word after
the second in a row is dropped. A lone word is passed on as a header, so a
request leaves with its hop count less one. A request with hop count 0 is taken by
the node, which makes the register access in the core domain and then sends a
response with the same address, hop count 0, its status, and the register value
(read) or the written data (write, also when refused) in the data word. The
response leaves after an idle output cycle in which nothing is being forwarded,
so under back-to-back traffic it waits until the ring is quiet. A request with
hop count 0 and no data word is dropped without a response. The ring master
keeps one message in flight. A request for the node that arrives while it holds another is
returned in its place as a busy response, which carries the request's own data
word.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00
     - ``ID``
     - R
     - 0xEC01
   * - 0x02
     - ``VALID``
     - RW
     - Bit ``e`` is the valid bit of coefficient entry ``e`` (0 encode, 1 to 4 patterns)
   * - 0x03
     - ``IN_USE``
     - R
     - Bit ``e`` is set while a slot uses entry ``e``
   * - 0x04
     - ``DROPPED``
     - RW
     - Reply beats dropped, saturating at 0xFFFF; a write clears it, and a beat dropped in the cycle of the write counts after the clear
   * - 0x10 * (e + 1) + w
     - ``COEF``
     - RW
     - Entry ``e`` (0 to 4), word ``w``: words 0 to 9 hold ``{C(r, 2j+1), C(r, 2j)}`` for ``r = w / 5`` and ``j = w mod 5``; word 10 holds the survivor mask (bits 9:0); word 11 holds the target of row 0 (bits 3:0) and of row 1 (bits 7:4)
   * - 0x80 + f
     - ``NODE``
     - RW
     - Node of fragment ``f`` (bits 5:0), 0 to 9

A write to an entry's ``COEF`` words is refused while the entry is valid or in
use. To load an entry, clear its valid bit, wait until ``IN_USE`` shows it free,
write all its words and set the valid bit. Reads of unused addresses return 0,
and writes to them or to read-only registers are refused. Undefined bits of a
register read 0, and writes to them are ignored.

A slot holds its entry in use from the moment that entry is valid for it until
the slot is freed. A write waits for the encode entry in the same way. The node
map is copied when a command is accepted, so a later write to it affects only
later commands.
