V01 Hand-off parasitics from sign-off's extraction
==================================================

The hand-off views of the base layout (the DEF with SHA-256 9ac7cf1bd324,
the layout of S06 and W01) gave 0.021 ns less setup slack at the slow corner
than sign-off at ``hd_ready[6]``, and 0.273 ns against 0.298 ns over the
block. The reference is ``signoff run signoff/hsu.toml --only timing -j 3
--out build/spef/so_base`` on that DEF (PARTIAL, 8 checks passed, setup
0.2982 ns, hold 0.0862 ns). An own OpenSTA session that reads sign-off's
database, Liberty files, SPEF and SDC in the order of sign-off's session
gave every endpoint slack of its six mode and corner reports exactly.

Cause
-----

The extraction alone made the difference. With only the SPEF exchanged for
the views' ``hsu_slow.spef``, that session gave the views' figures to the
femtosecond (worst setup 0.273295 ns, ``hd_ready[6]`` 0.585415 ns) and
moved the endpoints' setup slack by -0.117 to +0.153 ns. The views' SPEF
came from the layout tool's own extractor, sign-off's from OpenROAD's. Both
read the same rules file, the same cut resistances (Cont 22 ohm, Via1 to
Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm) and the same layout, and both
scale the capacitance by 1.12 and 0.88 with the resistances nominal. The
layout tool gives the same extraction from the DEF as from the flow's
database, net by net, and neither its estimate values for the wires nor its
options (``-max_res``, ``-coupling_threshold``, ``-cc_model``,
``-context_depth``) changed a byte of it. It divides the capacitance
otherwise. At the typical corner it gives 1,677.7 pF against sign-off's
1,670.3 pF, of which 964 pF is coupling against 594 pF, in 2,191,327
coupling capacitors against 1,130,596 (sign-off grounds those under
0.1 fF). On the nets over 5 fF its capacitance is 0.95 to 1.13 times
sign-off's (1st and 99th percentile, median 1.016), and its resistance
0.4% lower. The clock arrivals moved with it, and so did the register nearest
the mean arrival, from which the port budgets count. Every port delay of
the hand-off SDC was therefore counted from another register than at
sign-off.

Change
------

``make views`` now extracts the nominal parasitics with OpenROAD from the
routed DEF, as sign-off does (``scripts/views/views_parasitics.tcl``). The
session reads the platform's LEF files, because the DEF names the
platform's generated vias and its read fails with the kit's technology LEF,
sets the kit's cut resistances and extracts with the kit's rules. Its
``hsu_typ.spef`` is the same file as sign-off's typical SPEF apart from the
date line. The abstract and the netlist are still written from the routed
database. The netlist now keeps the 3 antenna diodes (sg13g2_antennanp),
which the SPEF connects and sign-off times. Without them every session on
the views printed 9 warnings, and 7 endpoints on the three diode nets were
up to 3.6 ps off. The raised revision takes its round's ``hsu.def`` in the
same way (``VIEWS_156_DEF``), and the cells' Liberty of the views is chosen
by ``VIEW_CELL_LIBERTY`` alone (since release 1.1 set by ``VIEW_CELLS``).

Result
------

``make views THREADS=3`` took 9 minutes and read back all 12 hand-off
constraint files, each with 1,070 slacks. The table gives the worst
endpoint slack of each path class in the functional mode, in ns, from the
hand-off constraints on the views' netlist and SPEF before and after the
change, and from sign-off. After the change, every endpoint of both modes
at all three corners is within 0.2 ps of sign-off, and the worst of every
class and every port within 0.1 ps. Before, the class worsts were up to
67 ps and the ports up to 60 ps off. The clock insertion means now equal
sign-off's clock arrival (core_clk at the slow corner 2.261 ns, 2.258 ns
before). The minimum periods of the timing views are now 6.37, 3.86 and
2.51 ns for core_clk and 3.94, 2.57 and 1.83 ns for reg_clk (slow, typical,
fast), against 6.39, 3.88, 2.52 and 3.94, 2.58, 1.84 ns in the
integration notes (Hand-off views).

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, slow, before
     - Setup, slow, after
     - Setup, slow, sign-off
     - Hold, fast, before
     - Hold, fast, after
     - Hold, fast, sign-off
   * - Register to register
     - 0.2733
     - 0.2982
     - 0.2982
     - 0.1535
     - 0.1516
     - 0.1516
   * - Memory read
     - 1.1141
     - 1.1226
     - 1.1226
     - (1)
     - (1)
     - (1)
   * - Memory write
     - 3.4594
     - 3.4554
     - 3.4554
     - 0.1384
     - 0.1357
     - 0.1357
   * - Raster inputs (ras_*)
     - 1.2335
     - 1.2554
     - 1.2554
     - 0.1200
     - 0.1217
     - 0.1216
   * - Raster output (ras_tready)
     - 2.1959
     - 2.1648
     - 2.1648
     - 0.4561
     - 0.4643
     - 0.4643
   * - Head inputs (hd_ready, hd_fire)
     - 0.5854
     - 0.6064
     - 0.6064
     - 0.0885
     - 0.0862
     - 0.0862
   * - Head outputs (hd_valid, hd_data, hd_bar)
     - 1.7283
     - 1.7151
     - 1.7151
     - 0.1775
     - 0.1754
     - 0.1754
   * - Register port inputs (reg_*)
     - 8.2127
     - 8.2300
     - 8.2299
     - 0.1248
     - 0.1239
     - 0.1239
   * - Register port outputs (reg_ack, reg_rdata)
     - 9.5521
     - 9.5597
     - 9.5597
     - 0.1457
     - 0.1449
     - 0.1449
   * - Crossing between core_clk and reg_clk
     - 0.7778
     - 0.7382
     - 0.7382
     - (2)
     - (2)
     - (2)
   * - Reset ports (core_rst_n, reg_rst_n)
     - 5.5568
     - 5.5573
     - 5.5573
     - (2)
     - (2)
     - (2)
   * - Reset release from the synchronizers
     - 2.9112
     - 2.9071
     - 2.9071
     - 0.4300
     - 0.4278
     - 0.4278
   * - Clock gate enable
     - 1.8291
     - 1.7619
     - 1.7619
     - 0.2606
     - 0.2572
     - 0.2572
   * - Scan data and scan enable pins
     - 2.3564
     - 2.2899
     - 2.2899
     - 0.0963
     - 0.0955
     - 0.0955
   * - Scan inputs (scan_in)
     - 1.9887
     - 1.9909
     - 1.9909
     - 0.0985
     - 0.0982
     - 0.0982
   * - Scan outputs (scan_out)
     - 2.2474
     - 2.2428
     - 2.2428
     - 0.2247
     - 0.2248
     - 0.2248

(1) No endpoint has its worst hold path from a memory. (2) Not checked for
hold, by the SDC.

What was not checked
--------------------

The raised revision's views were not rebuilt, because the ECO round's
database, DEF and GDS were written again while this ran and no sign-off
timing of that round was at hand. The timing views (``hsu_*.lib``) were
compared with sign-off only by their minimum periods. The hand-off SPEF was
read by OpenROAD alone. The cut resistances are still set from the kit's
LEF, although the platform's copy now read holds the same values.
