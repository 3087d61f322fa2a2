Cell counts and the slot count
==============================

The slot count (12 to 16) was to be set from the first synthesis and placement
counts, so that the engine comes nearest to about 113,000 cells as placed.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Placed, port buffers included
     - Run
   * - Slice
     - 34,944
     - 35,792
     - ``slice-place``
   * - Top (spine, 16 slots, slices as blocks)
     - 49,666
     - 55,818 (4,353 port buffers)
     - ``engine-place-5``
   * - Engine, four slices and the top
     -
     - 199,000
     -

Both levels are well over their estimates (24,000 and 17,000), and no slot
count in the accepted range brings the engine near 113,000. A Yosys synthesis
of the spine alone (ASAP7 RVT at SS, register file and ring node included)
gave these figures::

    SLOTS  cells   flops
    16     35,074  9,757
    12     33,381  9,409

Twelve slots would save about 1,700 cells, under 1% of the engine, and cut
the degraded-read bandwidth at a 1.5 us round trip from 44 to 33 GB/s. The
slots therefore stay at 16, and the size stands as an open item. The larger
spine comes from the 64-tag tables (line masks, generations, page numbers) and
the 64-entry order queue that the specification added to the plan; the larger
slice from the multiply array, the two buffer reads and the queues.
