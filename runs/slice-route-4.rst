Slice with the south input register and the revised budgets
============================================================

The slice was rebuilt with three changes: reply beats enter a south input
register and reach the buffer one edge later from a one-hot write pointer,
the port budgets are the single revision from the first flat run
(``doc/budgets.rst``), and the floorplan is sized for 56% after routing
(growth 1.10 in place of 1.02). The core grew from 106.11 x 127.17 um to
109.94 x 131.76 um.

The south buffer's gate enables left the worst paths, but the step command
took their place. Its revised budget of 895 ps leaves 75 ps inside the slice,
and the command registers with a sync reset sat at the early end of the
tree::

    Startpoint: cmd_pass_north (input port clocked by clk)
    Endpoint: command_pass_north$_SDFF_PP0_
                            895.00 1144.65 ^ input external delay
         1    0.82   12.80   19.45 1190.43 ^ _63198_/Y (AND2x4_ASAP7_75t_L)
                     17.09    0.18 1212.93 ^ command_pass_north$_SDFF_PP0_/CLK
                                    -31.26   slack (VIOLATED)

The tree stage then padded the command registers' clock to 20 ps after the
mean with seven ``BUFx2_ASAP7_75t_L``. Setup after the tree's repair went
from -29.2 ps to -1.6 ps, but the buffer read select behind the register
paid for it at the end::

    6_global_route: ss setup WNS -9.2 ps, TNS -41.6 ps; hold WNS 15.1 ps
    eco: before repair      worst slack max -26.28
    views: ss setup WNS -10.2 ps, hold WNS 24.8 ps

The worst path after the ECO ran from ``command_entry[1]`` through the
entry decode (fanouts of 8, 17 and 13 with 108 to 129 ps of slew) into the
product registers (-10.2 ps), and the step command's inputs missed by 4.8 to
6.4 ps.

The ECO's incremental route stopped twice on one pin that no new cell
touched::

    [ERROR DRT-1231] Pin u_north_queue.u_head.data_out\[18\]$_DFF_P_/SE does not have access point

Taking the wires off that cell's nets and routing again in the same session
finished, but left 107 violations. The run was not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-route-3``
     - ``slice-route-4``
   * - Setup WNS at SS, flow, final
     - -40.0 ps (sign-off)
     - -10.2 ps
   * - Worst path
     - ``south_in_valid`` to the buffer's gate enables
     - ``command_entry`` to the products
   * - Utilization
     - 59.1% routed
     - 56.7% after the tree, 57.5% at global route
   * - Router violations after the ECO
     - 0
     - 107

Fixes for the next run: the command register keeps no reset gate on its
input (the reset is registered beside the steps and clears them behind the
register, which keeps the behaviour in reset), the clock padding aims at 5 ps
after the mean, and the ECO reroutes every signal net on its guides when the
incremental route stops on DRT-1231.
