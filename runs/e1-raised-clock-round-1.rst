E1 Raised clock, timing-ECO round 1
===================================

Round 1 takes the routed base database of run R17 (``make final`` at commit
1ff09ed) to 156 MHz (6.4103 ns), with ``eco/round1.tcl`` applied by ``make
eco`` to a copy of it. Its database, DEF, netlist and GDS stand in
``build/hsu_156/round1``.

Plan
----

The base was timed at 6.4103 ns by sign-off's slack check
(``CORE_PERIOD=6.4103 signoff run signoff/hsu.toml --only slack``): setup
+0.0495 ns at the slow corner, hold +0.0862 ns at the fast corner. Hold is the
same at both periods. Only setup at the slow corner came within 0.1 ns of
failing, at 20 ends in the flow's view: the lanes' head-data registers
(``u_readout.lanes[*].u_lane.hd_data``, behind the lanes' running and hold
logic) and the mask unit's address registers (``u_mask.address``). The
worst-path table at both periods is in the record of sign-off run S06.

On the R16 layout, sign-off read setup at the slow corner up to 0.031 ns
below the flow at one end and up to 0.059 ns above it at others. The round
repairs setup at the slow corner to 0.13 ns in the flow's view, so that
sign-off keeps about 0.1 ns, and hold only where it would fall below the
base's own worst. A first version let the repair buffer as well: it reached
+0.286 ns with 892 new buffers for two ends (1,388 instances, 1.27%). The
round now changes a few cells at a time, each step timed.

Result
------

In the flow's view (``timing.tsv`` in the round's folder), on the extracted
routes with the corners' capacitance:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS before / after (ns)
     - Hold WNS before / after (ns)
   * - slow
     - +0.0237 / +0.1351
     - +0.2860 / +0.2860
   * - fast
     - +2.0034 / +2.0034
     - +0.0755 / +0.0755

At sign-off, every mode and corner, before from ``CORE_PERIOD=6.4103
signoff run signoff/hsu.toml --only slack`` on the base and after from
``signoff run signoff/hsu_156.toml --only ...,slack,...`` on the round:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS before / after (ns)
     - Hold WNS before / after (ns)
   * - func, slow
     - +0.0495 / +0.1622
     - +0.2843 / +0.2843
   * - func, typ
     - +1.4511 / +1.4511
     - +0.1717 / +0.1717
   * - func, fast
     - +1.9958 / +1.9958
     - +0.0862 / +0.0861
   * - scan_shift, slow
     - +0.7383 / +0.7383
     - +0.2843 / +0.2843
   * - scan_shift, typ
     - +3.0814 / +3.0814
     - +0.1717 / +0.1717
   * - scan_shift, fast
     - +4.3831 / +4.3831
     - +0.0862 / +0.0861

Setup and hold TNS are 0 at every mode and corner before and after, in both
views, and no pin misses its slew, capacitance or fanout limit.

The round resized 39 instances and moved 6 of them while legalizing, and it
added and removed none: 45 of the frozen database's 108,975 instances without
fill and tap cells, or 0.041% against the 4% budget. ``touched.tsv`` in the
round's folder names each one with its cell and place before and after. Its
routing left no violation and no antenna miss, and the repair, routing and
extraction took 20 s.

``make eco-equiv`` proved the round's netlist equal to the RTL, and ``make
eco-floorplan`` found every memory where the base has it.
``signoff run signoff/hsu_156.toml --only lock,design,bench,slack,electrical,frozen``
passed every check it ran (frozen: 6 of 6, no change to logic, ports, pins,
pin order, outline or clock tree). The whole sign-off of the round, in run
S06, ended in SIGNOFF PASS with 30 checks passed: 45 instances touched against
the goal of at most 4,359, static IR drop 0.60% on VDD and 0.49% on VSS, and
79.2 mW of workload power at 6.4103 ns. The own checks pass on the round at
6.4103 ns, idle power included (12.5% of full load).
