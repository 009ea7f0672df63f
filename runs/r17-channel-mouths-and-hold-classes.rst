R17 Channel mouths and hold margins by class
============================================

Two items of the signed-off layout of run R16 (commit 2005f29) were taken
into the flow: the one track of global-route overflow, and the 6,389 hold
buffers that three repairs had added. The base database that the raised-clock
rounds start from is this run's (commits 601810f and 6af86d6, built by
``make final`` at 1ff09ed).

Global route
------------

R16's global route ended with one track over on Metal4, in the gcell at
(792.0, 1778.4) to (799.2, 1785.6) um, at the south-east corner of bank pair
3's upper memory. There the wires of the pair's channel (capture registers,
the scan enable tree, a clock net) turn north along the column's east edge.
The floorplan had moved the lower memory of that pair 0.50 um down for the
n-well clearance, so that its channel stood 71.74 um tall against 71.24 um
for the others::

    Metal4         1080623        403439           37.33%             0 /  1 /  1
    Total          4549965       1407060           30.92%             0 /  1 /  1
    violation type: Vertical congestion
        srcs: net:clknet_8_12_0_core_clk ... net:u_lbuf.g_pair\[3\].u_pair.capture\[11\] ...
        comment: capacity:19 usage:20 congestion:1
        bbox = (792.0000, 1778.4000) - (799.2000, 1785.6000) on Layer -

Moving the pair as a whole instead, so that every channel kept its height,
cleared that corner but gave a different placement. Its placement repair
started under the 0.26 ns setup margin (+0.221 ns, against +0.282 ns in
R16), inserted 1,434 repeaters on the bank buses, and global routing
overflowed 22 tracks in the lane corridors between x 1166 and 1310 um. Moving
the pair up by 0.01 um, so that the row cut took the facing row away, gave 5
tracks over, four of them at channel mouths (bank pairs 1, 4 and 5), on the
capture, write-data and raster nets.

Each channel's mouth carries every signal of its pair (64 capture and 64
write-data bits, the raster slice, addresses, controls, scan and clock), and
it ran at about 100% of its capacity on Metal3 and Metal5, so that any
placement put a few gcells over. The 8 um gaps between pairs held the two
2 um keep-outs and 4 um that nothing used. With the pairs 4 um apart each
channel is 74.84 um tall (3.6 um more, about 13 tracks on Metal3 and Metal5
after the layer adjustments), no memory needs the n-well move, and global
routing overflows nowhere::

    Metal4         1080182        400920           37.12%             0 /  0 /  0
    Total          4548931       1409464           30.98%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (921.6, 1339.2) (950.4, 1368.0) um: 101% of what
    detailed routing can fill; 0.0% of the die is above 100%.

The floorplan check now holds the gaps to 3.5 to 4.5 um and every channel to
one height. On R16's placed layout it fails on both (gaps of 7.50 and
8.00 um, channels of 71.24 and 71.74 um).

Hold buffers
------------

The repair behind the clock tree, the one after global routing and the one
after detailed routing all used the 0.1 ns hold margin that only the memory
inputs need, behind their 0.8 ns clock advance. ``make hold-classes``
(``scripts/hold_classes.tcl``) counts the hold buffers (``holdN``) by the
class of end that they stand before, and times every hold end with all hold
buffers taken out, on the placement estimates of the post-tree repair, for
the slack before repair. On R16:

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers (tree, global route, routed)
     - Worst slack before repair, fast / slow (ns)
   * - Memory data
     - 943 (740, 0, 203)
     - +0.013 / +0.047
   * - Memory address
     - 240 (217, 0, 23)
     - +0.111 / +0.270
   * - Memory control
     - 0
     - no end under 0.1 ns
   * - Scan shift (Q to SCD)
     - 3,404 (650, 590, 2,164)
     - +0.031 / +0.256
   * - Ports
     - 1,792 (54, 858, 880)
     - -0.028 / +0.031
   * - Register to register
     - 10 (1, 1, 8)
     - +0.102 / +0.352

The repairs padded ends that met the margin already: the routed repair found
147 ends under 0.1 ns and added 3,278 buffers. Endpoint by endpoint on the
same DEF, the flow's extracted fast-corner hold slack was at most 0.023 ns
above sign-off's (run S05), so every end but the memory inputs is now
repaired to 0.05 ns, which leaves sign-off at least 0.027 ns. During each
hold repair the memory clock pins carry 0.1 ns of hold uncertainty in place
of the clock's 0.05 ns, so that the memory inputs still get their 0.1 ns.
No written constraint keeps it.

.. list-table::
   :header-rows: 1

   * - Figure
     - R16 (2005f29)
     - R17 (1ff09ed)
   * - Hold buffers (tree, global route, routed)
     - 6,389 (1,662, 1,449, 3,278)
     - 3,785 (943, 1,069, 1,773)
   * - Memory data, address / scan shift / ports / register
     - 943, 240 / 3,404 / 1,792 / 10
     - 1,500, 297 / 1,220 / 768 / 0
   * - Cells without fill (20 memories included)
     - 111,508
     - 108,975
   * - Standard-cell area (um2)
     - 2,099,555
     - 2,080,371
   * - Hold buffer area (um2)
     - 52,596
     - 30,471
   * - Flow hold, fast corner (ns)
     - +0.109
     - +0.088
   * - Flow setup, slow corner (ns)
     - +0.286
     - +0.272

The memory data class gained buffers (1,500 against 943), since the pin
uncertainty pads memory inputs past 0.1 ns too. The saving comes from scan
and port ends. Sign-off and power figures of this layout are in the record
of sign-off run S06.
