Slice placement: the scan enable in the flow
============================================

The first global placement read the functional SDC with the case analysis on
``scan_en`` and ``test_mode`` lifted, so that shift paths would be timed and
repaired in the flow. Timed against the 1 ns clock, ``scan_en`` then fed 6,198
scan enables through a chain of 27 ``BUFx16f`` that the timing-driven
placement's repair strung along the slice::

    490.0  490.0 v input external delay
     46.7  536.7 v scan_en (in)
     67.2  603.9 v load_slew377/Y (BUFx16f_ASAP7_75t_R)
     ...
     52.8 1995.9 v load_slew193/Y (BUFx16f_ASAP7_75t_R)
      1.9 1997.7 v u_south_buffer/g_entry[7].u_entry/data_out[20]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                -1080.4   slack (VIOLATED)

No sign-off mode times that path, since ``scan_en`` is a constant in both. The
timing-driven placer nevertheless weighted the nets by it.

With the case analysis held as the SDC has it, the SDFH scan inputs are still
timed, because their plain setup and hold arcs carry no condition (a shift
hold path read +46 ps at global placement). The flow now reads the SDC as it
stands. The resizer, however, skips nets held by case analysis, and the next
placed run left ``scan_en`` unbuffered with a 30.9 ns slew on its 6,198 loads.
The placement step therefore lifts the case analysis for ``buffer_ports`` and
``repair_design`` only, and sets it again before timing repair.

.. list-table::
   :header-rows: 1

   * - Flow setting
     - Result
   * - ``scan_en`` and ``test_mode`` free
     - WNS -1080.4 ps at global placement, all on ``scan_en``
   * - Case analysis held throughout
     - WNS -117.0 ps at global placement (the north queue's read ready), and
       after placement ``scan_en`` unbuffered, with a 30,945 ps slew at its loads
   * - Case analysis held, lifted for port buffers and ``repair_design``
     - ``scan_en`` buffered (104 to 108 buffers), no slew, capacitance or
       fanout violator

The global placement figures were taken with the first draft of the budgets,
before the Liberty derivation raised the read ready's to 575 ps.

``repair_design`` builds the ``scan_en`` tree as a chain of buffers. No mode
times it, and timed by hand on the placed slice it reaches the last scan
enable 1.24 ns after the pin (26 buffers), well inside the 10 ns shift cycle.
