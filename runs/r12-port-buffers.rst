R12 Port buffers to the end of the flow
=======================================

Sign-off's electrical check failed on the earlier layout, because
``ras_tdata[138]``, ``ras_tdata[200]`` and ``ras_tdata[213]`` drove a flop's
D pin directly. This run traced the port buffers through the saved steps of
that layout and then tried two ways of keeping them.

.. list-table::
   :header-rows: 1

   * - Step
     - Ports that touch a cell other than a buffer
   * - Port buffering, before global placement
     - none
   * - Timing-driven global placement
     - 5, four raster inputs on a flop and ``ras_tlast`` on an inverter
   * - Clock tree and its repair
     - 7, ``ras_tdata[197]``, ``ras_tvalid`` and ``ras_tuser`` now on
       inverters as well
   * - Routed layout
     - 7, unchanged

The timing-driven placement removes a port buffer like any other buffer, and
the repair behind the tree rebuilds some as inverter pairs. The two clock
ports feed the root cell of their tree, an inverter, and are left out of the
count.

Keeping the buffers from the start, where the flow puts them on, took them
and their port nets from every later step. The small buffers on
``core_rst_n`` and ``scan_en`` then drove their whole nets during the
timing-driven placement, which read its worst slack as -3.05 ns instead of
-1.03 ns and placed the rest of the design worse. Global route overflowed
213 tracks in the run that also had the raster taps of R13, where the same
taps with late port buffers gave 130.

The flow therefore leaves the buffers to the placement and the tree, and
just before global route puts a buffer on each port that lacks one and keeps
every port buffer and port net from then on. Repairs may still buffer the net
between a port buffer and its logic. On the R11 placement the repairs had
left every port buffer in place this time, and the step only kept them. On the
placement of the raster taps of R13 it put buffers on ``ras_tuser`` and
``ras_tvalid``, whose port buffers the repair behind the tree had rebuilt as
inverters. In both, global route was as before and the routed layout had no
port left without a buffer.

The layout check now fails when a port's net joins anything but buffers and
antenna diodes, clock ports aside. Run on the earlier routed layout, it
failed as it should.

.. code-block:: text

   check_flow: ports not behind a buffer: 7
   check_flow: FAIL 7 ports not behind a buffer: {ras_tdata[138]:sg13g2_sdfrbpq_1}
   {ras_tdata[197]:sg13g2_inv_2} {ras_tdata[200]:sg13g2_sdfrbpq_1}
   {ras_tdata[213]:sg13g2_sdfrbpq_1} ras_tlast:sg13g2_inv_8 ras_tuser:sg13g2_inv_8
   ras_tvalid:sg13g2_inv_8
