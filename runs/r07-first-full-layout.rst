R07 First full layout in the main build
=======================================

This run takes the settings of R06 through the whole flow in the main build
folder, with the layout check, the floorplan check, the picture and the
equivalence proof behind it. ``make final`` took 177 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - worst slack +0.27 ns, total negative slack 0
   * - Clock tree
     - 4,122 buffers on core_clk, latency 1.75 to 2.62 ns, largest slew at a
       register 102 ps at the slow corner
   * - Memory clock advance after the tree
     - 0.755 ns at the slow corner, 0.330 ns at the fast corner
   * - Hold cells
     - 1,365 behind the tree, 886 more at global route
   * - Global route
     - 30 tracks over the adjusted capacity on 30 gcell edges, all with free
       tracks, along the column's east edge
   * - Antennas
     - 122 diodes at global route, then 119 diodes and 564 jumpers in detailed
       routing, none left
   * - Detailed route
     - no violation, 10.18 m of signal wire
   * - Extracted, slow corner
     - setup +0.111 ns, hold +0.146 ns
   * - Extracted, fast corner
     - setup +2.124 ns, hold +0.057 ns
   * - Standard-cell area
     - 2.078 mm2 besides the memories, fill not counted
   * - Routed netlist against the RTL
     - equivalent

The global route overflow did not reach zero. It stays on Metal2 and Metal4
along the column's east edge, where every channel's wires turn and the raster
skid buffer's nets run between pairs ``k`` and ``k + 4``, and detailed routing
cleared it. The setup margin of 0.26 ns is kept up to global route and lost
after extraction, where the crossbar and read paths end at +0.11 ns.

You repeat the run with ``make final check-flow check-floorplan picture
equiv``.
