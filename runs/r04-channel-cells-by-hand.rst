R04 Channel cells by hand
=========================

Each channel keeps one soft blockage, so that global placement places no
cell in it. After the first global placement, each pair's own cells are put
in its channel under the memory pins they serve and fixed for the
timing-driven placement: the cells on nets to that pair's memory pins alone
(address and write-data registers, half select, ties) and the cells behind
the half select up to the capture register. They are freed again for sizing
and legalization afterwards. The launch registers stay at the mouth.

.. list-table::
   :header-rows: 1

   * - Figure
     - R02
     - R04
   * - Cells placed in the channels
     - none
     - 7,128
   * - Global route overflow (tracks)
     - 223
     - 37
   * - Total wire length after global route (mm)
     - 14.56
     - 12.44
   * - Placement worst slack (ns)
     - +0.41
     - +0.49

The overflow left lay on Metal2 and Metal4 just east of the column, level
with the channels of pairs 1 and 3, where the launch registers, the raster
skid buffer and the bank buses meet.
