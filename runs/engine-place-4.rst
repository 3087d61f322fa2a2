Engine placement: a buffer of its own at every port
===================================================

Run ``engine-place-2`` found ports whose only load was a buffer from
synthesis, fenced into the spine's rows with the rest of the spine. Two fixes
were placed on one netlist (49,666 spine cells) and one set of slice views,
with the spine at 55% of its rows.

``engine-place-4`` left the buffers on port nets out of the spine's fence::

    place: 12 synthesized buffers on port nets left unfenced
    worst slack max -24.29
    tns max -165.07
    place: 55757 cells at the top (4341 port buffers), 2260 tap and end cells

Out of the fence, the buffer of ``south_in_header[42]`` still stood at
y = 79 um, in the middle of the spine, because it drives the header bit's
whole fanout there. Only ``north_cmd_valid``'s buffer moved to the north
strip.

``engine-place-5`` gives each of these ports a BUFx2 of its own with
``insert_buffer``, right after ``buffer_ports``, and fences the synthesized
buffer with the spine as before::

    place: 12 more port buffers where synthesis left a buffer
    worst slack max -31.03
    tns max -282.25
    place: 55818 cells at the top (4353 port buffers), 2260 tap and end cells

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Top cells
   * - ``engine-place-4``, buffers unfenced
     - -24.3
     - -165
     - 38
     - 55,757
   * - ``engine-place-5``, a port buffer each
     - -31.0
     - -282
     - 43
     - 55,818

The second fix is 7 ps worse here, and the flow keeps it all the same. Every
port then drives a buffer of the flow's own, which the placer may move
between the pin and the logic, while the spine's own buffer trees stay in the
spine's rows as synthesized. In both runs every failing path ends in the
reply parser (run ``engine-place-5`` has them).
