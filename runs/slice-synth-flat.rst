Slice synthesis: flat against kept hierarchy
============================================

The slice was synthesized twice from the same RTL with the settings of
``flow/rs_slice/config.mk`` (CORNER WC, LVT and RVT, no adder map,
``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1``, DFFHQx4 barred), once with every
module kept (``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``) and once
flat. Both went through the same floorplan, grid, global placement, port
buffering, ``repair_design``, ``repair_timing`` and detailed placement, with the
functional SDC and its first Liberty budgets.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells (Yosys)
     - Area (um2, macros included)
     - Placed cells
     - Placed WNS (ps)
     - Placed TNS (ns)
     - Register-to-register misses
   * - Hierarchy kept
     - 47,562
     - 7,939
     - 48,775
     - -91.4
     - -138.3
     - 77
   * - Flat
     - 33,035
     - 6,479
     - 34,746
     - -136.0
     - -226.4
     - 0

Kept hierarchy cost 14,500 cells. Each of the 64 ``rs_gf_mul`` instances
rebuilt the coefficient powers that flat synthesis shares across the lanes
(252 cells each), and each ``rs_gated_register`` inverted its 256 or 512 flop
outputs at the module edge (5,322 ``INVx3``)::

      252   28.693 cells          (rs_gf_mul, kept)
     5322  387.974   INVx3_ASAP7_75t_L

In both runs the worst path started at ``north_rd_ready`` and ended at a north
queue entry (see the north queue run). Apart from that path the flat netlist
met timing at placement, while the kept hierarchy left 77 register paths
failing, the worst from ``command_source`` through the south buffer's read
select and a multiplier into ``u_lanes/u_product`` (-29 ps).

The slice is synthesized flat. Registers keep their RTL names, which is all
that the floorplan and scan scripts need.

Not checked: flat synthesis on a later RTL against kept hierarchy again.
