Engine placement with the pass lane
===================================

This run placed the engine after the pass lane, the reset gating and the
node-map sampling were added to the spine (commit 8f7f345, before the queue
entry writes were decoded), on the slice views of run ``slice-pass-lane``.
The floorplan and scan targets hold::

    engine_targets: PASS chains (12 of 12 chains whole, 9753 of 9753 scan flops on them)
    engine_targets: 14 passed, 0 failed

Timing got worse than in ``engine-place-5``::

    worst slack max -253.60
    tns max -163364.58
    worst slack max -106.36
    worst slack min 31.55
    place: 57501 cells at the top (4353 port buffers), 2307 tap and end cells

.. list-table::
   :header-rows: 1

   * - Figure
     - ``engine-place-5``
     - ``engine-place-6``
   * - WNS at SS, ideal clocks (ps)
     - -31.0
     - -106.4
   * - Failing endpoints after repair
     - 43
     - 20 in the report's worst list
   * - Cells at the top
     - 55,818
     - 57,501

The worst endpoints fall in three groups, each a path in the new RTL:

* ``north_cmd_data[86]`` (tag bit) into ``u_command.north_cmd_ready`` and
  ``buffer_refused``: the busy-tag look-up (a 64:1 select of the tag state)
  feeds the registered ready through about 12 gates after the 400 ps budget
  and a fanout of 46 on the tag bit.
* ``u_write_sequencer.next_valid`` into ``head_page`` and
  ``u_request_queue.send_page``: the write beat held back for a waiting
  survivor made the sequencer's advance depend on the reply parser's state.
* ``u_reply_parser.array_head`` to the slices' step command: the cycle-1
  look-up now also carries the 4-to-16 slot decode.

Each needs an RTL change (pre-decoding the busy-tag test one cycle ahead of the
ready, registering the hold-back condition, and moving the slot decode to the
header capture), which was not made in this run. The layout picture was not
redrawn; it is as in ``engine-place-5``. Clock tree, routing and the FF corner
were not run.
