R11 Repair after routing, and the layout as it stands
=====================================================

This run takes R09 with one cut, the raster registers placed on legal rows of
their corridors and freed after the timing-driven placement, and the repair
of R10 after detailed routing, through the whole flow with the layout check,
the floorplan check, the equivalence proof and sign-off's early run behind
it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Global route
     - 23 tracks over the adjusted capacity at the first route, 22 on
       22 gcell edges after the repairs, all with free tracks
   * - Hold cells
     - 979 behind the tree, 509 at global route, 20 after routing
   * - Repair after routing
     - 3,067 cells new, resized or moved, routed again without a violation
   * - Detailed route
     - no violation, 10.59 m of signal wire
   * - Extracted, slow corner
     - setup +0.698 ns, hold +0.132 ns
   * - Extracted, fast corner
     - setup +2.198 ns, hold +0.068 ns
   * - Static drop on VDD and VSS
     - 0.61% and 1.35%
   * - Standard-cell area
     - 2.065 mm2 besides the memories, fill not counted
   * - Layout, floorplan and early sign-off checks
     - passed
   * - Routed netlist against the RTL
     - equivalent

The raster registers on legal rows overflowed 22 tracks where the same
placement without the snap to rows had given 13 (R09). Two more runs changed
one setting each and were taken back.

.. list-table::
   :header-rows: 1

   * - Change
     - Global route overflow (tracks)
     - Extracted setup, slow corner (ns)
   * - None, as above
     - 22
     - +0.698
   * - Metal3 adjustment of 0.2 instead of 0.3
     - 26
     - +0.406
   * - Density held to 30% instead of 40% along the column's edge
     - 40
     - +0.612

The repair after routing held the setup margin of 0.26 ns in all three, where
without it R08 to R10 had ended anywhere from +0.000 ns to +0.636 ns.

The overflow did not reach zero. It stays on the vertical edges just east of
the column at the lower corner of channel 1 and the upper corner of
channel 3, and on the horizontal edges just inside the exits of channels 1
and 4. At channel 3, 129 of the 225 nets that cross its upper edge in the
50 um next to the column are raster write-data wires, and 43 run from pair 3's
capture registers to launch registers that global placement put outside the
channel's height. Inside the exit of channel 4, 153 buffered write-data nets
cross where the pair has only 64 write-data registers, because the buffers of
the runs to pair 0 stand in the channel's exit. Both are left for the next
round.

You repeat the run with ``make final check-flow check-floorplan equiv early``.
