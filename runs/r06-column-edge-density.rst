R06 Density held along the column's edge, and the first route
=============================================================

The overflow of R04 sat on the first gcells east of the column, where the
registers that serve the channels had packed themselves against the memories'
keep-out and taken the vertical tracks under the TopMetal1 straps' via stacks.
This run holds the first 50 um east of the column to 40% cell density with a
partial placement blockage, and otherwise keeps R04.

.. list-table::
   :header-rows: 1

   * - Figure
     - R04
     - R06
   * - Placement worst slack (ns)
     - +0.49
     - +0.63
   * - Global route overflow after placement (tracks)
     - 37
     - 28
   * - Global route overflow in the flow, after repair (tracks)
     -
     - 20, on 19 gcell edges that all have free tracks

The run then went on through the tree, global and detailed routing and the
final extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree
     - 4,344 buffers on core_clk, fanout 8 at most, latency 1.60 to 2.51 ns
       with the memory pins the earliest
   * - Memory clock advance
     - 0.76 ns at the slow corner, 0.38 ns at the fast corner
   * - Repair behind the tree
     - setup +0.58 ns, 857 hold cells
   * - Global route
     - setup +0.60 ns (estimated), 1,039 more hold cells, 124 antenna diodes
   * - Detailed route
     - no violation after 8 passes, 30 more diodes and one jumper for antennas
   * - Extracted, slow corner
     - setup +0.16 ns, hold +0.016 ns
   * - Extracted, fast corner
     - setup +2.10 ns, hold +0.047 ns

Setup lost 0.44 ns between the estimate at global route and extraction, so
the margin of 0.26 ns was not kept to the end. You repeat the run with
``make final BUILD=build/<trial folder>``.
