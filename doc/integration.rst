Integration notes
=================

The engine (``rs_engine``) is one hard block, a row of five: ``u_slice0`` and
``u_slice1``, the flat spine, then ``u_slice2`` and ``u_slice3`` mirrored. The
page cache abuts its north edge and the node transport faces its south edge
across a channel. To integrate it you place it with its pins toward those two
neighbours, feed its grid from above on M9, clock it so that the neighbours'
registers see its mean clock arrival, reset it together with the link logic
on either side, and connect its twelve scan chains to the chip's test access.
The slice (``rs_slice``) can also be reused on its own, in any of the four
contexts that it was closed for.

Every figure names the run that gave it, so that a later run can replace
it. Figures that name ``release-7`` are of the current RTL, routed; figures
that name ``slice-route-8`` or ``engine-route-9`` are from the RTL before the
port mends, which the release run ``release-4`` repeated, and the slice's
layout is unchanged since. The register files have a typical view only, so every timing, power and
drop figure that includes a slice is an estimate. The ports and their
behaviour are specified in the interface specification, which this page does
not repeat.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Die
     - 553.824 x 149.580 um
     - ``release-7``
   * - Row
     - slices 112.482 x 136.620 um at y = 5.400 um, spine rows 95.028 um
       wide between the channels (the floorplan sizes the spine at 95.040 um,
       and the slices' track alignment takes 0.012 um of it), channels 2.142
       to 2.190 um, north strip 7.56 um, south strip 5.40 um
     - ``release-7``
   * - Spine port blocks
     - x = 267.516 to 286.236 um on the north edge, 270.108 to 283.644 um
       on the south edge
     - ``release-7``

Signals are routed up to M7, and only up to M6 inside the slices. The grid
has M1 and M2 rails and straps on M5 to M9, with the supply pins on M9.

Every signal pin is on M5 at the north or south die edge, so you can reach
the engine from its neighbours without crossing it. The page cache ports
(``north_*``), the clocks, resets, ring, scan and ``test_mode`` are on the
north edge, and the transport ports (``south_*``) on the south edge. Each
data bit (``north_wr_data``, ``north_rd_data``, ``south_in_data``,
``south_out_data`` and the scan bits of chains 0 to 7) stands straight over
or under the slice pin that it serves, so each 1024-bit bus spreads over the
four slices, slice ``k`` carrying bytes ``32k`` to ``32k+31``. Slices 2 and 3
are mirrored, so their bytes run from east to west. The other ports stand
0.096 um apart in one block centred on the spine, on each edge. The engine
floorplan (section "Pins") lists the groups in order.

Keep the chip's own wiring off the engine below M8, since the engine uses
every layer up to M7 for signals.

Power
-----

The engine's supply pins are its M9 straps, which run north to south over the
whole die, 1.6 um wide, with VDD and VSS alternating at 8.64 um for each net.
They rest on M8 straps of the same width and pitch running east to west. Your
grid connects to every M9 strap of both nets. The engine floorplan (section
"Power grid") gives the layers below.

The specification allows 2% of static drop on each rail, shared between the
levels as 0.6% inside the slice and 1.4% in the engine's grid above it.
Sign-off feeds each net at every M9 pin, so the engine takes the whole 2%
from its M9 pins down, and the drop of your grid up to those pins comes on
top of it.

.. list-table::
   :header-rows: 1

   * - Drop, worst rail
     - Limit
     - Measured
     - Run
   * - Inside the slice
     - 0.6%
     - 0.44% on VSS, 0.36% on VDD
     - ``slice-route-8``
   * - Engine grid above the slices
     - 1.4%
     - 0.55% on VDD, 0.55% on VSS
     - ``release-7``
   * - Summed, M9 pins to a slice cell
     - 2%
     - 0.96% on VSS, 0.91% on VDD
     - ``slice-route-8`` with ``engine-route-9``

Each of the 32 register files counts the specification's 2 mW. One slice
takes 30.2 mW at the typical corner on the bench's workload of the current
RTL (the slice's sign-off run with ``release-7``; 29.7 mW in
``slice-route-8``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional
     - Scan shift
     - Mean register arrival from the port, SS / FF
     - Run
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 382.1 / 239.4 ps
     - ``release-7``, routed, from its hand-off views
   * - ``ring_clk``
     - 4.0 ns, asynchronous to ``clk``
     - 10 ns
     - 63.9 / 36.7 ps
     - ``unit-cells``, its tree alone at placement

The engine's tree places the registers of all five blocks at the spine's
mean arrival: in ``release-7`` every slice's mean lay within 9.2 ps of it
at SS and within 5.6 ps at FF, on the extracted wires after the ECO. Your
tree must treat each clock pin as a sink with the insertion delay above at
each corner, so that the page cache's and the
transport's registers on the port paths are clocked at the engine's mean
arrival. Any offset between them comes out of the port budgets below.

Every port budget counts from that mean arrival. The outside share of each
cycle is yours. For an input it runs from the mean clock arrival to the
engine's pin, and for an output from the pin to the next mean arrival at the
neighbour's register. The engine keeps the rest, with 30 ps of setup and
8 ps of hold uncertainty and 5% OCV. Every input is timed as driven by a
``BUFx4_ASAP7_75t_R``.

.. list-table:: Outside budgets (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Functional max / min
     - Shift max / min
     - Load on outputs
   * - ``north_*``
     - ``clk``
     - 400 / 0
     - 3000 / 0
     - 4 fF
   * - ``south_*``
     - ``clk``
     - 550 / 0
     - 3000 / 0
     - 8 fF
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2000 / 0
     - 3000 / 0
     - 4 fF
   * - ``scan_en``, ``test_mode``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - ``clk``
     - 400 / 0
     - 3000 / 0
     - 4 fF
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``ring_clk``
     - 400 / 0
     - 3000 / 0
     - 4 fF

A minimum of 0 means that an input may change at the mean clock arrival and
no earlier, and that an output holds until then. ``rst_n`` and
``ring_rst_n`` reach only the clear pins of their synchronizers, within
1 ns of the pin, and carry no budget of their own.

Resets
------

The engine has two resets, ``rst_n`` for the core domain and ``ring_rst_n``
for the ring, both active low, asserted asynchronously and released through
synchronizers inside the engine. The interface specification (section
"Clocks and resets") gives each one's minimum length, the edge on which the
engine leaves it, and what a reset of one domain alone does. Your reset
controller must keep to the following.

* Keep each clock running for the whole of its reset. Only the
  synchronizers have asynchronous pins, and every other register that has a
  reset, in the slices too, is cleared by a synchronous reset that the spine
  distributes through pipeline registers.
* Assert ``rst_n`` to the engine and to the engine-facing link logic of the
  page cache and of the transport together, since they share it.
* Release the two resets in any order and at any time. The four-state reset
  check (``make xcheck``) releases them together, ring first and core first,
  and finds no control output unknown after any of them.
* Reset the ring alone at any time. The core keeps its registers and its
  traffic.

Page cache and transport
------------------------

The neighbours carry part of the protocol. The interface specification gives
each rule in full, in the section named.

.. list-table::
   :header-rows: 1

   * - Side
     - Must
     - Section
   * - Transport
     - keep a reset epoch outside ``rst_n``, write it into every request
       header and discard replies of an older epoch
     - "Clocks and resets", "Header format"
   * - Transport
     - drive ``south_peer_ready`` once out of reset, and grant south output
       credits only while ``south_link_ready`` is high
     - "South port: fragments in"
   * - Transport
     - grant from 1 to 65,535 south output credits ahead, and take a
       fragment-9 beat only with ``south_out_valid``, since one that waits
       for its credit shows on ``south_out_data`` early
     - "South port: fragments out"
   * - Both
     - restart credits from zero after ``rst_n``, since the engine sends
       nothing without a credit and grants its own once both sides are ready
     - "South port: fragments out", "South port: fragments in"
   * - Transport
     - keep requests and fragments to each node in the order sent, and
       deliver or discard every reply before its tag or slot is reused
       fifteen times
     - "North port: commands", "South port: fragments in"
   * - Page cache
     - take every grant and completion in its one valid cycle, since they
       have no ready
     - "North port: scoreboard and completion"
   * - Page cache
     - keep the three command rules that the engine does not check
     - "North port: commands"

Scan
----

The engine has twelve chains, all on ``scan_in[11:0]`` and
``scan_out[11:0]``. In shift mode you hold ``scan_en`` and ``test_mode`` at 1
and run both clocks at 100 MHz. ``test_mode`` also forces every clock gate
open. Each chain runs on one clock, so chain 11 shifts with ``ring_clk`` and
the others with ``clk``, and the two clocks need not be related. Every scan
flop is an ``SDFH`` with only a QN output, so each stage inverts the data
that it shifts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain and place
     - Flops a chain
     - Run
   * - 0 to 7
     - ``clk``, two in each slice (slice ``k`` holds chains ``2k`` and
       ``2k+1``)
     - 3,234 and 3,235
     - ``unit-cells``
   * - 8, 9, 10
     - ``clk``, spine
     - 4,466
     - ``release-7``
   * - 11
     - ``ring_clk``, spine
     - 101
     - ``release-7``

The synchronizers' flops stay out of the chains. The scan flush
(``make scan-flush-engine``) shifted all twelve chains of the routed engine
whole in ``release-7`` (4,554 s).

Reusing the slice
-----------------

One slice netlist and one constraint set serve four contexts. A parent
places the same abstract four times, near to and far from its command
source, as placed (R0) and mirrored about the y axis (MY).

.. list-table::
   :header-rows: 1

   * - Instance
     - Context
     - Orientation
     - x in ``unit-cells`` (um)
   * - ``u_slice0``
     - far
     - R0
     - 0.000
   * - ``u_slice1``
     - near
     - R0
     - 114.672
   * - ``u_slice2``
     - near
     - MY
     - 317.430
   * - ``u_slice3``
     - far
     - MY
     - 432.054

.. list-table:: Slice abstract
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Outline
     - 112.482 x 136.620 um, core 2,075 sites by 498 rows
     - ``slice-route-8``
   * - Pins
     - 558 on the north edge, 513 on the south edge, all on M5, 0.2 um deep
     - ``unit-cells``
   * - Supply pins
     - VDD and VSS on M6, 51 stripes each across the slice
     - ``unit-cells``
   * - Register files
     - 8, in two rows of four across the middle of the slice
     - ``slice-route-8``

The slice routes its signals on M2 to M6 (the clock on M4 to M6), so a
parent may route M7 and above over it.

Each signal pin stands on an M5 track of the slice, 0.012 um plus a multiple
of 0.048 um from its west edge. A parent whose M5 tracks are at the same
offset from its own origin puts every pin on a track by placing an R0 copy
at an x that is a multiple of 0.048 um, and an MY copy so that x plus the
slice width less 0.024 um is a multiple of 0.048 um. With the width of
112.482 um, that is 0.006 um past a multiple of 0.048 um, as for
``u_slice2`` and ``u_slice3`` above. Drop your straps onto the M6 supply
stripes from M7, and keep your own rows and rails one row clear of the
slice's north and south edges, where a shared rail would lie on the slice's
M1 and M2 obstruction.

The slice's rows hold ``TAPCELL_ASAP7_75t_R`` taps, 25 um apart. Tap your
own rows with the same master. The parent's LVS wells item in sign-off takes
only the parent's own tap master for a tap, inside the slice too, and it
flagged every slice n-well while the slice held LVT taps (run record
"Engine LVS wells: one tap master at both levels").

The clock pin (``clk``, on the north edge at x = 53.724 um in
``unit-cells``) sees the slice's
own tree. Its insertion delay to the registers is in the slice's Liberty as
the pin's clock tree path, and sign-off measures the mean arrival with the
pin driven by a ``BUFx4_ASAP7_75t_R``.

.. list-table:: Clock insertion of ``slice-route-8`` (ps)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Clock tree path in the Liberty, min / max
     - 137.4 / 197.7
     - 96.8 / 142.4
   * - Mean register arrival, pin undriven (views)
     - 163.0
     - 112.6
   * - Mean register arrival, pin driven (sign-off)
     - 189.8
     - 122.0

Your tree must place the slice's registers at the mean arrival of the logic
that talks to it, which means reaching the clock pin earlier by the mean
insertion at each corner. The engine does so for all four copies with a
repeated trunk and a driver over each clock pin.

Every port budget of the slice is a pair counted from that mean arrival: the
maximum is the latest arrival over the four contexts at SS and the minimum
the earliest at FF, less 5 ps that the slice keeps as hold margin. Slice
port budgets (section "Revision") gives every pair, and the slice's SDC
(``constraints/rs_slice.func.sdc`` and ``constraints/rs_slice.shift.sdc``)
holds them. Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and
every output as loaded with 4 fF. A parent meets the slice's contract when
each port's arrival lies inside its pair in every context at both corners.
