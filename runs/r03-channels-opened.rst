R03 Channels opened to placement
================================

The congestion report of R02 put 207 of its 223 overflowing tracks on the
vertical layers between x = 750 and 1,100 um, mostly level with the channel
mouths of pairs 0 to 2. A count of the nets that cross y = 700 um there named
the channel registers: 192 write-data nets, 171 memory outputs and 64
address nets, besides the bank buses. The channels themselves held only the
memories' tie cells and a few buffers, at about 9% density.

The macro step of the flow lays a soft blockage over each gap between two
memories, which covers every channel, so global placement had pushed each
pair's address, write-data and capture registers out to the mouth, and their
wires ran up and down the column's east edge.

This run removed those soft blockages. Global placement then drew into the
channels not only each pair's own registers but also cells that serve all
pairs, such as the crossbar's read addresses and the raster skid buffer,
toward the middle of their memory pins. Their wires had to leave the channels
eastward and come back, since only Metal5 crosses a memory.

.. list-table::
   :header-rows: 1

   * - Figure
     - R02
     - R03
   * - Global route overflow (tracks)
     - 223
     - 19,180
   * - Placement worst slack (ns)
     - +0.41
     - +0.34

The channels must therefore hold their pair's cells and nothing else
(see R04).
