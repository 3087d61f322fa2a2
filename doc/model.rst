Avocet-ECE protocol models
==========================

Two Murphi models check the places where requests meet on one slot, tag or
stripe word. The protocol model (``model/murphi/protocol.m``) holds the
messages between the page cache, the engine, the transport and the memory
nodes. The arrival model (``model/murphi/arrival.m``) holds the spine and slice
pipeline that looks up arrival masks and accumulates survivors, edge by edge.
Both are checked with Rumur, and each counterexample in this page is also a
directed test for the testbench.

Running the models
------------------

Run ``make model`` at the top of the repository, or ``make -C model model``.
It needs the Debian package ``rumur`` and a C compiler. For each run the target
generates the checker in ``build/model/``, compiles it with
``cc -std=c11 -O2 -mcx16 -pthread``, and runs it on 4 threads with a limit of
five minutes. The target fails when a checker reports an error or a deadlock,
or does not finish. The log of a clean run is kept as ``build/model/NAME.log``,
and a failed run leaves ``NAME.log.tmp`` with its counterexample trace.

.. list-table:: Runs on this machine (AMD EPYC, 4 threads)
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
   * - ``protocol`` (2 tags, 2 slots)
     - 11,762,476
     - 85,913,887
     - 152 s
   * - ``protocol_one_slot`` (2 tags, 1 slot)
     - 5,932,964
     - 43,452,412
     - 60 s
   * - ``arrival``
     - 1,376,116
     - 58,651,876
     - 96 s

All three report no error. The whole target takes about five and a half
minutes.

Protocol model
--------------

The page cache offers writes, reads, degraded reads and cancels on two tags and
reuses a tag as soon as it is reported done. It also asks the scoreboard for a
line, takes read beats whenever it likes and stops taking them for as long as
it likes. The engine keeps the tag table, the slot table with its arrival masks
and stripe words, the pattern entry with its valid and in-use bits, the south
input buffer and its credits, one array step on its way to the north queue, the
north queue and one waiting query. Each memory node answers a request from what
it holds when the request arrives, so requests and fragments to one node stay
in order. The transport holds up to two reply beats, and it can delay, reorder,
duplicate or lose any of them. It stamps each request with its reset epoch and
discards replies of an older epoch. A core reset can come at any time, and the
engine, the transport and the page cache leave it in any order. The register
ring can clear and set the valid bit of the pattern entry and write the entry
at any time.

All commands name the same page, which gives the most collisions. Every beat
that goes north carries the version of the page that it came from, and the page
cache checks it against the newest write accepted before the read.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Engine
   * - Tags
     - 2
     - 64
   * - Page slots
     - 2, and 1 in the second run
     - 16
   * - Fragments of a stripe word
     - 2 data, 1 parity
     - 8 data, 2 parity
   * - Beats per fragment
     - 1
     - 4
   * - Generation
     - 2 bits
     - 4 bits
   * - Pattern entries
     - 1, losing fragment 0 or 1
     - 4
   * - Reply beats in the transport
     - 2
     - any
   * - South input buffer
     - 1 beat
     - 8 beats
   * - North queue
     - 2 entries
     - 8 entries
   * - Waiting queries
     - 1, on line 0
     - 8
   * - Core resets
     - 1
     - any

The checker holds these properties:

* Ownership. A slot is held by exactly one command, a write holds its slot
  until its parity leaves, and a pattern entry in use does not change. A reply
  of an ended command that is still in the transport or the buffer never
  carries the current generation of its slot or tag, and the engine never takes
  one.
* Data. A stripe word is complete only when it holds exactly the survivor set,
  and its arrival mask always matches its contents. Every line that goes north
  belongs to the read that its tag is doing now and carries the version written
  by the last write accepted before that read.
* Order. Each line of a read leaves north at most once, all of them before the
  read is reported done, and a completion comes only for a busy tag. A query is
  granted only after its line has left, and one cancel runs at a time. Credits
  of the south input buffer are conserved.
* Deadlock. At any point the page cache can stop offering work. From then on no
  reset, ring load or duplicate follows, but replies can still be lost and
  reads cancelled. The checker then reports every state in which nothing can
  move although a command is still open. The only self-loop is the rule of the
  quiescent state, so a stuck state is a deadlock.

Two counts are kept relative to keep the state space small, and you will see
them in traces. A generation is counted from the current generation of its slot
or tag, which stays 0, so freeing a slot ages every reply that names it. A
version is counted back from the newest write of the page, which is version 0.
Both are exact reductions because only differences matter.

The protocol model leaves out the refused commands (an unknown opcode or a busy
tag, answered at once without effect), the ``DROPPED`` register, the node map,
the encode entry, the count of south output credits (requests and fragment
beats leave whenever both sides of the link are out of reset), the ring reset
and the ring crossing, and all timing. Requests of different reads can leave in
any order, which covers more than the engine does. With two tags and two slots
no command waits for a slot, which is why the second run uses one slot.

Arrival pipeline model
----------------------

This model follows one slice and the spine cycle by cycle, with one rule for
each clock edge. In each cycle the transport may put a reply beat on the south
pins, the page cache may offer a write beat and raise ``north_rd_ready``, and a
new write or degraded read may take a free slot. Reply beats can name any slot,
fragment and generation, healthy ones included, so repeats, old generations and
beats for idle slots all reach the spine.

.. list-table:: Pipeline as modelled
   :header-rows: 1

   * - Edge
     - Spine
     - Slice
   * - 1
     - Reply header captured in the south input buffer, or write beat in the
       write input register
     -
   * - 2
     - Slot, generation and arrival mask looked up in cycle 1, mask written,
       slot freed when the step completes its word
     - Command register loaded
   * - 3
     -
     - Product registered, stripe word read (a word written on the same edge
       reads as unknown), pass beat into the north queue
   * - 4
     -
     - Result written back and into the forward register, rebuilt row into the
       north queue

Write beats have the array in the cycle after they are captured. Otherwise the
head of the south input buffer is issued when the north queue has room for the
entries that it loads, counting entries in flight, and a head that does not
match is dropped at once. The only bypass is the forward register, which
replaces the read data when the same word was written one cycle earlier. A
first contribution ignores both. Stripe words hold the set of contributions
XORed into them, each contribution being one fragment of one generation.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
   * - Slots and stripe words
     - 2 (one beat per fragment)
   * - Fragments of a word
     - 2 data, 1 parity
   * - Generation
     - 1 bit
   * - South input buffer
     - 2 beats
   * - North queue
     - 3 entries

The checker holds that every write-back stores exactly the XOR of the
contributions accepted for its word, that a completed word holds exactly the
survivors (or, for a write, the page data), that each line of a word goes north
once, that the north queue never overflows, and that the spine's count of free
north entries always equals the entries neither queued nor in flight.

The model leaves out the coefficients (a contribution is a symbol), the south
output and its rule of one beat in three for the last fragment, the request
side, cancels, pattern loads and the degraded-read latency. One slice stands
for all four because they take the same command on the same edge. A finished
word is set to unknown, so a read of it is caught.

Decisions
---------

The specification does not fix the following. The models use these rules, and
the RTL and the testbench should too.

.. list-table::
   :header-rows: 1

   * - Subject
     - Rule used in the models
   * - Tag generation
     - Advances when the tag's read or degraded read is reported done. The
       engine advances it when a write, read or degraded read on the tag is
       accepted. Either rule gives each use of the tag a new value.
   * - Slot generation
     - Advances when the slot is freed. The engine advances it when a write or
       degraded read takes the slot. Either rule gives each use of the slot a
       new value.
   * - Slot of a degraded read
     - Freed when its last word completes, before the last line leaves north,
       or when the read is cancelled.
   * - Completion of a cancel
     - One completion with status 1 ends both the read and its cancel. It is
       given once every beat of the tag issued north has left, including beats
       still in the slice pipeline.
   * - Stale beats in the buffer
     - When a slot or tag changes generation, its beats still in the south
       input buffer are dropped.
   * - Reply lifetime
     - The transport drops a reply before its slot or tag has been freed 16
       times (the generation period).
   * - Write after read
     - A write sends fragment ``f`` of a page only after every read of that page
       accepted before it has sent its request for ``f``. A degraded read
       waiting for its pattern entry holds back a later write of the same page.
   * - Slots at the command port
     - The page cache offers a write or degraded read only while fewer than 16
       of its commands hold slots.
   * - Queries
     - The page cache asks only about a read that it has seen accepted.
   * - Dropped beats
     - A beat that does not match at look-up is dropped in that cycle, even
       when a write beat has the array.
   * - Write-back data
     - A first contribution takes 0, otherwise the forward register when the
       same word was written one cycle earlier, otherwise the read data.

Counterexamples and directed tests
----------------------------------

Each row is a change to one model that the checker rejects. The changes are
not part of the repository. The trace length counts rules fired after the
start state. The last column names the testbench run (``+test=NAME``) that
holds the directed test. Each test prints its name as it starts, and each was
seen to fail once on RTL changed to remove the rule that it tests (a local
change, not kept), except where the row says otherwise.

.. list-table:: Protocol model
   :header-rows: 1
   :widths: 18 26 40 16

   * - Change
     - Checker report
     - Directed test
     - Run
   * - No tag generation check
     - Reply of an ended command taken (11 rules): read, cancel, same tag read
       again, first read's reply arrives
     - ``late_reply_after_tag_reuse``: cancel a read with four of its replies
       held back, read the tag again on another page, then release the old
       replies. They must be dropped and counted.
     - ``cancel``
   * - No slot generation check
     - Reply of an ended command taken (11 rules): degraded read cancelled and
       retried in the same slot, old survivor arrives
     - ``degraded_retry_after_node_loss``: withhold one survivor, cancel, load
       a new pattern, retry until the retry holds the cancelled read's slot,
       then deliver old survivors (one of a fragment that both patterns use,
       with other data). They must be dropped and the rebuilt lines right.
     - ``cancel``
   * - Transport ignores the epoch
     - Generation invariant fails (12 rules): read, core reset, same tag read
       again, pre-reset reply delivered
     - ``reply_across_core_reset``: reset with the read's 32 replies at the
       nodes and read the tag again on another page. The bench transport must
       discard all 32 and no old line may leave. This is a rule of the
       transport, so no RTL change applies; the count of discarded replies is
       printed and checked.
     - ``reset``
   * - No reply lifetime
     - Generation invariant fails (13 rules): one reply held back while the
       tag is read and cancelled four times
     - ``generation_wrap``: hold a reply while the tag is read and cancelled 15
       times, then release it during the 16th read. It must be dropped.
     - ``cancel``
   * - Read overtakes a write
     - Wrong version (10 rules): write then read of the page, read requests
       sent before the write's beats
     - ``read_after_write_same_page``: read accepted right after a write of the
       same page returns the new page.
     - ``order``
   * - Write overtakes a request
     - Wrong version (11 rules): read then write, write fragment 0 leaves
       before the read's request for fragment 0
     - ``write_after_read_same_page``: the interface forbids a write of a page
       while a read of it is busy, so the test offers the write in the cycle
       after the read is reported done. The read returns the old page in full
       and a later read the new one. No RTL change applies, because the rule
       belongs to the page cache.
     - ``order``
   * - Waiting degraded read holds nothing back
     - Wrong version (14 rules): degraded read on an invalid entry, write of
       the page, entry set valid
     - ``degraded_read_waiting_entry_then_write``: a write of another page
       passes the waiting degraded read, which returns the old page once its
       entry is valid. The write of its own page is offered in the cycle after
       it is reported done, as the interface requires. No RTL change applies.
     - ``order``
   * - Cancel counts only the north queue
     - Read beat for a tag that is not being read (14 rules): reply taken,
       cancel done while the beat is in the pipeline
     - ``cancel_with_beat_in_pipeline``: a cancel taken 0 to 7 cycles after a
       reply beat of a healthy read and after the last survivor of a word of a
       degraded read, the tag reused in the cycle after its completion. Each
       beat either leaves north before the completion or is dropped.
     - ``cancel``
   * - Ring writes an entry in use
     - Pattern entry in use changed (6 rules)
     - ``pattern_load_in_use``: ``COEF`` writes to an entry in use are refused
       and ``IN_USE`` shows it.
     - ``ring``
   * - Credit granted before the peer is ready
     - Credits not conserved (1 rule): engine leaves reset first and grants
     - ``staggered_reset_release``: hold ``south_peer_ready`` low for 300
       cycles after the engine leaves reset. No credit until it rises, then
       all 8. Every run checks the same at power-on.
     - ``reset``
   * - No arrival mask check
     - Mask does not match the word (14 rules): duplicate survivor taken twice
     - ``duplicate_survivor``: the reply script from the reference model sends
       survivors twice. The second copy is dropped and counted and the rebuilt
       line is right.
     - ``drop``
   * - No north room check
     - North steps exceed the queue (15 rules)
     - ``north_stall_during_rebuild``: ``north_rd_ready`` low for hundreds of
       cycles while degraded and healthy reads arrive. No beat is lost.
     - ``stall``
   * - Page cache ignores the slot count (one slot)
     - Deadlock (11 rules): degraded read holds the slot, a write waits at the
       port, both survivors lost, the cancel cannot be offered
     - ``all_slots_held_by_stalled_reads``: hold all 16 slots with degraded
       reads whose survivors never come. The cancels must be taken and free
       them, after which a write and a degraded read go through.
     - ``cancel``

.. list-table:: Arrival model
   :header-rows: 1
   :widths: 18 26 40 16

   * - Change
     - Checker report
     - Directed test
     - Run
   * - No forward register
     - Stripe word differs from its contributions (6 cycles): two accumulates
       to one word on consecutive cycles
     - ``same_word_one_cycle_apart`` and ``same_word_two_cycles_apart``:
       survivors of one word on consecutive cycles and with one cycle between
       (survivor orders 1 and 2). A count in the slice, kept out of the
       repository, saw 137 accumulates one cycle apart and 471 two cycles apart
       in this run. The two-cycle case was seen by that count only, not by an
       RTL change.
     - ``accumulate``
   * - Room check without entries in flight
     - North queue overflow (8 cycles)
     - ``north_full_with_rows_in_flight``: ``north_rd_ready`` low while pass
       beats and rows are in the pipeline. A count in the spine, kept out of
       the repository, saw the north credits at zero with rows in flight in 47
       cycles of this run.
     - ``stall``
   * - No room check
     - North queue overflow (7 cycles)
     - as above
     - ``stall``
   * - Mask written one cycle late
     - Word complete without exactly the survivor set (6 cycles): a survivor
       repeated on the next cycle is taken twice
     - ``repeated_survivor_next_cycle``: the reply script sends a survivor
       twice on consecutive cycles. The run counts such repeats on the south
       pins and fails without one. The late mask write itself was not tried
       as an RTL change.
     - ``drop``
   * - Forward register ahead of a first contribution
     - No error in 1,376,116 states
     - None. A new command reaches a freed word two cycles after its last step
       at the earliest, so the order of these two cases cannot show.
     -

Faults in the specification
---------------------------

These were found by the protocol model in the Avocet-ECE interface. The
implementation plan showed none.

#. North port: commands. A write or degraded read that finds no free slot
   waits at the port and holds every command behind it. When all slots are
   held by degraded reads whose survivors never come (a second node loss),
   the cancel that would free a slot cannot be offered, and the engine
   deadlocks. The page cache must offer such a command only while fewer than
   16 of its commands hold slots, or cancels need a path of their own.
#. North port: commands, and South port: fragments out. Only a read after a
   write is ordered. Requests ride in beats 1 to 3 of later fragments, so a
   write accepted after a read of the same page can store fragment ``f``
   before the read's request for ``f`` leaves, and the read returns a mix of
   both versions.
#. North port: commands. A degraded read waiting for its pattern entry holds
   no other command, which lets a later write of the same page finish first.
   This conflicts with the rule that commands take effect in the order
   accepted.
#. North port: commands. A cancel completes once every beat of the tag already
   in the north queue has left. A beat issued to the slices reaches the queue
   up to four cycles later, after the tag may have been reused, and leaves
   north under the new command.
#. Header format and South port: fragments in. The 4-bit generation repeats
   after 16 uses of a slot or tag, and a read and a cancel can reuse a tag
   within a few cycles. Nothing bounds how long the transport may hold a reply,
   and nothing says what happens to beats of an ended command that wait in the
   south input buffer behind a stalled head.
#. North port: scoreboard and completion. A tag is reported done once for each
   accepted command, but a cancelled read gives one completion for two
   commands. The specification also does not say when a tag's generation
   advances.
