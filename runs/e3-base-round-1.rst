E3 Base revision, timing-ECO round 1
====================================

Round 1 of the base revision takes the routed release 1.0 base database (run R17, DEF SHA-256
9ac7cf1bd324) and repairs what the kit's cell Liberty 0.1.4 finds on it (run W02), under the rules
of the raised clock's change order: frozen RTL, netlist function, floorplan, macro placement, pins
and clock-tree topology, and at most 4% of the frozen instances touched. ``make eco-150`` applies
``eco/base_round1.tcl`` to a copy of the database and writes ``build/hsu_150/round1``. Its sign-off
configuration is ``signoff/hsu_150.toml``, with a ``[frozen]`` table on the 1.0 base and the goal
``eco_cells_touched`` of at most 4,359.

Plan
----

On 0.1.4 the base fails hold at the fast corner at seven ends: six head inputs (``hd_ready[8]`` to
``hd_ready[10]`` into their lanes' ``finished`` and ``hd_valid`` registers, worst -0.0289 ns) and
``scan_in[3]`` (-0.0036 ns). Setup keeps +0.112 ns at the slow corner, and no setup class comes within
0.05 ns, so setup is not repaired. The scan data and raster input classes stand at +0.009 and
+0.028 ns and pass.

The round times each corner twice in one session, with the platform's cell Liberty (0.1.3) and with
the kit's (0.1.4, scenes ``slow_second`` and ``fast_second``), so that a hold buffer for one library
cannot break setup or hold on the other. The flow's slacks were compared with sign-off's at every end
that sign-off puts under 0.05 ns (``scripts/slack_spread.py`` on the round's ``endpoints.tsv`` and
sign-off's ``sta.tsv``). At the 118 such ends on 0.1.4 the flow read hold from 0.022 ns below to
0.0074 ns above sign-off, so hold is repaired to 0.01 ns in the flow, and only at the ends below it.
The spread comes from the extractions (run V01).

Result
------

The round added 24 hold cells, resized one and moved that one. It took 26 s, rerouted the nets of the
touched cells with no violation and needed no antenna repair.

.. list-table:: Cells touched, by path class (``classes.txt`` in the round's folder)
   :header-rows: 1

   * - Class
     - Added
     - Resized
     - Moved
   * - head inputs (``hd_ready``)
     - 22
     - 0
     - 0
   * - scan inputs (``scan_in``)
     - 1
     - 1
     - 1
   * - raster inputs (``ras_tdata[20]``)
     - 1
     - 0
     - 0
   * - Total, 26 of 108,975 (0.024%)
     - 24
     - 1
     - 1

.. list-table:: Flow's worst slack before and after (``summary.txt``), ns
   :header-rows: 1

   * - Scene
     - Setup before / after
     - Hold before / after
   * - slow, 0.1.3
     - +0.2724 / +0.2723
     - +0.2860 / +0.2860
   * - fast, 0.1.3
     - +2.1239 / +2.1010
     - +0.0755 / +0.0965
   * - slow, 0.1.4
     - +0.0863 / +0.0862
     - +0.1145 / +0.1389
   * - fast, 0.1.4
     - +1.9692 / +1.9404
     - -0.0437 / +0.0102

Sign-off's timing (``signoff run signoff/hsu_150.toml -D cells=CELLS --only timing``, folders
build/m2/b150_0.1.3 and b150_0.1.4, DEF SHA-256 66967e608ef6) passed every item on both libraries:

.. list-table:: Sign-off worst slack, ns
   :header-rows: 1

   * - Library
     - Setup, func, slow
     - Hold, func, fast
     - Setup, scan shift, slow
     - Hold, scan shift, fast
   * - 0.1.3, 1.0 layout
     - +0.2982
     - +0.0862
     - +0.7383
     - +0.0862
   * - 0.1.3, round 1
     - +0.2981
     - +0.0955
     - +0.7383
     - +0.0955
   * - 0.1.4, 1.0 layout
     - +0.1119
     - -0.0289
     - +0.6500
     - -0.0289
   * - 0.1.4, round 1
     - +0.1118
     - +0.0088
     - +0.6500
     - +0.0088

On 0.1.4 four hold classes stay within 0.05 ns and pass: scan data +0.0088 ns, head inputs
+0.0247 ns, raster inputs +0.0278 ns, scan inputs +0.0347 ns (``scripts/path_table.py`` on the two
folders). The round keeps to what the misses needed and leaves them so. After the round the flow
still read hold at most 0.0074 ns above sign-off at the 90 ends under 0.05 ns.

The equivalence proof (``make eco-equiv-150``) passed, and ``make eco-floorplan-150`` found the 20
memories where the 1.0 base has them. The whole sign-off runs and own checks of the round with its
fill are in the sign-off records of release 1.1.
