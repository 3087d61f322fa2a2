Slice placement: the north queue's read ready
=============================================

With the derived budgets, ``north_rd_ready`` arrives 575 ps after the clock
(the page cache's 400 ps, the engine's port buffer, and a driver and 200 um of
wire to the far slice). In the first placed run every failing endpoint was a
north queue entry behind it::

    575.00  575.00 ^ input external delay
      5.42  580.42 ^ north_rd_ready (in)
     21.29  601.71 ^ input5320/Y (BUFx12f_ASAP7_75t_L)
     11.28  612.99 v _30323_/Y (INVx5_ASAP7_75t_L)
     30.98  643.97 ^ _30324_/Y (AOI21x1_ASAP7_75t_L)
     44.13  688.11 v _30325_/Y (XOR2x2_ASAP7_75t_L)
     ...                                  (nine gates of count arithmetic and compares)
     31.36  958.45 v rebuffer6458/Y (BUFx12f_ASAP7_75t_L)
     51.67 1010.12 v place2419/Y (BUFx6f_ASAP7_75t_L)
     43.24 1053.35 v place2416/Y (BUFx2_ASAP7_75t_L)
     16.32 1069.67 ^ _43016_/Y (OAI21x1_ASAP7_75t_L)
            1069.72 ^ u_north_queue.g_entry[6].u_entry.data_out[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           -135.95   slack (VIOLATED)

The path runs from the pin through ``pop``, ``base = count - pop``, the two
position adders and the per-entry compares into the ``take_*`` selects, and
then fans out to the 256 bits of every entry that can shift: 12 logic levels
and 3 buffer levels, 495 ps inside the slice against the 359 ps that the
budget leaves. ``repair_timing`` took it from -230 ps to -131 ps and could go no
further, and 2,059 endpoints failed (TNS -235 ns).

The cause is in the RTL, so the queue was restructured there: positions 1 to 7
became a ring of slots that arrivals fill from a tail pointer whether or not
there is a pop, and the pop now steers only the head register, as the last
select in front of it. The read ready's path is now a buffer tree and one mux.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Worst from ``north_rd_ready`` (ps)
   * - Shifting queue
     - -140.6
     - -245.5
     - 2,059
     - -140.6
   * - Ring queue, pop on the head only
     - +19.8
     - 0
     - 0
     - +43.8 (on the later RTL of the placement run)

Both runs used the same flow, budgets and floorplan. The ring queue holds one
head register and seven slots in place of eight shifting entries, so the cell
count hardly changed (34,854 against 34,859 placed).
