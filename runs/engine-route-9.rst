Engine ECO balance by driver and padding size: slices within 2.8 ps of the spine
==============================================================================

.. image:: engine-route-9.png
   :width: 640

From ``engine-route-5`` to ``engine-route-8`` the slices' registers stood up
to 9.0 ps from the spine's mean arrival at FF (``u_slice3``), against the 5 ps
aimed at, and the ECO's balance step found no flavor swap that helped. A
probe on ``engine-route-8``'s routed wires tried every size and flavor of
each slice's driver and of the first padding buffers, one at a time, and
read the offsets at both corners. It showed why: the slices stood 5.4 to
8.9 ps earlier against the spine at FF than at SS, and every flavor swap of
a trunk or padding cell moves SS 2.6 to 3.6 times as far as FF (``u_slice3``'s
driver BUFx4 LVT to RVT: +14.2 ps at SS, +5.0 at FF), so any swap that
brought a slice's FF offset inside 5 ps took its SS offset outside. Other
moves have other ratios: resizing a padding buffer within SLVT moves FF
further than SS (the first one from BUFx6f to BUFx12f: -0.3 ps at SS, -0.7
at FF on the slices' offsets), and the drivers' sizes give each slice a spread of
choices.

The balance step (``flow/rs_engine/balance.tcl``, in the ECO) now measures
each slice driver's choices (BUFx2 to BUFx5, each flavor) and each padding
group's (BUFx6f and BUFx12f, each flavor), combines every choice of the
groups with the best driver for each slice, applies the one with the least
worst offset, and keeps it only if it holds when measured again. A greedy
search by single swaps, tried first in a probe, stopped at 5.5 ps, where two
slices stood worst at once. The first pass's prediction was off (2.8 ps
predicted, 6.3 measured: eight padding buffers in one chain do not add up as
eight times one), and the second, measured from the first's state, held
(1.7 predicted, 1.8 measured). The ECO now records each cell's master before
the step, so that a resized clock cell is legalized and its nets are routed
again with the ECO's own changes; the second ECO round reports the offsets
on the ECO's own extraction. The netlist, placement, tree and route are
``engine-route-8``'s (their inputs did not change); the run went from the
ECO (``make views RUN=engine-route-9``, commit ``f6bdc2d``).

Results
-------

::

    balance: before, registers from the spine's mean at SS/FF: u_slice0 +5.2/-3.7, u_slice1 +4.0/-4.8, u_slice2 -0.5/-5.9, u_slice3 -2.8/-9.0
    balance: pass 1 predicted 2.8 ps, measured 6.3 ps
    balance: pass 2 predicted 1.7 ps, measured 1.8 ps
    balance: clock_trunk_u_slice0 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL
    balance: clock_trunk_u_slice1 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL
    balance: clock_trunk_u_slice2 BUFx3_ASAP7_75t_L to BUFx5_ASAP7_75t_L
    balance: clock_spine_delay4 .. clock_spine_delay12 BUFx12f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL (9 cells)
    balance: after 12 cells changed, registers from the spine's mean at SS/FF: u_slice0 -0.7/+0.0, u_slice1 -1.7/-1.0, u_slice2 +0.9/+1.5, u_slice3 +0.8/-1.8
    eco: after setup repair, SS setup 5.65 ps      (5.18 in engine-route-8)
    eco: 3657 cells added, 53 resized, 337 changed flavor only, 7415 nets touched
    eco: 0 violations left
    balance: after the ECO, registers from the spine's mean at SS/FF: u_slice0 -1.5/-0.8, u_slice1 -2.8/-2.1, u_slice2 +0.1/+0.9, u_slice3 +0.1/-2.4
    eco2: 11 cells slowed by flavor; 0 slice inputs before their minimum budget at FF
    eco2: after, SS setup 3.96 ps, hold 26.12 ps; FF hold 9.24 ps   (0.29 / 9.17 in engine-route-8)

The five blocks' mean register arrival, from the engine's hand-off views
(the spine) and the balance step's offsets (the slices):

.. list-table:: Mean register arrival from ``clk`` (ps, SS / FF)
   :header-rows: 1

   * - Block
     - ``engine-route-8``
     - ``engine-route-9``
   * - Spine
     - 380.8 / 243.7
     - 376.9 / 236.3
   * - ``u_slice0``
     - spine +5.2 / -3.7
     - spine -1.5 / -0.8
   * - ``u_slice1``
     - spine +4.0 / -4.8
     - spine -2.8 / -2.1
   * - ``u_slice2``
     - spine -0.5 / -5.9
     - spine +0.1 / +0.9
   * - ``u_slice3``
     - spine -2.8 / -9.0
     - spine +0.1 / -2.4

``engine-route-8``'s offsets were measured on its routed wires before its
ECO, which changed no clock cell, and were not measured again after it; its
spine figures are from the views of ``release-1``, which repeats it.
``engine-route-9``'s offsets are on the ECO's extraction, whose wires the
final stage keeps. Every slice now stands within 2.8 ps
of the spine's mean at SS and 2.4 ps at FF.

Sign-off
--------

``signoff run signoff/rs_engine.toml -j 10 --record`` (65 minutes, at commit
``f6bdc2d``) gave::

    PASS  slack        36 of 36 items passed
          setup/func/SS 0.004987 ns, south_in_valid to u_spine.u_reply_parser.array_word_select[63]$_DFFE_PP_/D
          hold/func/FF 0.00924 ns, u_spine.u_tag_store.g_row[56].row[7]$_DFF_P_/QN to u_spine.u_tag_store.g_row[57].row[7]$_DFF_P_/SI
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed      (0.546% VDD at u_slice1, 0.521% VSS at u_slice3)
    PASS  drc          3 of 3 items passed      (165 of 825 windows)
    OPEN  lvs          6 of 7 items passed      (wells: the same 2,316 n-wells, tool: row)
    PASS  clocks       16 of 16 items passed
    figures: ... power_mw=132.09 setup_slack_ns=0.004987 hold_slack_ns=0.00924 ...
    SIGNOFF OPEN rs_engine (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

The verdict is ``engine-route-8``'s; setup rose from +0.29 to +4.99 ps and
its worst path moved from the spine's reset register into the done flags to
the south header's valid into the reply parser's array word select. The
figures were written to ``runs/signoff.csv``. LVS wells was tried again with
signoff 1.6d and flags the same 2,316 n-wells inside the slices; its
``tool:`` row stands. Power and drop rest on the register file's
typical-only model and are estimates.

The worst flat path at SS, functional mode (``func_ss.setup.rpt`` of the
views)::

    Startpoint: south_in_valid (input port clocked by clk)
    Endpoint: u_spine.u_reply_parser.array_word_select[63]$_DFFE_PP_
       input2155/Y (BUFx12f_ASAP7_75t_SL), _67609_/Y (INVx5_ASAP7_75t_SL), place12843/Y (BUFx12f_ASAP7_75t_SL),
       _67610_/Y (NOR2x2_ASAP7_75t_SL), _67945_/Y (AND3x4_ASAP7_75t_SL), _67946_/Y (NOR2x2_ASAP7_75t_SL),
       clone13726/Y (BUFx6f_ASAP7_75t_SL), clone13724/Y (BUFx10_ASAP7_75t_SL, 32 loads), AND2x2, AOI21x1
                               1330.85   data arrival time
                               1334.73   data required time
                                  3.87   slack (MET)

Flat timing and budgets
-----------------------

Flat timing of the views (``make views RUN=engine-route-9``, and again in
``make target-checks``):

.. list-table::
   :header-rows: 1

   * - Session
     - ``engine-route-8``
     - ``engine-route-9``
   * - Functional, SS setup
     - +0.3 ps
     - +3.9 ps
   * - Functional, FF hold
     - +4.1 ps
     - +6.2 ps
   * - Shift, SS hold / FF hold
     - +24.7 / +6.2 ps
     - +24.7 / +6.2 ps
   * - Budget margin
     - -14.6 ps, 2,056 misses
     - -14.0 ps, 2,056 misses

Every functional budget is met in all four contexts; the closest are
``south_in_valid`` into ``u_slice0`` at 696.1 ps against 700 and into
``u_slice1`` at 36.7 ps against a minimum of 35. The 2,056 misses are the
slice outputs in shift mode, by 10.5 to 14.0 ps (11.1 to 14.6 in
``engine-route-8``), for the cause in ``signoff/pending``: the slice's
revised shift budgets allow the engine at most 2,990 ps after
``north_rd_data`` and ``scan_out`` and 3,000 ps after ``south_out_data``,
while the engine's locked limits give the chip 3,000 ps outside each engine
output in shift. ``doc/budget_table_after.rst`` is this run's table.

Other checks
------------

::

    scan_flush: bench PASS 12 chains            (make scan-flush-engine, 1,552 s)
    targets slvt: FIGURE slvt_share_pct 3.08    (7,328 of 237,613 cells; 2,632 at the top)
    targets utilization: FIGURE slice_utilization_pct 55.60
    targets channels: FIGURE channel_width_um 7.560      (channels 2.142 to 2.190 um, unchanged)
    targets ir: VDD: 0.362% in the slice + 0.546% above it = 0.908%
    targets ir: VSS: 0.436% in the slice + 0.521% above it = 0.957%
    target-checks: FAIL: budget-table                    (every other check passes)

Not run: the slice (unchanged, ``slice-route-8``), the four-state reset
check (the RTL did not change) and a release run from a clean checkout.
