R05 Wider mouth corridor and launch registers at the mouths
===========================================================

Two changes were tried against the overflow of R04, each in a run of its own,
and both were taken back.

.. list-table::
   :header-rows: 1

   * - Change
     - Global route overflow (tracks)
     - Placement worst slack (ns)
     - Verdict
   * - Corridor along the column 150 um wide instead of 100 um
     - 54
     - +0.67
     - Longer wires (13.54 mm against 12.44 mm), taken back
   * - Launch registers fixed at their channel's mouth
     - 51
     - +0.32
     - The crossbar path lost its freedom, taken back

Neither removed the crowding against the column's edge. The raster skid
buffer feeds each beat slice to pairs ``k`` and ``k + 4``, about 1,270 um
apart, so its 256 nets run up the column's edge whatever the corridor's width.
