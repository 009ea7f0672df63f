R09 Raster registers in the lane corridors
==========================================

In R08 the raster input registers stood at the channel mouths, within 90 um
of the column. A wire from such a register to the far pair's write-data
register has its box between the register and the memories, so global route
kept all 256 runs in that strip, where the mouths' own wires turn as well.

This run puts the 32 registers of each channel in two rows of the corridor
between the two lane fences nearest the channel's middle, from the fences'
west edge 300 um eastward. Each run may then go up anywhere between the
column and its register. Two runs compare the rail vias of R08 with vias of
one cut.

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R09, two cuts
     - R09, one cut
   * - Global route overflow, first route (tracks)
     - 29
     - 21
     - 16
   * - Global route overflow, after repair (tracks)
     - 24
     - 22
     - 13
   * - Total wire length after global route (mm)
     - 12.57
     - 12.82
     - 12.78
   * - Detailed route
     - no violation
     - no violation
     - no violation
   * - Extracted setup, slow corner (ns)
     - +0.636
     - +0.476
     - +0.000
   * - Static drop on VDD and VSS
     - 0.82% and 1.82%
     - 1.33% and 2.05%
     - 0.47% and 1.22%

One cut halved the overflow again and left the drop well inside the 3%
target, so the grid keeps it.

The registers did not stay in the corridors. The repair behind the tree moved
most of them back toward the column, the register of bit 64 from x = 895 um to
x = 843 um, and the overflow returned to the mouth of channel 1. Next to them
stood pair 1's launch registers, which global placement had put up to 400 um
south of their channel.

Setup after extraction ranged from +0.636 ns down to +0.000 ns over these
three runs, always on a lane's ``hd_data`` path through the word select in
the crossbar strip. On the worst one, a ``nand4_1`` and an ``a22oi_1`` each
drove about 370 um of wire. Global route with the extraction rules had read
+0.47 ns on that path, so the rules narrowed the gap between the estimate and
extraction but did not close it (see R10).
