Engine port mends: six defects at the ports in one RTL change
==============================================================

A defect report on the engine's ports named six behaviours that break a rule
of the interface specification with legal input. Four of them hang or
deadlock the engine. Each was mended in the spine at its cause, and each has a
directed phase in one of the testbench's twelve runs that fails on the RTL
before the change and passes after it. The slice is not changed. The plan's
"RTL freeze" lists the changes with their phases.

Directed phases on the RTL before the change
--------------------------------------------

The phases were written from the report and the interface specification,
apart from the RTL. ``signoff run signoff/rs_engine.toml --only design,bench
-j 3`` at commit ``a401c05`` with the new testbench failed the six runs that
hold them, each at its new phase, and passed the other six. Each second form
was run on a copy of the bench with its first form taken out, and failed too.

.. list-table::
   :header-rows: 1

   * - Defect
     - Run, phase
     - Failure before the change
   * - Encode entry cleared during a write
     - ``ring``, ``encode_entry_cleared_mid_write``
     - 1 writes stopped at line 29 with 31 of 40 beats out and IN_USE 0001,
       3072 cycles after VALID bit 0 cleared
   * - One or two credits ahead
     - ``stall``, ``credits_ahead``
     - write of tag 3 stopped at line 29 with 31 of its 40 beats out after
       2000 cycles, the engine holding 1 south output credits
   * - 256 credits ahead
     - ``write``, ``credits_past_255``
     - write of tag 13 stopped at line 0 with 0 of its 40 beats out after 400
       cycles, the engine holding 256 south output credits
   * - Two yields a page
     - ``accumulate``, ``one_yield_per_page``
     - page 3 lost 2 write cycles in lines 1 to 10 and its fragment 0 beat 0
       left 42 cycles before the next page's, with the reply buffer full
   * - Cancel behind a stalled read port
     - ``cancel``, ``cancel_beside_stalled_read_port``
     - cancel of tag 20 not done 11 cycles after its acceptance
   * - Node map changes with commands waiting
     - ``order``, ``node_map_changes_between_commands``
     - north_cmd_ready low 7 cycles after the command on tag 5 was taken
       following 5 node map changes

Changes
-------

The write sequencer takes a write's lines while the write's own slot holds
the encode entry, which the slot table reports, in place of the entry's valid
bit. With fewer than three credits in hand it takes a fragment-7 line with one
credit for its data beat alone, and later sends the two parity rows by a
flush step that reads the stripe word with both coefficients 0. The credit
count has 16 bits, and a page yields the array at most once.

The first form of the flush kept the fragment-9 row waiting in the slices'
output register only on a link that had never let the engine hold two
credits, so that ``south_out_data`` would still hold while
``south_out_valid`` is low. The ``stall`` run, whose one-credit phase follows
traffic on a 32-credit link, then failed::

    credits ahead 1, a write must complete at the rate the credits allow (South port: fragments out): write of tag 25 stopped at line 29 with 29 of its 40 beats out

A transport whose credits ahead fall from two to one would hang the same way.
The row now waits whenever one credit is in hand, and the interface states
that a waiting fragment-9 beat shows on ``south_out_data`` from the cycle
after its fragment-8 beat. The testbench's hold check allows exactly that.

A cancel now waits for a flag that the north tracker keeps while a beat of the
cancelled tag is in its mirror of the north queues or in either stage on the
way there, in place of a count of every queued beat. A cancel of a read with
nothing queued is done in cycle 5. The tag store keeps a node map copy in each
tag's row beside the page, in place of four shared copies, and the command
port no longer holds a command for a copy. A scratch bench held 63 reads
behind a write without data, with a ``NODE`` write after each, so 63 maps were
live at once. No smaller store covers that.

Results on the changed RTL
--------------------------

At commit ``a5c5eb0``, with ``signoff run ... --only`` and four jobs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``design``, ``bench``
     - PASS, all twelve runs, 27.7 s of simulation; ``page_cycles`` 40.22,
       ``degraded_latency_cycles`` 8, ``degraded_read_bytes_per_ns`` 40.6
   * - ``coverage``
     - PASS, 3 of 3 items
   * - ``mutants``
     - PASS, 28 of 30 and 20 of 20 (519 s). The two survivors lie in the
       slice: bit 2 of a subtraction in the north queue's row 1 slot count,
       and the test-mode pin of the write stage's clock gate stuck at 1. No
       legal input shows either at the engine's pins, for the reasons in the
       mutants page's "Surviving engine mutants"; the tool's own proofs of
       both ran out of time
   * - ``make xcheck``
     - PASS, no unknown control output after reset, 3 runs

The workload's page figure is now judged in hundredths of a cycle, rounded up.
Seed 21 gives 40.22 cycles a page at the worst edge after the change (40.27
before it, when a page could yield twice), which misses the 40 that the
requirements ask for. The miss stands in ``signoff/pending``.

Timing at placement
-------------------

The engine was placed three times against the placed slice's views (CI's
``ci-engine-check``, four threads), to judge the change before the layout
run.

.. list-table::
   :header-rows: 1

   * - Placement
     - Worst setup before repair
     - After repair
     - Worst endpoint after repair
   * - 16-bit count, a wide add ahead of the compares
     - -579.0 ps
     - -131.9 ps
     - ``credits_at_least[1]``
   * - Count and flags selected from compares of the registered count
     - -401.3 ps
     - -13.6 ps
     - ``credits_at_least[2]``, from ``north_wr_valid``
   * - Same, with ``north_wr_valid`` picking last between the counts for a
       beat and for none
     - -204.5 ps
     - -0.3 ps
     - ``array_head`` in the reply parser, the engine's known worst path

In the second placement the path ran from ``north_wr_valid`` (400 ps input
delay) through the take decision and the change into the flag selection, 26
cells in all. The third keeps every credit endpoint off the worst list.

Size
----

``make unit-cells`` on the changed RTL: the spine's kept units come to 68,722
cells and 13,437 flops (56,751 and 9,998 before). The tag store grows from
8,697 to 19,933 cells and from 2,547 to 5,948 flops with the 64 node map
copies. The flat synthesis of the top has 59,051 cells. The floorplan sizes
the spine from its synthesized area, so the spine is 107.568 um wide (85.968
before) and the die 566.352 x 149.580 um (544.752 x 149.580 before), in the
layout run ``release-5``.

What failed or went unchecked
-----------------------------

- The page rate misses the requirement, 40.22 against 40 cycles a page.
- Two mutants survive, both in the unchanged slice. Their notes give the
  reason from the RTL; no proof of either was completed.
- The engine grows by about 12,000 cells against a plan that it already
  exceeds about twofold.
- Gate-level simulation, equivalence and timing of the routed engine are in
  the layout run's record, not here.
