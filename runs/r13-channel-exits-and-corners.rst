R13 Channel exits and corners
=============================

This round read the congestion of R11 again, net by net, and tried four
changes against it. Each run also carries the late port buffers of R12, which
leave the placement and the global route unchanged.

What the map shows
------------------

At the first global route of R11, the vertical tracks of the 210 um east of
the column were 85 to 90% used from channel 1 to channel 6, and those of the
lanes beyond only 25 to 50%. A horizontal line midway between channels 3 and
4 crosses 523 nets in that strip, 214 of them raster write-data runs and 186
bank-bus wires from the launch registers. Each channel exit is crossed by 200
to 230 nets, against some 235 horizontal tracks, and the overflow sat at the
last gcells inside the exits of channels 1 and 4 and at the corners where the
column meets the lower edge of channel 1 and the upper edges of channels 2
and 3.

Three wastes showed in the nets at those gcells.

* Tie cells of the channel flops stood at the mouths, since nothing placed
  them, and once the repair let one tie serve its neighbours' loads, each
  drove up to eight flops across the exit.
* The first repeater of a raster run to the far pair stood inside the near
  pair's channel, where the shortest tree branches, so the run entered the
  exit and left it again.
* Pair 3's launch registers stood 50 to 115 um above its channel, and pair 1's
  up to 370 um below, so their capture wires turned at the corners.

The runs
--------

Each row adds its change to the state named in it.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow, first route (tracks)
     - Overflow after the repairs (tracks)
     - Wire after global route (m)
     - Verdict
   * - None, R11 repeated
     - 23
     - 22
     - 13.05
     - reference
   * - A kept tap buffer on each raster run beside the far channel's
       registers, registers 30 um apart, on R11
     - 130
     - 193
     - 14.28
     - taken back
   * - Ties placed with their channel loads, and repeaters without a load in
       their channel moved to its mouth, on R11
     - 18
     - 15
     - 12.74
     - kept
   * - Launch registers fixed at their channel mouth for the placement, on the
       row above
     - 39
     - 88
     -
     - taken back
   * - Repeaters of the raster runs moved out of the 100 um strip along the
       column, each to an x of its own by bit, on the row above
     - 0
     - 0
     - 12.76
     - kept

The taps did take the raster runs off the column's edge, but the registers
30 um apart and the taps' own runs lengthened every lane's routes. The launch
registers at the mouths crowded the mouth with the bank bus, which then
started its climb there for every pair, as in R05. An earlier try of the same
change, with the port buffers kept from the start, gave 52 and 67.

With the ties and repeaters in their place, no gcell edge inside an exit
overflowed any more, and the horizontal crossings next to the exits of
channels 1 to 3 fell from 203 to 214 nets to 192 to 200. What was left lay on
the vertical edges at the upper corners of channels 2 and 3, within 80 um of
the column, where the raster runs' repeaters stood between 775 and 875 um.
The last change moves those repeaters, up to 524 of them at a step, to
between 900 and 1,275 um. It runs before detailed placement, behind the tree
and before global route, since each repair puts new repeaters against the
column.

How much margin
---------------

Global route in the flow starts from the placement behind the tree and
reroutes only what the repairs change. Routed afresh on the placement after
its repairs, the layout overflows a little, so the table also gives that
figure, with the kit's capacity and with 0.05 more of each layer held back.

.. list-table::
   :header-rows: 1

   * - Placement
     - Afresh (tracks)
     - Afresh, 0.05 more held back (tracks)
   * - Ties and repeaters in their place
     - 10
     - 24
   * - Raster runs spread as well
     - 6
     - 6

Two more runs of the kept flow drew the global placement anew, with
``GLOBAL_PLACEMENT_ARGS="-random_seed 2"`` and ``3``.

.. list-table::
   :header-rows: 1

   * - Placement seed
     - Overflow after the repairs (tracks)
     - Setup at the end of the flow (ns)
   * - Default
     - 0
     - +0.74
   * - 2
     - 1, inside the exit of channel 1
     - +0.70
   * - 3
     - 0
     - +0.68

The kept run
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Ties placed in the channels
     - 1,312
   * - Repeaters moved out of the channels
     - 20 before detailed placement, 81 behind the tree, 66 before global
       route
   * - Raster repeaters moved east
     - 524 before detailed placement, 140 behind the tree, 21 before global
       route
   * - Hold cells
     - 1,194 behind the tree, 464 at global route
   * - Global route
     - no overflow at the first route or after the repairs
   * - Repair after routing
     - 3,108 cells new, resized or moved, routed again without a violation
   * - Extracted, slow corner
     - setup +0.744 ns, hold +0.154 ns
   * - Extracted, fast corner
     - setup +2.249 ns, hold +0.072 ns
   * - Ports without a buffer
     - none
   * - Standard-cell area
     - 2.067 mm2 besides the memories, fill not counted
   * - Layout, floorplan and early sign-off checks
     - passed
   * - Routed netlist against the RTL
     - equivalent

You repeat the run with ``make final check-flow check-floorplan equiv early``.
