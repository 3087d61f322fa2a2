Repeat of the release run at the current scripts
================================================

Release 1.0.1 (run ``release-2``) was built from commit ``d06b799``. The
commits after it change ``make ci``'s scheduling, hold the flow's own make
to one job, and add records. To show that they change no result, a clean
clone of commit ``dadbfe2`` was built with ``make signoff RUN=release-3``
into an empty build folder, with the committed defaults (eight threads for
each OpenROAD stage, four for the views, eight jobs for ``signoff``). The
run took 4 hours 47 minutes (17,224 s) and ended as ``release-2`` did,
with ``signoff: FAIL: target-checks`` (exit status 2) on the budget table
alone.

Result
------

The run repeats ``release-2``. Both GDS files hold the same layout as
``release-2``'s (KLayout ``LayoutDiff`` of each level's ``6_final.gds``;
the files differ only in their time stamps). The slice's and the engine's
views netlists and SDC files are the same byte for byte, the SPEF files
of both levels and of each slice instance differ only in their date lines,
and the budget table is the same file. The engine's
Liberty views list the two arcs of ``ring_rst_n`` (against ``clk`` and
``ring_clk``) in the other order, with the same values. The stage logs of
the engine's floorplan, placement, scan, tree and global route print the
same lines but for times and paths, and its ECO the same lines::

    eco: 3657 cells added, 53 resized, 337 changed flavor only, 7415 nets touched, 317 kept nets split on a pin
    balance: after the ECO, registers from the spine's mean at SS/FF: u_slice0 -1.5/-0.8, u_slice1 -2.8/-2.1, u_slice2 +0.1/+0.9, u_slice3 +0.1/-2.4

Verdicts::

    SIGNOFF PASS rs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  lvs          6 of 7 items passed, 570 s
            fail wells: 2316 n-wells reach no tap (fill every row): 373.671,39.15 um, ... and 2311 more [open: tool: ...]
            note: traced to their pins, and not checked inside: rs_slice
    SIGNOFF OPEN rs_engine (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Figures against ``release-2``
   :header-rows: 1

   * - Figure
     - ``release-2``
     - ``release-3``
   * - Slice setup at SS / hold at FF
     - +10.43 / +6.15 ps
     - +10.43 / +6.15 ps
   * - Engine setup at SS / hold at FF
     - +4.99 / +9.24 ps
     - +4.99 / +9.24 ps
   * - Flat, functional setup at SS / hold at FF
     - +3.9 / +6.2 ps
     - +3.9 / +6.2 ps
   * - Flat, shift setup at SS / hold at FF
     - +701.5 / +6.2 ps
     - +701.5 / +6.2 ps
   * - Budget margin
     - -14.0 ps, 2,056 port timings
     - -14.0 ps, 2,056 port timings
   * - Static drop, slice / engine / summed (worst rail)
     - 0.44 / 0.55 / 0.96%
     - 0.44 / 0.55 / 0.96%
   * - SLVT share, slice utilization
     - 3.08%, 55.60%
     - 3.08%, 55.60%
   * - Scan flush
     - 2 and 12 chains shift whole
     - 2 and 12 chains shift whole
   * - Four-state reset check
     - PASS
     - PASS

.. list-table:: Wall time by step (started 17:00 UTC)
   :header-rows: 1

   * - Step
     - Finished
     - Time
   * - Slice synthesis to placement
     - 17:04
     - 4.1 min
   * - Slice tree, global and detailed route
     - 17:29
     - 24.5 min
   * - Slice ECO rounds, final, views and GDS
     - 17:46
     - 17.2 min
   * - Engine synthesis to placement
     - 17:51
     - 4.6 min
   * - Engine tree and global route
     - 18:24
     - 33.0 min
   * - Engine detailed route
     - 19:09
     - 45.6 min
   * - Engine ECO, second ECO round, final and GDS
     - 20:07
     - 57.4 min
   * - Hand-off views, flat timing, budget table and manifest
     - 20:14
     - 7.3 min
   * - ``signoff`` on ``rs_slice``
     - 20:23
     - 8.8 min
   * - ``signoff`` on ``rs_engine``
     - 21:19
     - 56.3 min
   * - Scan flush, four-state reset check and target scripts
     - 21:57
     - 37.7 min

What failed or went unchecked
-----------------------------

The same as in ``release-2``: LVS wells of the engine on its ``tool:``
row, the budget margin in shift mode, DRC on 165 of the engine's 825
windows, and every slice figure an estimate on the register file's
typical-only view. ``signoff run --release`` was not run again. No tag was
made, since the release is unchanged.
