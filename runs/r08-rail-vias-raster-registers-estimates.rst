R08 Rail vias, raster registers and wire estimates
==================================================

This run starts from R07 and makes three changes at once, each aimed at a
cause that the reports of R07 showed.

The overflow of R07 lay in gcells just east of the column, and the gcells
with the least capacity were those under a TopMetal1 strap. At every rail
crossing, the grid dropped a via stack of seven cuts across from Metal1 to
TopMetal1, whose 2.7 um pads on Metal2 and Metal4 took six of the fifteen
vertical tracks of such a gcell. Global route on the R07 placement, with the
grid alone rebuilt, gave the figures below.

.. list-table::
   :header-rows: 1

   * - Cuts across each rail via
     - Metal2 capacity (tracks)
     - Metal4 capacity (tracks)
     - Overflow (tracks)
   * - 7, as in R07
     - 1,228,404
     - 1,227,288
     - 17
   * - 2
     - 1,315,236
     - 1,314,072
     - 16
   * - 1
     - 1,336,752
     - 1,335,580
     - 9

This run gives each rail via two cuts across.

The nets on the overflowing edges were mostly the raster write data. Each
raster input register feeds the write-data registers of pairs ``k`` and
``k + 4``, so every bit needs one wire of 1,270 um up the column's east edge.
Global placement had put 55 of the 256 registers more than 300 um from their
pin, some next to the far pair, which added 62 mm of vertical wire on the
input side. This run places each register at the mouth of its pin's channel
after the first placement and fixes it for the timing-driven placement.

The setup margin was lost after extraction because the repairs behind the
tree and at global route estimated wires from the kit's layer values alone.
On the R07 global route, the same wires read a worst slack of +0.75 ns that
way and +0.39 ns with the kit's extraction rules read first. This run reads
the rules before both repairs.

.. list-table::
   :header-rows: 1

   * - Figure
     - R07
     - R08
   * - Raster registers more than 300 um from their pin
     - 55
     - 0
   * - Global route overflow, first route (tracks)
     - 27
     - 29
   * - Global route overflow, after repair (tracks)
     - 30
     - 24
   * - Hold cells behind the tree and at global route
     - 1,365 and 886
     - 1,015 and 540
   * - Detailed route
     - no violation
     - no violation
   * - Extracted setup, slow corner (ns)
     - +0.110
     - +0.636
   * - Static drop on VDD and VSS
     - 0.37% and 2.22%
     - 0.82% and 1.82%
   * - Standard-cell area (mm2)
     - 2.078
     - 2.066

The worst paths of R07 ran from a lane's state registers through the word
select in the crossbar strip and back to the lane's ``hd_data`` register. A
``nand4_1`` there drove 440 um of wire in 1.48 ns, a load that the repairs
had not seen. With the rules read, the repairs sized such drivers, and the
margin of 0.26 ns held after extraction.

The overflow moved rather than went. It now lay level with the mouth of
channel 3, across the 80 um next to the column, where the runs of all four
slices meet. The registers at the mouths still held every run between
themselves and the memories (see R09).
