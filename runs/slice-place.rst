Slice placement at full size
============================

``make slice-check slice-picture`` rebuilt the slice from the current RTL:
flat synthesis, the floorplan with the scan swap, the power grid, timing-driven
global placement with chain stitching, port buffers, ``repair_design``,
``repair_timing`` and detailed placement, then the floorplan and scan check in
both modes. Timing is at SS with the functional SDC: 5% derates on cells and
nets, 10% on the register files, 30 ps of setup uncertainty, ideal clocks, the
scan flops and the 22 clock gates in place.

.. image:: slice-place.png

The picture shows scan flops in blue, other cells in grey, clock gates in
orange, the register files in dark blue, M5 straps in blue and M6 straps in
red. The macro band and the two register bands formed without fences:

.. list-table:: Flop rows (die 128.5 um high, macros from 36.7 to 92.7 um)
   :header-rows: 1

   * - Group
     - Flops
     - Mean y (um)
     - Range (um)
   * - Command, write input and write stage registers
     - 547
     - 124
     - 118 to 127
   * - North queue
     - 2,057
     - 97
     - 68 to 122
   * - Product and forward registers
     - 1,024
     - 51
     - 23 to 81
   * - South input buffer and south output
     - 2,307
     - 13
     - 2 to 25

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells, area (Yosys, macros included)
     - 34,944, 6,655 um2
   * - Core, die
     - 105.354 x 126.360 um, 105.786 x 128.520 um
   * - Placed cells (macros included, taps apart)
     - 35,792, with 2,760 taps
   * - Flops, all SDFH on two chains
     - 6,204 (3,102 a chain)
   * - Cell Vt mix
     - LVT and RVT, no SLVT
   * - Utilization (cells, taps and macros over the core)
     - 55.4%
   * - WNS, TNS at SS
     - +23.9 ps, 0
   * - Worst hold (ideal clocks)
     - +26.9 ps
   * - Slew, capacitance and fanout violators
     - 0

The tool's own lines::

    [INFO RSZ-0027] Inserted 551 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 514 BUFx2_ASAP7_75t_L output buffers.
    place: 35792 cells and macros, 2760 taps
    Design area 7381 um^2 55% utilization.
    worst slack max 23.85
    worst slack min 26.88
    tns max 0.00

Worst paths
-----------

The worst setup path is an input with a short budget, ``south_in_valid``
(725 ps, shared by the four slices), into the south input buffer's write
pointer through five gates::

    725.00  725.00 v input external delay
    760.42 v input5008/Y (BUFx2_ASAP7_75t_L)
    ...
    916.51 ^ u_south_buffer.write_pointer[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
     23.85   slack (MET)

The step command comes next (``cmd_pass_north`` into ``command_pass_north``,
+38.8 ps), since its 850 ps budget leaves only the port buffer and the
register. The worst register-to-register path ends at the product register
(+71.5 ps). ``north_rd_ready`` now reaches only the north queue's head
register (+46.4 ps). The worst register file read path has +257 ps.

Check
-----

::

    check: ok   utilization 55.4%
    check: ok   8 macros placed, fixed, R0, in order, with clear halos
    check: ok   1070 pins on M5, on their edges, in lane order
    check: ok   routing and supplies on M6 and below
    check: ok   every supply pin connected, VDD and VSS grids whole
    check: ok   placement legal
    check: ok   2 chains hold all 6204 flops
    check: ok   rs_slice.func.sdc matches every name
    check: ok   rs_slice.func.sdc constrains every endpoint and input
    check: PASS

The check was seen to fail on two damaged copies of an earlier placed
database, each written by a short OpenROAD script. With ``north_rd_ready``'s
pin moved to the south edge it gave ``check: FAIL north_rd_ready is not on the
north edge`` and exit 1. With ``u_macro1`` moved onto ``u_macro0`` and mirrored
it reported the overlap, the orientation, the column order, the lost fixed
status and the cells now inside the halo. A missing database stops it with an
error and exit 1.

The first placed run, before placement repair was sized into the floorplan,
read 57.2% utilization and failed the check, and it also showed that the
buffers added by ``repair_design`` were on no supply net. The floorplan now
allows 3% of the cell area for placement repair, and each placement step
ends with ``global_connect``.

Not checked here
----------------

* In shift mode OpenSTA stops the clock at every clock gate whose SE is held
  at 1, so the check judges names only in that mode. Sign-off times those
  registers.
* Hold is read with ideal clocks, and the clock tree, routing and extraction
  are still to come, so these figures will move.
* ``signoff run --early`` was not run: the slice's sign-off configuration is
  not in the tree yet.
* The register file figures rest on its typical-only Liberty and are
  estimates.
