Slice placement with the pass lane
==================================

This run placed the slice after the step command gained its pass lane
(``cmd_pass_entry`` and a second read of the south input buffer for the north
queue). The floorplan's allowance for cells added by placement repair was
lowered from 3% to 2%, because the first placement of this netlist read 55.0%
against the target of 56% and the target check failed::

    check: FAIL utilization 55.0%, not within a point of 56%

With 2% the outline is 106.5 um by 129.3 um and the check passes::

    check: ok   utilization 55.4%
    check: ok   8 macros placed, fixed, R0, in order, with clear halos
    check: ok   1073 pins on M5, on their edges, in lane order
    check: ok   2 chains hold all 6206 flops
    check: PASS

The placement stage printed::

    place: 37512 cells and macros, 2772 taps
    worst slack max 4.45
    worst slack min 26.77
    tns max 0.00

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-place``
     - ``slice-pass-lane``
   * - Synthesized cells
     - 34,944
     - 36,848
   * - Placed cells and macros
     - 35,792
     - 37,512
   * - WNS at SS, ideal clock (ps)
     - +23.9
     - +4.5
   * - Utilization
     - 55.4%
     - 55.4%

The worst path is still the shared read ready into the head of the north
queue: the 575 ps budget, three buffers of its fanout and one select::

    575.00  575.00 ^ input external delay
     33.97  610.68 ^ _44853_/Y (BUFx2_ASAP7_75t_L)
     49.00  659.68 ^ place4771/Y (BUFx6f_ASAP7_75t_R)
     66.05  725.73 ^ place4770/Y (BUFx6f_ASAP7_75t_R)
    121.61  847.35 ^ place4769/Y (BUFx5_ASAP7_75t_R)
     64.35  911.69 v _44934_/Y (NOR2x1_ASAP7_75t_R)
     19.79  931.49 ^ _44935_/Y (AOI21x1_ASAP7_75t_L)
            931.51 ^ u_north_queue.u_head.data_out[222]$_DFF_P_/D

The run used eight threads. Hold is with ideal clocks; the clock tree,
routing and the FF corner were not run.

.. figure:: slice-pass-lane.png

   The placed slice: macro band in the middle, north band above, south band
   below.
