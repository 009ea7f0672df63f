R02 Test controls and the memory clock advance
==============================================

Before this run, placement timing at the slow corner ended at a worst slack of
-0.94 ns and a total of -612 ns. The worst paths were of two kinds.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
   * - ``test_mode`` through the reset bypass multiplexer and the reset tree
       to the recovery pin of ``u_readout.u_xbar.flight_class[1][0]``
     - -1.05
   * - Memory ``A_DOUT`` of pair 2 through the half select to
       ``u_lbuf.g_pair[2].u_pair.capture[14]``
     - -0.94

The layout constraints left ``scan_en`` and ``test_mode`` free with a 45%
input delay, so every path from them was timed at the functional period,
although sign-off holds both at 0 in the functional mode and shifts at 40 ns.
The memory read path was timed with the memory clock pins level with the
register leaves, while the plan reaches them about 0.8 ns earlier.

The fix in the layout constraints cuts setup and recovery from the two ports
and keeps their hold checks, so that the flow still repairs hold on the shift
paths. Until the tree is built, the 20 memory clock pins get a clock latency
of -0.8 ns, which the tree later builds as skew. The place stage now also runs
the flow's timing repair after detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Placement worst slack, slow corner (ns)
     - -0.94
     - +0.41
   * - Placement total negative slack (ns)
     - -612
     - 0
   * - Global route overflow (tracks)
     - 260
     - 223

The overflow stayed, on the vertical layers at the channel mouths and in the
crossbar strip (see R03). You repeat the run with
``make place BUILD=build/<trial folder>``.
