Engine placement: synthesized buffers at the ports
==================================================

The second run, on the spine's next RTL and slice views, with
``repair_timing -setup -skip_last_gasp`` after ``repair_design``::

    worst slack max -233.75
    tns max -1079.32
    worst slack max -74.90
    worst slack min 34.94
    place: 55492 cells at the top (4342 port buffers), 2515 tap and end cells

The slack before repair was -234 ps and after it -74.9 ps. All 63 failing
endpoints but one were in the reply parser, behind ``south_in_header``. The
worst path began with the pin driving 22 fF::

    550.00  550.00 ^ input external delay
     69.90  619.90 ^ south_in_header[42] (in)        22.12 fF
     36.46  656.35 ^ _63373_/Y (BUFx12f_ASAP7_75t_L)
     21.87  678.23 ^ place13094/Y (BUFx12f_ASAP7_75t_L)
     ...                                  (nine gates of slot decode and pattern select)
     40.14 1020.52 v _64853_/Y (AO221x1_ASAP7_75t_L)
           1020.67 v u_spine.u_reply_parser.head_pattern[0]$_DFFE_PP_/D
            -74.90   slack (VIOLATED)

``_63373_`` is a buffer from synthesis, not a port buffer. ``buffer_ports``
leaves a port alone when its only load is already a buffer, and the flow
then fenced that buffer into the spine's rows with the other synthesized
cells. The pin thus drove a wire from the south edge into the spine, 50 ps
more than a buffer beside the pin would have cost. On the next RTL (run
``engine-place-3``) nine inputs were in this state, among them
``south_in_header[35]``, ``[36]``, ``[42]`` and ``[43]`` and
``north_cmd_valid``.

Run ``engine-place-3`` also marked every port net as don't-touch, in case
``repair_timing`` had removed port buffers. It changed nothing on these ports,
which never had a port buffer, and was taken out again. Runs
``engine-place-4`` and ``engine-place-5`` tried two fixes, and the flow now
inserts a port buffer of its own on each such port.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Worst path's pin load (fF)
   * - ``engine-place-2``
     - -74.9
     - -1.08
     - 22.1
   * - ``engine-place-5``, a port buffer each
     - -31.0
     - -0.28
     - 6.8

The two runs also differ in their RTL and in the spine's width, so the table
shows the pin load of the worst path, not what the fix alone gained. The
floorplan check passed all its items on this database. It does not look
for port buffers, since sign-off's electrical check does.
