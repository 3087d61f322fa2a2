Slice on the fixed outline with an SLVT clock tree
===================================================

.. image:: slice-route-6.png
   :width: 320

The slice was rebuilt from the frozen netlist on the outline that the
engine's floorplan is built around: a core of 2,075 sites by 498 rows
(112.05 x 134.46 um) and a die of 112.482 x 136.62 um (15,367 um2, under the
limit of 15,400 um2). The placed slice comes to 51.7%, and the floorplan
check now expects 52%.

The clock tree of ``slice-route-5`` reached the registers 226.8 ps after the
clock port at SS (sign-off's mean, with the port's driving cell). The tree
had six stages below the port of 24 to 37 ps each, five buffers and a gate
copy, so every register sat one ``BUFx8`` below a branch end that drove two
or three gate copies::

    [INFO CTS-0016]     Fanout distribution for the current clock = 2:89, 3:245, 4:7, ...
    [INFO CTS-0100]  Leaf buffers 343
    [INFO CTS-0102]  Path depth 4 - 5

Leaving sink clustering off removed those 183 buffers but no stage, since
the H-tree then took the level itself. Larger buffers (``BUFx16f`` and
``BUFx24`` at every level) were up to 26 ps slower, a distance of 60 um
between buffers cut two levels but gave 1,570 more hold buffers, and hand
trees with one or two levels of long nets were 16 to 57 ps slower, as the
nets' RC grew faster than the stages saved. The depth follows from about
190 um between the clock pin and the far corners. The tree buffers, the
leaf buffers and the gate copies (1,161 cells) are therefore swapped to SLVT
after the tree is built::

    6_cts: ss clock arrival at 6469 registers, mean 225.9 ps, from 198.6 to 255.0 ps   (LVT tree, same outline)
    6_cts: ss clock arrival at 6469 registers, mean 190.6 ps, from 170.5 to 219.1 ps   (SLVT tree)
    6_cts: ff clock arrival at 6469 registers, mean 120.9 ps, from 108.3 to 140.7 ps

The write and reply data inputs (minimum budget 0 ps) took 1,637 of the
3,516 hold buffers of ``slice-route-5``, and the scan links 1,845.
Their gate copies and leaf buffers are now fed from the input of their
branch end, one level early. With the shorter tree this took the hold
buffers from 2,274 to 1,772 at the tree and from 3,516 to 3,023 in all.

The registers behind the ``cmd_*`` ports are found from the ports and get
padded to 10 ps after the mean (``loaded_*`` had been left out). The step
command then passed by 12.7 ps or more, but one ``BUFx2_ASAP7_75t_L`` step of
about 28 ps put the padded registers 19.5 to 27.5 ps after the mean once
routed, and the read select behind them missed::

    eco: before repair      worst slack max -14.02
    eco: 8 nets split for slew
    worst slack max 2.04
    6_final: ss setup WNS -15.1 ps, TNS -62.2 ps; hold WNS 24.6 ps, TNS 0.0 ps

``signoff run signoff/rs_slice.toml -j 6`` gave SIGNOFF OPEN, with 28
checks passed (DRC, LVS, clocks, electrical, drop, gate simulation, mutants,
goals and record among them) and the slack open::

    setup/func/SS fail -0.015146 ns (at least 0), command_entry[0]$_DFF_P_/QN to u_lanes.u_product.data_out[503]$_DFF_P_/D; 13 of 14473 endpoints miss, by 0.06224 ns in all
    port_skew/func/SS/clk pass 0.027474 ns (at most 0.05), command_address[3]$_DFF_P_/CLK at 0.2216, mean 0.1941

The scan flush on the routed slice shifted both chains whole in 220 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-route-5``
     - ``slice-route-6``
   * - Die
     - 111.402 x 135.27 um, 15,069 um2
     - 112.482 x 136.62 um, 15,367 um2
   * - Utilization, routed
     - 57.11%
     - 55.60%
   * - Setup WNS at SS, sign-off
     - -1.4 ps, 6 endpoints
     - -15.1 ps, 13 endpoints
   * - Hold WNS at FF, sign-off
     - +6.4 ps
     - +6.1 ps
   * - Mean clock arrival, sign-off, SS / FF
     - 226.8 / 134.1 ps
     - 194.1 / 124.5 ps
   * - Register arrivals, routed, SS / FF
     - 192.6 to 247.9 / 116.1 to 146.9 ps
     - 171.5 to 221.6 / 110.0 to 146.7 ps
   * - Mean clock arrival, views (pin undriven), SS / FF
     - 198.6 / 124.7 ps
     - 165.5 / 114.6 ps
   * - Clock tree path in the Liberty, SS (min / max)
     - 159.8 / 224.8 ps
     - 139.0 / 198.5 ps
   * - Clock tree path in the Liberty, FF (min / max)
     - 104.1 / 140.2 ps
     - 97.8 / 142.3 ps
   * - Cells and macros, routed
     - 44,790
     - 44,054
   * - Power (typical, bench workload)
     - 31.3 mW
     - 31.5 mW

Cells by stage and kind (taps and fillers apart):

.. list-table::
   :header-rows: 1

   * - Stage and kind
     - ``slice-route-5``
     - ``slice-route-6``
   * - Placed (netlist 35,537, placement's buffers, 1,070 port buffers, repair)
     - 39,829
     - 39,751
   * - Tree: gate copies and leaf buffers
     - 931
     - 934
   * - Tree: buffers
     - 388
     - 205
   * - Tree: register file and command register buffers
     - 11
     - 13
   * - Tree stage: slew and capacitance repair, setup repair
     - 106
     - 114
   * - Tree stage: hold buffers
     - 2,274
     - 1,772
   * - Global route: hold buffers
     - 1,242
     - 1,249
   * - Global route and ECO: slew, setup and hold
     - 9
     - 16
   * - Routed
     - 44,790
     - 44,054

Two further passes from the tree were tried on the same outline and not
kept. Padding with an SLVT ``BUFx2`` up to the mean, with 10 ps of setup
margin at the tree and 5 ps at global route, closed the read select but left
``cmd_pass_north`` into ``loaded_pass_north`` at -9.7 ps, as repair had sized
that flop up to ``SDFHx4_ASAP7_75t_R`` (31 ps of setup). Padding to 3 ps
after the mean with the scan flops kept LVT ended at -13.2 ps on
``command_reset`` into the north queue's gate enables, behind a chain of
three slew buffers. In all three the ECO's repair read its paths met on the
extracted wires and lost 10 to 17 ps once the touched nets were routed
again, so the next fix belongs in the ECO: time it again after its route and
repair until the extracted wires agree.

The ECO's repair figures were not checked against a second extraction, and
the flat timing of the engine with these views was not run here.
