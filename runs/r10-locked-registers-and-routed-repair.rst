R10 Locked raster registers, and a repair on extracted wires
============================================================

Two questions from R09 were tried, each on its own.

First, the raster input registers were locked in their corridors to the end
of the flow, on legal rows, with the one-cut rail vias of R09. They then
stayed where they were put, but global route overflowed far more, now on the
horizontal edges of the gcells just inside the channel exits and in the
corridors themselves.

.. list-table::
   :header-rows: 1

   * - Figure
     - R09, one cut
     - R10, locked
   * - Global route overflow, first route (tracks)
     - 16
     - 46
   * - Global route overflow, after repair (tracks)
     - 13
     - 42
   * - Total wire length after global route (mm)
     - 12.78
     - 13.17
   * - Extracted setup, slow corner (ns)
     - +0.000
     - +0.491

The registers are therefore fixed only for the timing-driven placement, as in
R09, and freed after it.

Second, a repair of setup and hold on the extracted routes, with the margins
of the earlier repairs (0.26 ns and 0.10 ns), was run on the routed layout of
R09 with one cut. It sized and buffered the weak drivers of the lane
word-select paths, legalized the cells, dropped the wires of every net on a
new, resized or moved cell and routed those nets again. Global route had read
that layout 0.54 ns better than extraction on its worst path, and the loads of
every net on it came out 10 to 25% larger once extracted, so a fixed margin
at global route would not have covered it.

.. list-table::
   :header-rows: 1

   * - Figure, both corners
     - Before
     - After
   * - Setup worst slack (ns)
     - +0.000
     - +0.659
   * - Hold worst slack (ns)
     - +0.068
     - +0.100
   * - Cells new, resized or moved
     -
     - 2,944
   * - Router violations after routing again
     - 0
     - 0
   * - Antenna violations
     - 0
     - 0
   * - Time on 8 threads (s)
     -
     - 15

The flow now runs this repair after detailed routing (see R11).
