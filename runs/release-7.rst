Layout run of the generation read at the port: release-7
========================================================

Global route of ``release-6`` (run record "Layout run of the one-hot tag
store read: release-6") ended 30.45 ps short at SS after its repair, with
-2,506 ps in all on 364 endpoints. This run builds the engine again from
synthesis with the RTL change that the plan's "RTL freeze" lists for it. It
runs in ``/work/main`` with the committed defaults (eight threads for each
OpenROAD stage) on the slice of ``release-5``, whose inputs did not change.

Cause
-----

A probe of ``release-6``'s global route database (every violating endpoint
at SS, grouped by start and end) gave::

    worst    count   total ps  start -> end
    -30.45      95   -1122.0   u_command.accept_tag[*] -> u_request_queue.g_entry[*].stored[*]
    -18.41      26    -135.8   south_in_valid -> u_reply_parser.array_word_select[*]
    -16.07       9     -64.3   south_in_header[*] -> u_reply_parser.array_word_select[*]
    -14.25      60    -290.7   u_reply_parser.array_word_select[*] -> u_tag_table.g_tag[*].taken[*]
    -13.58      31    -241.2   u_command.accept_tag[*] -> u_write_sequencer.queue[*]
     -5.65      14     -45.4   u_command.accept_tag[*] -> u_tag_table.g_tag[*].tag_generation[*]

The 140 endpoints from ``accept_tag`` ran through the command port's 64-way
select of the buffered tag's generation (``tag_generation[4*buffer_tag +:
4]``), its increment and the kind select, into every order queue entry, the
write sequencer's queue and the tag table: 156 ps in the first AO22 of the
select alone, behind a buffer driving 62 loads at a slew of 84 ps. The 35
endpoints from the south port ran from ``south_in_valid`` through the array
head's load enable, which fanned out through three buffers to the head's 120
flops.

Change
------

The command buffer reads its tag's generation as the command enters
(``buffer_generation``), and the array head takes the pins in every cycle in
which it is free and no entry waits; only ``array_valid`` sees the arrival.
The plan's "RTL freeze" gives the argument that the generation cannot change
between the two reads of a command that is accepted.

On this RTL, ``signoff run signoff/rs_engine.toml --only
lock,design,bench,mutants,coverage -j 4`` passed all five groups, with the
figures of ``release-6`` (40.22 cycles a page, 40.6 GB/s, 8 cycles) and the
same two surviving mutants (draws 3 and 30, both in the slice). ``make
ci-unit`` and the four-state reset check (``tests/xcheck/xcheck.sh``, 3 runs)
passed.

.. list-table:: Synthesis and floorplan of the engine
   :header-rows: 1

   * - Figure
     - ``release-6``
     - This run
   * - Cells at the top (with buffers)
     - 51,783
     - 52,428
   * - Area
     - 7,589.0 um2
     - 7,654.7 um2
   * - Size check, cells with buffers and ties aside (``--only size``)
     - 48,440
     - 49,178 (PASS, at most 51,000)
   * - Spine width
     - 94.176 um
     - 95.040 um
   * - Die
     - 552.960 x 149.580 um (82,712 um2)
     - 553.824 x 149.580 um (82,841 um2)

Placement
---------

After the placement's repair, setup is -2.50 ps at SS (TNS -6.04 ps) and
hold +15.01 ps with ideal clocks; the tag store's readers keep +77.8 ps
(``send_page``), +76.9 ps (``send_nodes``) and +147.1 ps (``head_nodes``). The
placement made 1,960 clock gate copies.
``flow/checks/engine_targets.tcl`` on the placed database passed all 14
items, with the spine's rows 75.3% filled (at most 80%).

Clock tree
----------

The tree stage added 82 gate copies and put 3,996 ungated flops behind 282
leaf buffers. After its repair the slices' registers stand within 4.9 ps of
the spine's mean at SS and 4.8 ps at FF (spine mean 416.0 ps at SS, 253.3 ps
at FF), and timing on placement wires is setup +0.08 ps at SS and hold +4.91
ps at FF.

Trial: smaller leaf groups
~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe of ``release-6``'s global route found the ungated flops' clock 17.8
ps after the gated flops' on average at SS (472.6 ps against 454.8 ps): a
leaf buffer drove 14.4 flops on average, a gate copy 4.3. A trial from this
run's placement, in a checkout of its own, put the ungated flops behind leaf
buffers of at most six (1,030 buffers). The tree builder then made a tree of
seven levels above the leaves, against six, and global route ended at
-11.63 ps after repair with -394.07 ps in all, nearly all from the reply
parser's word select into the tag table's taken lines. The trial was not
taken, and the flow keeps groups of 16.

Global route
------------

Global routing converged with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              513149        207568           40.45%             0 /  0 /  0
    M3              729041        354211           48.59%             0 /  0 /  0
    M4              570669        164168           28.77%             0 /  0 /  0
    M5              539147        162282           30.10%             0 /  0 /  0
    M6              352290         23918            6.79%             0 /  0 /  0
    M7              343526         18879            5.50%             0 /  0 /  0
    Total          3047822        931026           30.55%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 704506 um

Timing at SS on the routed estimates, from the stage's log::

    global_route: before repair
    worst slack max -69.58
    worst slack min -4.06
    tns max -53.69
    worst slack max -18.62
    worst slack min 3.80

Worst slack into each group of the earlier misses, from a probe of the
stage's database: order queue entries +230.8 ps, the write sequencer's queue
+32.5 ps, the tag table's taken lines +1.3 ps, the array head's word select
-7.3 ps; the tag store's readers +59.2 ps (``send_page``), +50.3 ps
(``send_nodes``), +47.3 ps (``head_nodes``). Twelve endpoints miss::

    u_request_queue.head[4] -> u_request_queue.read_live                 -18.62
    u_reply_parser.array_word_select[52] -> array_word_select[47]         -7.31
    u_reply_parser.word_fragment[3] -> u_slice0/cmd_coef0[1]              -6.09
    north_cmd_valid -> u_tag_store.map_taken[59]                          -5.97
    south_in_header[35] -> u_reply_parser.array_word_select[25]           -2.57
    (seven more, -2.56 to -0.58 ps)

The worst is a sizing miss rather than a long path: ``head[4]``'s scan flop
drives 15.5 fF at 133 ps, and a BUFx2 behind it drives 17 loads at 122 ps.
The stage went on to detailed routing, and the ECO's sizing on the extracted
wires takes these paths.

Detailed route
--------------

Detailed routing ended with 0 violations after 13 iterations (43,064 after
the first, 12,344, 11,491, 844, 153, 69, then 59 to 0), in 1 h 49 min at
eight threads, with 550,014 um of wire and 937,309 vias; its peak memory was
26.2 GB. On the extracted wires, before the ECO, setup was -21.14 ps at SS
and hold -2.49 ps at FF (``release-5``: -41.4 ps and -1.7 ps).

ECO
---

The ECO stage (``eco.tcl``) on the extracted wires of the routed database,
from its log::

    eco: before repair, SS setup -21.14 ps, hold 9.77 ps
    eco: before repair, FF setup 168.52 ps, hold -2.49 ps
    eco: after setup repair, SS setup 10.02 ps, hold 8.99 ps
    eco: functional hold repaired, FF setup 170.67 ps, hold 10.00 ps
    eco: shift hold repaired, FF setup 858.64 ps, hold 10.01 ps
    eco: functional, after the slice budgets, SS setup 8.17 ps, hold 19.56 ps
    eco: 4050 cells added, 30 resized, 205 changed flavor only, 8153 nets touched, 400 kept nets split on a pin

After the slice budgets, ``south_in_valid`` still reached three slices after
its maximum budget at SS (``u_slice0`` by 11.7 ps, ``u_slice2`` by 4.1 ps,
``u_slice3`` by 0.6 ps), which the second ECO round takes.

The ECO's incremental route of the 8,153 touched nets ended with 0
violations after 10 iterations (13,895, 2,060, 1,477, 212, 94, 66, 43, 39,
39, 0) in 53 min; the whole stage took 1 h 41 min.

On the ECO's own extraction, read by the second ECO round before it
changes anything, setup is +8.30 ps at SS and hold +8.82 ps at FF.

Second ECO round and final
--------------------------

The second round (``eco2.tcl``) changed only the flavor of cells on
``south_in_valid`` into the slices: 9 cells slowed by flavor, after which no
slice input stands before its minimum budget at FF or after its maximum at
SS. Its timing did not move (setup +8.30 ps at SS, hold +8.82 ps at FF).
The final stage's own extraction gives the same::

    tns max 0.00
    worst slack max 8.30
    worst slack min 8.82

.. figure:: release-7.png

   The routed engine, from its GDS (``make engine-final-picture``).

Hand-off views and flat timing
------------------------------

``make views RUN=release-7`` wrote every view and the manifest
(``views_manifest: PASS``). The engine's views give a mean clock arrival of
382.1 ps at SS and 239.4 ps at FF, setup +8.4 ps at SS and hold +8.8 ps at
FF. Flat timing of the views, each level's netlist and extracted SPEF, one
session for each mode and corner, passed in all four::

    flat_timing: FIGURE flat_slack_func_ss_ps 8.4
    flat_timing: FIGURE flat_slack_func_ff_ps 6.2
    flat_timing: FIGURE flat_slack_shift_ss_ps 23.8
    flat_timing: FIGURE flat_slack_shift_ff_ps 6.2

The budget table of the same run::

    budget_table: FIGURE budget_margin_ps -11.3
    budget_table: FAIL: 2058 port timings outside their budgets, worst shift u_slice0/north_rd_data[218] arrives 3001.3 ps, after its maximum 2990

Against their budgets, by port group (ps)::

    mode   group           bound  budget  outside
    func   cmd_*           max       895  895.3 (u_slice0)
    shift  cmd_*           max       895  895.3 (u_slice0)
    shift  north_rd_data   max      2990  3000.1 to 3001.3
    shift  south_out_data  max      3000  3010.4 to 3010.7
    shift  scan_out        max      2990  2998.6 to 2999.4

The shift outputs miss as in every earlier run (the engine's limits give the
chip 3,000 ps after each output, see the budget page). The step command into
``u_slice0`` is 0.3 ps after its maximum in flat timing, while the ECO's
budget step, which times the engine alone, put every slice input inside its
maximum.

Engine sign-off
---------------

``signoff run signoff/rs_engine.toml -j 10 --record`` on the final database
and GDS. A first run found nothing failing under the pending row
``rs_engine:slack``, which failed the slack group::

    FAIL  slack        36 of 37 items passed, 703 s
            fail pending/*: nothing fails under the pending row rs_engine:slack: remove the row

The row was dropped and the run started again; its slack group passed all
36 items. The worst paths of its timing, at SS in functional mode and at FF
for hold::

    +7.9 ps  south_in_header[43] -> u_reply_parser.array_pattern_choices[8]
    +7.9 ps  south_in_valid -> u_reply_parser.pass_wanted[1]
    +8.4 ps  u_reply_parser.array_word_select[27] -> u_tag_table.g_tag[58].u_gate.u_icg
    hold +8.8 ps  u_tag_store.g_row[55].row[10] -> u_tag_store.g_row[59].row[10]

.. list-table:: Worst slack by mode and corner, sign-off timing (ps)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - ``func``
     - +7.9
     - +8.8
   * - ``shift``
     - +715.3
     - +8.8

Scan flush
----------

``make scan-flush-engine`` on the final database shifted every chain whole::

    scan_flush: chain 8 ok: 4466 flops, pattern at scan_out from edge 4466
    scan_flush: chain 11 ok: 101 flops, pattern at scan_out from edge 101, inverted
    scan_flush: bench PASS 12 chains
    scan_flush: export 14 s, compile 115 s, shift 4422 s, total 4554 s

``make target-slvt`` gave 5,919 SLVT cells of 245,911 (2.41%).

Not yet run
-----------

The engine's sign-off and the summed drop had not finished on this layout
when this record was written. The slice's sign-off on this RTL
(``signoff run signoff/rs_slice.toml -j 4 --record``) gave ``SIGNOFF PASS
rs_slice: 28 passed``.
