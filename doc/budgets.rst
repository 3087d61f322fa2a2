Slice port budgets
==================

One slice netlist and one constraint set serve all four slice contexts: near
and far from the spine, normal and mirrored. Each slice port therefore carries
a pair of budgets. The maximum is the latest arrival (or the latest required
time outside the slice) over the four contexts at the slow corner (SS), and
the minimum is the earliest over the four contexts at the fast corner (FF),
less 5 ps that the slice keeps as hold margin for flat timing. Both count
from the mean clock arrival at the slice's registers, which the engine's
clock tree places at the spine's mean arrival at both corners.

The budgets below are the first set, written from Liberty before the first
flat run. The first flat run revises every budget once, and the revision is
tabulated beside these figures.

Delay terms
-----------

Every term comes from the kit's Liberty and the platform's layer RC, as
``flow/budgets.tcl`` computes them with ``sta``. You can rerun it after a
change of driver, wire layer or length.

The driver of a slice pin inside the engine is a ``BUFx4_ASAP7_75t_R``, the
engine's port driver. A spine register is an ``SDFHx2_ASAP7_75t_L``. The slice
loads each wire with its own port buffer (``BUFx2_ASAP7_75t_L``). Wires that
run along the north strip between the spine and the slices are taken on M6
(11.9 ohm and 0.176 fF per um), and their distributed delay is 0.4 rcL\ :sup:`2`.

.. list-table:: Terms at each corner (ps)
   :header-rows: 1

   * - Wire
     - Length (um)
     - Corner
     - Clock to output
     - Driver into the wire
     - Wire
   * - Short M5, engine pin to slice pin
     - 10
     - SS / FF
     - 56.8 / 28.7
     - 46.0 / 20.5
     - 0.1 / 0.1
   * - Spine to the near slice
     - 85
     - SS / FF
     - 56.8 / 28.7
     - 67.0 / 30.5
     - 6.0 / 6.0
   * - Spine to the far slice
     - 200
     - SS / FF
     - 56.8 / 28.7
     - 93.0 / 42.9
     - 33.4 / 33.4

The far slice's pins in the middle of its north edge lie about 200 um from the
spine's centre. The near slice's lie one slice width (106 um) and one
channel (10 um) closer.

Wires to the far slice are not repeated. The repeated-wire delay of The
Optimal Design of Ultra Deep Submicron Global Interconnect under Crosstalk
Constraint (section 2.1, equation 1), with the BUFx4's 1.4 kohm and 0.51 fF,
gives 15 ps for 200 um, because it leaves out each repeater's own delay. One
repeater halfway costs two driver delays into 100 um (about 150 ps at SS),
more than the 126 ps of the single driver.

Budgets
-------

The data pins lie straight below and above the engine's pins, so their wire
is the short M5 wire and the engine's own port budget (north 400 ps, south
550 ps, both with a minimum of 0) comes on top of one buffer. The read ready
and the reply valid enter the engine once, above and below the spine, and
reach each slice through a driver and the spine-to-slice wire. The step
command and the reset leave spine registers. The step command is driven
combinationally by the spine's cycle-1 look-up, so its maximum is set by what
the slice needs rather than by the look-up. The slice loads ``cmd_*`` into the
command register through its port buffer alone. It keeps 120 ps of the cycle
(30 ps of uncertainty, the port buffer, the wire to the register and its
setup time), and the spine's look-up has the 667 ps that remain after the
far wire.

.. list-table:: Functional mode (ps)
   :header-rows: 1

   * - Port group
     - Driver
     - Wire
     - Latest context at SS
     - Max
     - Earliest context at FF
     - Min
   * - ``cmd_*``
     - spine look-up, BUFx4
     - 85 to 200 um
     - 56.8 + look-up + 93.0 + 33.4, look-up at most 667
     - 850
     - 28.7 + 30.5 + 6.0 - 5 (no look-up)
     - 60
   * - ``reset``
     - spine register, BUFx4
     - 85 to 200 um
     - 56.8 + 93.0 + 33.4 = 183.2
     - 190
     - 28.7 + 30.5 + 6.0 - 5 = 60.2
     - 60
   * - ``north_wr_valid``, ``north_wr_data``
     - engine pin, BUFx4
     - 10 um
     - 400 + 46.0 + 0.1 = 446.1
     - 450
     - 0 + 20.5 + 0.1 - 5 = 15.6
     - 15
   * - ``north_rd_ready``
     - engine pin, BUFx4, BUFx4
     - 10 um, then 85 to 200 um
     - 400 + 46.0 + 93.0 + 33.4 = 572.4
     - 575
     - 0 + 20.5 + 30.5 + 6.0 - 5 = 52.0
     - 50
   * - ``north_rd_data`` (out)
     - engine buffer to its pin
     - 10 um
     - 400 + 46.0 + 0.1 = 446.1
     - 450
     - 0 + 20.5 + 0.1 - 5 = 15.6
     - 15
   * - ``south_in_data``
     - engine pin, BUFx4
     - 10 um
     - 550 + 46.0 + 0.1 = 596.1
     - 600
     - 0 + 20.5 + 0.1 - 5 = 15.6
     - 15
   * - ``south_in_valid``
     - engine pin, BUFx4, BUFx4
     - 10 um, then 85 to 200 um
     - 550 + 46.0 + 93.0 + 33.4 = 722.4
     - 725
     - 0 + 20.5 + 30.5 + 6.0 - 5 = 52.0
     - 50
   * - ``south_out_data`` (out)
     - engine buffer to its pin
     - 10 um
     - 550 + 46.0 + 0.1 = 596.1
     - 600
     - 0 + 20.5 + 0.1 - 5 = 15.6
     - 15
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - engine pin, BUFx4, BUFx4
     - 10 um, then 85 to 200 um
     - 400 + 46.0 + 93.0 + 33.4 = 572.4
     - 575
     - 0 + 20.5 + 30.5 + 6.0 - 5 = 52.0
     - 50
   * - ``scan_out`` (out)
     - BUFx4 to the engine pin
     - 85 to 200 um, then 10 um
     - 400 + 46.0 + 93.0 + 33.4 = 572.4
     - 575
     - 0 + 20.5 + 30.5 + 6.0 - 5 = 52.0
     - 50

An output's maximum is the time that the engine needs after the slice pin, and
its minimum is the engine's shortest delay after the pin, which only helps
hold.

In scan shift mode the engine's pins carry 3000 ps in and out, with a minimum
of 0, so the pins that come from the engine's edge take 3000 ps plus the same
buffer and wire terms: 3050 ps for the data pins and 3175 ps for the shared
and scan pins. The spine still drives ``cmd_*`` and ``reset`` as in functional
mode, and they keep their functional budgets. Every minimum is the functional
one.

.. list-table:: Scan shift mode (ps)
   :header-rows: 1

   * - Port group
     - Max
     - Min
   * - ``cmd_*``
     - 850
     - 60
   * - ``reset``
     - 190
     - 60
   * - ``north_wr_valid``, ``north_wr_data``, ``south_in_data``, ``north_rd_data`` (out), ``south_out_data`` (out)
     - 3050
     - 15
   * - ``north_rd_ready``, ``south_in_valid``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (out)
     - 3175
     - 50

Drivers and loads
-----------------

Every slice input is driven by a ``BUFx4_ASAP7_75t_R``, clocks included, and
every output sees 4 fF: the engine's buffer and the short M5 wire to it.

What the slice must do with them
--------------------------------

The budgets leave the slice the rest of the 1000 ps cycle less 30 ps of setup
uncertainty. Two ports leave little:

* ``cmd_*`` arrive at 850 ps, so each must go through its port buffer straight
  into the command register.
* ``north_rd_ready`` arrives at 575 ps and leaves 395 ps, less setup, for
  everything that it steers in the north queue, including the fan-out to the
  256 bits of each entry.

First flat run
--------------

The tables below come from the first flat timing of the engine with all
four slice instances (``make flat-timing`` and ``make budget-table``), on the
routed engine of run ``engine-route-1`` and the routed slice of run
``slice-route-3``, with each level's own extracted SPEF. They are the
"before" half of the budget table. The register file has a typical-only view,
so every figure is an estimate. The flat run gave setup -100.4 ps at SS and
hold -16.2 ps at FF in functional mode, and 7,243 port timings outside their
budgets. The largest misses are the reset (377.5 ps against 190 ps, a
pipelined reset that needs a budget of its own), ``north_wr_valid``, which the
budget took for a data pin straight below its engine pin although it is
shared through the spine, and ``south_in_valid`` and ``north_rd_ready`` into
the far slices.

.. include:: budget_table_before.rst

Revision
--------

Every budget was revised once from the first flat run. Each maximum is the
latest figure over the four contexts at SS, rounded up to 5 ps, and each
minimum the earliest at FF less the 5 ps hold margin, rounded down to 5 ps.
``north_wr_valid`` now has a budget of its own, because it reaches the four
slices through the spine while ``north_wr_data`` comes straight from the pins
above. The slice is built and signed off against these figures
(``constraints/rs_slice.func.sdc``, ``constraints/rs_slice.shift.sdc`` and
``[[timing.port]]`` in ``signoff/rs_slice.toml``).

.. list-table:: Revised budgets (ps)
   :header-rows: 1

   * - Port group
     - First max / min
     - Revised max / min (functional)
     - Revised max / min (scan shift)
   * - ``cmd_*``
     - 850 / 60
     - 895 / 95
     - 895 / 95
   * - ``reset``
     - 190 / 60
     - 380 / 90
     - 380 / 90
   * - ``north_wr_valid``
     - 450 / 15
     - 655 / 60
     - 3275 / 60
   * - ``north_wr_data``
     - 450 / 15
     - 515 / 0
     - 3135 / 0
   * - ``north_rd_ready``
     - 575 / 50
     - 580 / 40
     - 3200 / 40
   * - ``north_rd_data`` (out)
     - 450 / 15
     - 410 / 25
     - 2990 / 25
   * - ``south_in_data``
     - 600 / 15
     - 690 / 0
     - 3160 / 0
   * - ``south_in_valid``
     - 725 / 50
     - 700 / 35
     - 3165 / 35
   * - ``south_out_data`` (out)
     - 600 / 15
     - 570 / 25
     - 3000 / 30
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 575 / 50
     - 570 / 30
     - 3315 / 30
   * - ``scan_out`` (out)
     - 575 / 50
     - 410 / 25
     - 2990 / 25

The data pins' minimum falls to 0, because the engine's port buffer drives the
slice pin through a short wire with no register between. The slice therefore
holds these inputs itself. The reset's maximum doubles, because the spine's
reset distribution is buffered across the north strip to the far slices.
The step command keeps 75 ps inside the slice for its port buffer and the
command register's setup.

Flat run on the revised budgets
-------------------------------

The tables below are the "after" half, from flat timing of the hand-off
views of run ``engine-route-9`` with ``slice-route-8`` (``make views``), each
level's netlist and extracted SPEF. Flat timing met setup (+3.9 ps at SS)
and hold (+6.2 ps at FF) in functional mode, and both in scan shift mode
(setup +701.5 ps at SS in ``release-2``, hold +6.2 ps at FF). 2,056 port timings lie outside the revised budgets, by
14.0 ps at worst, all in shift mode. The release runs ``release-2`` and
``release-4``, clean builds, wrote the same table. The release run
``release-1`` and ``engine-route-8`` before it gave the same misses, by
14.6 ps at worst.

Every functional budget is met in all four contexts. The engine's ECO
measures each slice input from the mean as this table does and speeds the
late paths (``flow/rs_engine/budgets.tcl``), which took ``south_in_valid``
into ``u_slice0`` from 755.5 ps (``engine-route-6``) to 696.1 ps against 700,
and holds the write and reply data, which arrived 6.3 ps before the mean at
FF, to their minimum of 0 (now +4.3 ps at worst). A second round on the
ECO's own wires (``flow/rs_engine/eco2.tcl``) slows the early paths by cell
flavor alone, which brought ``south_in_valid`` and ``north_rd_ready`` back
inside their minimums (36.7 and 43.3 ps at worst against 35 and 40).

What misses: in shift mode, every slice output, by 10.5 to 14.0 ps
(``north_rd_data``, ``south_out_data`` and ``scan_out``). The engine's shift
SDC gives the outside 3000 ps after each of its outputs, as the engine's
limits set, and flat timing counts the output delays from the register
nearest the mean with the early derate, which stands before the mean; the
engine therefore needs those 3000 ps, its route to the pin and that offset,
against budgets of 2990 and 3000 ps. These are the engine's misses against
the slice's contract, which stands, and the engine cannot meet them while
its limits give the outside 3000 ps in shift.

.. include:: budget_table_after.rst


In ``engine-route-2`` the same data input arrived at -5.8 ps in every
context, yet its hold slack was -6.3 ps in ``u_slice1`` and +11.1 ps in
``u_slice2``. The engine's input
delays are set against the register nearest the spine's mean arrival, which
in ``engine-route-2`` was a register in ``u_slice2``, clocked through the east
half of the trunk. ``u_slice1`` is clocked through the west half. Both halves
were single buffers driving about 160 um of wire, and after routing the west
half was 20.7 ps slower at FF to its branch buffer's output and a further
10.3 ps slower through the slice's root buffer, which saw the longer wire's
slower edge (flat timing, functional mode at FF, path from
``south_in_data[260]`` to ``u_slice1/u_south_buffer.input_data[4]``). Only the
clock port and the root buffer are common to the two paths, so none of this
is credited back. The trunk is now repeated every 60 um at most and ends in a
driver over each clock pin, so that its delay lies in buffers rather than in
wire.
