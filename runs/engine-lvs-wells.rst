Engine LVS wells: one tap master at both levels
================================================

Every engine sign-off run since ``engine-route-2`` failed LVS on its wells
item, always on the n-wells inside the four slice instances and never on
the spine's. With signoff 1.6d on the databases of the release run
``release-2``::

    OPEN  lvs          6 of 7 items passed, 411 s
            fail wells: 2316 n-wells reach no tap (fill every row): 373.671,39.15 um, 373.671,34.83 um, ... and 2311 more
            note: traced to their pins, and not checked inside: rs_slice

The slice's own run passes wells on the same slice GDS, and a flat KLayout
pass over ``engine-route-2``'s GDS had found every n-well on an n-tap, so the item
stood as a ``tool:`` row in ``signoff/pending``.

Cause
-----

The two levels place different tap cells. The slice's floorplan placed
``TAPCELL_ASAP7_75t_L`` (2,880 of them) and the engine's
``TAPCELL_ASAP7_75t_R``. Listing the cells of the assembled GDS shows both
masters, the LVT one only inside the ``rs_slice`` cell. As the copies below
show, the engine's wells item counts the slices' n-wells but took only the
engine's own tap master for a tap, so no slice well reached one.

The cause was shown on copies of ``release-2``'s files, with the build
folder linked to the copy. In both the engine's GDS and the slice's GDS,
the 2,880 tap instances of the ``rs_slice`` cell were moved to the RVT
master by a short KLayout script. Nothing else changed. Then
``signoff run signoff/rs_engine.toml --only lvs -j 4`` on the copy gave::

    PASS  lvs          7 of 7 items passed, 399 s
            note: traced to their pins, and not checked inside: rs_slice
            note: nothing fails under the pending row rs_engine:lvs:wells in signoff 1.6d: remove the row if its fault is mended

``--only drc,lvs`` on the slice's copy passed the deck's rules on its 36
windows (no marker beyond the rules that stock blocks break). Its
``gds/cells`` items failed, as expected, because the copy's database still
held the LVT taps.

.. list-table:: LVS of the engine on ``release-2``'s databases
   :header-rows: 1

   * - Slice tap master
     - ``wells``
     - LVS items passed
     - Time
   * - ``TAPCELL_ASAP7_75t_L`` (as built)
     - 2,316 n-wells reach no tap
     - 6 of 7
     - 411 s
   * - ``TAPCELL_ASAP7_75t_R`` (GDS copies)
     - pass
     - 7 of 7
     - 399 s

Fix
---

A tap cell has no logic, and both masters have the same size and n-tap.
The slice's floorplan (``flow/rs_slice/floorplan.tcl``) now places the
engine's RVT tap as its tap and end cell, and the ``tool:`` row was removed
from ``signoff/pending``. The slice's netlist names the tap master, so the
change rebuilds both levels. The release run ``release-4`` is the first
build with it.
