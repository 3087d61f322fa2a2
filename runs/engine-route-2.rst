Engine on the revised slice, with the ECO stage stopped by the router
=====================================================================

.. image:: engine-route-2.png
   :width: 640

The engine was rebuilt from synthesis on the views of ``slice-route-5``, with
the slot pick's generation increment ahead of the select, the strip rows cut
one row short of the slices, taps 20 um apart and the new ECO stage. The die
grew to 541.7 x 148.5 um with the larger slice (spine 87.3 um wide, channels
2.16 um, strips 7.83 and 5.40 um). The tree placed the slices' registers at
the spine's mean arrival at SS but not at FF::

    cts: repaired u_slice0 clock pin 189.3 ps SS, 125.2 ps FF; registers +5.8 ps SS, +27.2 ps FF from the spine's mean
    cts: repaired u_slice3 clock pin 186.0 ps SS, 122.2 ps FF; registers +2.6 ps SS, +24.3 ps FF from the spine's mean

Global routing had no overflow (29.8% usage) and detailed routing ended with
0 violations after 45 min at eight threads. Setup was -35.3 ps at global
route and -97.5 ps on the extracted wires, all in the scoreboard's grant
logic::

    Startpoint: u_spine.u_reply_parser.pass_head[14]$_DFFE_PP_
    Endpoint: u_spine.u_scoreboard.grantable[2]$_SDFF_PP0_
         1    9.91  159.71   83.76  987.26 ^ _65921_/Y (NAND2x1_ASAP7_75t_R)
         1    7.27  124.75   88.13 1075.39 v _65922_/Y (AOI221x1_ASAP7_75t_SL)
                                    -97.48   slack (VIOLATED)

The path has 29 cells from the reply parser's pass head to the grant
registers, with x1 gates driving 7 to 10 fF. The tag store's read select,
the worst path of ``engine-route-1`` (-100.4 ps), and ``south_in_valid`` no
longer appear among the worst paths.

The ECO stage repaired slew and hold on the extracted wires (FF hold from
-0.96 ps to +10.0 ps in functional mode, 1,971 cells added) and then stopped
in its incremental route::

    [ERROR DRT-1231] Pin u_spine.u_slot_table.g_slot\[5\].g_beat\[3\].word_missing\[8\]$_SDFF_PP0_/SE does not have access point

The stage now falls back to a route of every signal net on its guides, as
the slice's does; that path has not run yet. To judge the other fixes, the
final stage, the GDS and one sign-off run were made from the routed database
without the ECO, so this layout carries the flow's hold of -0.96 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``engine-route-1``
     - ``engine-route-2``
   * - Setup WNS at SS, flow, extracted
     - -100.4 ps (tag store read select)
     - -97.5 ps (scoreboard grant)
   * - Hold WNS at FF, flow
     - -6.4 ps (sign-off)
     - -0.96 ps (no ECO)
   * - Die
     - 526.6 x 142.6 um
     - 541.7 x 148.5 um
   * - Router violations
     - 0
     - 0
