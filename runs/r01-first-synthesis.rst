R01 First synthesis and the area cut
====================================

The first synthesis of the full RTL (commit 26b3bda, built at 8552c7b with
``make synth``, slow corner, registers kept by name) gave 116,970 cells,
20,318 flops and 1.880 mm2 of standard cells. Counting every flop as a scan
flop (63.5 um2 against 49.0 um2) adds 0.295 mm2, so the cells came to
2.175 mm2 against the budget of 1.95 mm2, and a core at 56% utilization would
have been 7.2 mm2, over the 7 mm2 outline.

Most of the area was in the crossbar strip's word buffers and in hold
multiplexers. A build with the hierarchy kept, used only to measure, split it
as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cell area (mm2)
     - Flops
   * - Word buffers and bank selects (32)
     - 0.918
     - 9,431
   * - Lanes (32)
     - 0.325
     - 2,496
   * - Seam rows (31)
     - 0.291
     - 3,968
   * - Register file
     - 0.147
     - 1,711
   * - Line-buffer channels
     - 0.103
     - 1,720
   * - Line setup, mask, raster input
     - 0.083
     - 876

Of the 117,000 cells, 34,314 were sg13g2_a22oi_1 and 18,872 sg13g2_inv_1:
nearly every stored bit had an AND-OR hold multiplexer and an inverter in
front of it. The fix was to load the word-buffer slots, the seam rows and the
lanes' two data words through clock gates of their own, with the enable taken
from registers, and to keep one row register per seam, loaded after the
previous line has left every lane. Each gate hangs on the ungated clock, so
every gated clock is one gate from the root.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (8552c7b)
     - After (4f6faee)
   * - Cells
     - 116,970
     - 86,027
   * - Flops
     - 20,318
     - 19,167
   * - Clock gates
     - 46
     - 269
   * - Standard-cell area (mm2)
     - 1.880
     - 1.586
   * - With scan flops (mm2)
     - 2.175
     - 1.864

Lane width was also swept on the first RTL (16: 89,510 cells, 1.438 mm2; 24:
102,457 cells, 1.662 mm2). Below 32 a lane receives fewer than 8 nozzles a
cycle, so the readout of 2,048 nozzles cannot fit in 280 cycles; the line
setup and turn schedule also support only 32, so 32 stays. Those two builds
were not simulated.
