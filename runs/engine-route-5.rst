Engine balanced on the slices' mean clock arrival
=================================================

.. image:: engine-route-5.png
   :width: 640

The engine was rebuilt from synthesis on the views of ``slice-route-8``. The
tree now balances the spine against the slice's mean register arrival
(163.0 ps at SS, 112.6 ps at FF from the views) instead of the latest one,
the ECO sizes cells and swaps flavor only, it measures the slices against the
spine on the extracted trunk before repair, and the core hold's path into the
slices' reset pins is dropped (asserted by ``tests/unit/reset_tb.v``).

Results
-------

::

    cts: sized spine mean arrival 418.0 ps at SS, 256.4 ps at FF     (448.5 / 282.6 in engine-route-4)
    balance: before, registers from the spine's mean at SS/FF: u_slice0 +5.2/-3.7,
      u_slice1 +4.0/-4.8, u_slice2 -0.5/-5.9, u_slice3 -2.8/-9.0     (0 swaps)
    eco: before repair, SS setup -29.31 ps
    eco: after setup repair, SS setup 5.18 ps
    final: worst slack max 4.19, worst slack min 8.49

``signoff run signoff/rs_engine.toml -j 11 --record`` (55 minutes) gave
SIGNOFF FAIL with 27 groups passed, slack, levels, DRC, IR (0.55% VDD, 0.52%
VSS) and goals among them. Electrical failed on six AO gate inputs of one
89-load net (``net10730``, driven by ``place10734``) at 321.6 ps slew
against 320 at FF. LVS wells stays open on its ``tool:`` row (the same
2,316 n-wells). The figures were written to ``runs/signoff.csv``.

Flat timing of the views (``make views RUN=engine-route-5``):

.. list-table::
   :header-rows: 1

   * - Session
     - ``engine-route-4``
     - ``engine-route-5``
   * - Functional, SS setup
     - -19.1 ps
     - -13.6 ps (``north_rd_ready`` into ``u_slice0``; ``cmd_*`` -5.2 ps)
   * - Functional, FF hold
     - -15.2 ps
     - +3.8 ps
   * - Shift, SS hold / FF hold
     - +18.6 / +3.1 ps
     - +24.7 / +6.2 ps
   * - Budget margin
     - -65.7 ps, 4,122 misses
     - -56.4 ps, 6,150 misses (``south_in_valid`` into ``u_slice0`` 756.4 against 700)

The reset now meets its budget in every context (273.3 to 340.1 ps against
380). The ports that still miss are ``cmd_*`` and ``north_rd_ready`` into
``u_slice0``, ``south_in_valid``, the write and reply data about 6 ps before
the mean at FF against 0, and ``scan_in`` by up to 2.5 ps.

Cells by kind (``flow/checks/cell_growth.py``): 58,023 placed, 60,490 after
the tree, 60,560 routed and 62,167 after the ECO (1,604 hold buffers).

A further ECO with a 25 ps setup margin on paths into the slices and a slew
repair after hold repair was started (``flow/rs_engine/eco.tcl``); its
round finished and its final stage, sign-off and flat timing had not run when
this record was written.
