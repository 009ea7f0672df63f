F02 Coupling of the density fill on the worst paths
===================================================

Sign-off extracts the routed DEF, which holds no fill, so its timing leaves out the capacitance
that the metal fill adds to every wire near it. This record estimates that capacitance and its
effect on the worst path of each path class for both release layouts: the base revision, round 1
(DEF SHA-256 66967e608ef6, core clock 6.6667 ns), and the raised clock, round 2 (DEF SHA-256
0a5387c0e0ab, 6.4103 ns). The fill is that of ``hsu.filled.gds`` in each round's folder, about
1.18 million metal rectangles on Metal1 to TopMetal2. The figures below were first made on the fill
of the first fill script, and made again (into build/fillcap2) on the fill of commit b266204, which
run S08 judged and which leaves out 6 to 570 shapes a layer that stood too close to another. The
second run gave the same slacks, the same failing ends on the base and a raised-clock total of
-6.358 ns in place of -6.365 ns. The total capacitance with the fill fell by 0.10 pF on each layout
(1863.91 and 1862.51 pF); the tables below keep the first run's figures. Both layouts were timed on cell Liberty 0.1.4
and 0.1.3, from the sign-off timing folders build/m2/b150_0.1.4, b150_0.1.3, r156_0.1.4 and
r156_0.1.3.

Method
------

``scripts/fill/fill_parasitics.py`` takes the metal fill (datatype 22 in the top cell) out of the
filled GDS, reads sign-off's layout database and adds each rectangle as a wire of a special net
FILL_METAL with signal type GROUND. The die outline of the GDS and the database agree exactly.
OpenRCX treats the wires of a supply net as grounded neighbours, so every coupling to the fill is
counted as capacitance to ground, and FILL_METAL itself is not written to the SPEF. Floating fill
couples a wire to ground and to the other wires in series and adds less than this. The grounded
model is therefore the upper estimate of the added capacitance.

The fill cannot be given to OpenRCX as database fill shapes (a DEF FILLS section), because the
extraction ignores them. With the same rectangles added that way, it extracted 1,017,061 wires,
exactly as without fill, and wrote a SPEF identical to the unfilled one. With the special net it
extracted 2,200,189 wires.

The extraction used sign-off's rules file and cut resistances (read from sign-off's own extraction
script), at the nominal corner. The slow and fast corners were written as sign-off writes its own,
with the SPEF capacitance unit set to 1.12 pF and 0.88 pF, so resistances stay nominal. Run without
the fill, the same script reproduced sign-off's SPEF of all four folders line for line, apart from
the date and unit lines.

Each mode and check was timed twice, with the own OpenSTA session of ``scripts/path_table.py``,
which reads sign-off's Liberty files, layout database and SDC in sign-off's order. The first session
reads sign-off's SPEF and must agree with sign-off's worst slack and every class (it did, to
0.2 ps). The second reads the filled SPEF. It also times the worst path of each class without fill
again, and lists every end with negative slack. The setup checks use the slow corner and the hold
checks use the fast corner, as in sign-off.

Regenerate with::

    python3 scripts/fill/fill_parasitics.py build/m2/b150_0.1.4 build/m2/b150_0.1.3 \
        --gds build/hsu_150/round1/hsu.filled.gds --out build/fillcap2/b150 --jobs 3
    python3 scripts/fill/fill_parasitics.py build/m2/r156_0.1.4 build/m2/r156_0.1.3 \
        --gds build/hsu_156/round2/hsu.filled.gds --out build/fillcap2/r156 --jobs 3

Each run extracts twice, which takes about 50 s without fill and 130 to 170 s with it, and then
runs 16 timing sessions of about 3 minutes each. The fill-shape trial was ``--form fills --extract-only`` on the base (build/fillcap/probe_fills).
Every folder holds ``fillcap.rst`` with all tables, ``cases.tsv`` and ``nets.tsv``.

Capacitance
-----------

.. list-table:: Nominal capacitance of the 110,615 signal nets, pF
   :header-rows: 1

   * - Layout
     - Total without fill
     - Total with fill
     - To ground, without / with
     - Coupling, without / with
   * - Base, round 1
     - 1670.40
     - 1864.01 (+11.6%)
     - 1076.06 / 1274.37 (+18.4%)
     - 594.35 / 589.64 (-0.8%)
   * - Raised clock, round 2
     - 1669.12
     - 1862.61 (+11.6%)
     - 1077.38 / 1275.57 (+18.4%)
     - 591.74 / 587.04 (-0.8%)

The median net gains 7.8% and one net in ten gains more than 22.5%. About 14,800 nets gain more
than 20%. The 4,392 clock tree nets (``clknet_*``) gain 17.3%, from 89.3 pF to 104.8 pF. Coupling
between signal nets hardly changes. A fill shape fits only into a gap of about 1.8 um or more
(1 um width and 0.42 um to the metal on each side), where the two wires coupled little anyway. The
largest single increases are on long nets, in the same order in both layouts:

.. list-table:: Largest increases, base revision, nominal
   :header-rows: 1

   * - Net
     - Without fill (fF)
     - With fill (fF)
   * - ``scan_in[0]``
     - 146.3
     - 265.0 (+81%)
   * - ``scan_en_tree_4_0_net``
     - 498.5
     - 615.3 (+23%)
   * - ``net45245``
     - 218.7
     - 317.4 (+45%)
   * - ``reset_tree_0_1_60_net``
     - 452.0
     - 550.3 (+22%)
   * - ``reset_tree_0_3_0_net``
     - 366.1
     - 460.5 (+26%)

Timing
------

Setup fails with the fill on both layouts. On 0.1.4 the worst setup slack at the slow corner falls
from +0.1118 to -0.1901 ns on the base (15 failing ends, -0.786 ns in total) and from +0.0588 to
-0.2601 ns on the raised clock (126 failing ends, -6.365 ns in total). On 0.1.3 one end fails on
each layout, by -0.0579 ns (base) and -0.1114 ns (raised). The worst end is the same kind on all
four: ``u_mask.fetching`` into ``u_mask.address[3][6]`` (base) or ``u_mask.address[1][5]``
(raised), which sign-off gives +0.177 and +0.079 ns. On the base its launch clock runs through the
``u_mask`` clock gate and nine stages of the gated tree (``_001578_``), and its data through an
a22oi_1 that drives a 450 um net of 103 fF (108.6 fF with fill). The other failing ends are lane
head-data registers (``lanes[N].hd_data``) and, on the raised clock, 70 crossbar buffer registers
fed from the line buffer (``u_lbuf...launch`` to ``u_xbar...buffer``). Sign-off's own worst path
of the class loses 158 ps (base) and 207 ps (raised). Every other setup class keeps at least
0.08 ns.

Hold does not fail with the fill. The worst hold slack at the fast corner rises by 6 ps on 0.1.4
(scan data, +0.0088 to +0.0148 ns) and falls by 5 ps on 0.1.3 (+0.0955 to +0.0906 ns). The port
input classes lose up to 26 ps, because the capturing register's clock gets later by more than the
clock arrival from which the port's input delay is counted. On the raised clock, ``scan_in[10]`` into
``u_regs.u_file.head[1][25][0]`` goes from +0.0489 to +0.0233 ns (capture clock +79 ps, reference
+53 ps), and the raster and head inputs fall to +0.0247 and +0.0245 ns. In the scan shift mode
setup keeps at least +0.31 ns (the core_clk/reg_clk crossing, a 6.4 ns max-delay bound), and hold
is that of the functional mode.

.. list-table:: Base revision, round 1, 0.1.4 (build/fillcap/b150), func mode, slack in ns, change in ps
   :header-rows: 1

   * - Class
     - Setup, slow, without fill
     - With fill
     - Change
     - Hold, fast, without fill
     - With fill
     - Change
   * - register to register
     - +0.1118
     - -0.1901
     - -301.9
     - +0.0558
     - +0.0658
     - +10.0
   * - memory read
     - +1.0153
     - +0.9927
     - -22.6
     - +1.3082
     - +1.2868
     - -21.4
   * - memory write
     - +3.3595
     - +2.7177
     - -641.8
     - +0.1043
     - +0.1106
     - +6.3
   * - raster inputs (``ras_*``)
     - +1.0361
     - +0.9114
     - -124.7
     - +0.0278
     - +0.0227
     - -5.1
   * - raster output (``ras_tready``)
     - +2.2078
     - +1.9652
     - -242.6
     - +0.4711
     - +0.5398
     - +68.7
   * - head inputs (``hd_ready``, ``hd_fire``)
     - +0.2706
     - +0.2048
     - -65.8
     - +0.0247
     - +0.0224
     - -2.3
   * - head outputs
     - +1.7402
     - +1.5243
     - -215.9
     - +0.1780
     - +0.1931
     - +15.1
   * - register port inputs
     - +8.1283
     - +8.0104
     - -117.9
     - +0.0954
     - +0.0952
     - -0.2
   * - register port outputs
     - +9.5516
     - +9.4989
     - -52.7
     - +0.1419
     - +0.1441
     - +2.2
   * - crossing between core_clk and reg_clk
     - +0.6499
     - +0.3106
     - -339.3
     - none
     - none
     -
   * - reset ports
     - +5.5518
     - +5.5080
     - -43.8
     - none
     - none
     -
   * - reset release
     - +2.7850
     - +2.4721
     - -312.9
     - +0.4027
     - +0.4140
     - +11.3
   * - clock gate enable
     - +1.6300
     - +1.0697
     - -560.3
     - +0.2408
     - +0.2601
     - +19.3
   * - scan data and scan enable pins
     - +2.1658
     - +1.6855
     - -480.3
     - +0.0088
     - +0.0148
     - +6.0
   * - scan inputs
     - +1.7577
     - +1.7104
     - -47.3
     - +0.0347
     - +0.0213
     - -13.4
   * - scan outputs
     - +2.2480
     - +2.0701
     - -177.9
     - +0.2038
     - +0.2152
     - +11.4

.. list-table:: Raised clock, round 2, 0.1.4 (build/fillcap/r156), func mode, slack in ns, change in ps
   :header-rows: 1

   * - Class
     - Setup, slow, without fill
     - With fill
     - Change
     - Hold, fast, without fill
     - With fill
     - Change
   * - register to register
     - +0.0588
     - -0.2601
     - -318.9
     - +0.0559
     - +0.0658
     - +9.9
   * - memory read
     - +0.7667
     - +0.7440
     - -22.7
     - +1.3072
     - +1.2867
     - -20.5
   * - memory write
     - +3.1104
     - +2.4688
     - -641.6
     - +0.1043
     - +0.1106
     - +6.3
   * - raster inputs (``ras_*``)
     - +0.8882
     - +0.7628
     - -125.4
     - +0.0419
     - +0.0247
     - -17.2
   * - raster output (``ras_tready``)
     - +2.0635
     - +1.8218
     - -241.7
     - +0.4569
     - +0.5378
     - +80.9
   * - head inputs (``hd_ready``, ``hd_fire``)
     - +0.1486
     - +0.0810
     - -67.6
     - +0.0388
     - +0.0245
     - -14.3
   * - head outputs
     - +1.6214
     - +1.4066
     - -214.8
     - +0.1639
     - +0.1910
     - +27.1
   * - register port inputs
     - +8.1283
     - +8.0104
     - -117.9
     - +0.0954
     - +0.0952
     - -0.2
   * - register port outputs
     - +9.5516
     - +9.4989
     - -52.7
     - +0.1419
     - +0.1441
     - +2.2
   * - crossing between core_clk and reg_clk
     - +0.6499
     - +0.3106
     - -339.3
     - none
     - none
     -
   * - reset ports
     - +5.5518
     - +5.5080
     - -43.8
     - none
     - none
     -
   * - reset release
     - +2.5361
     - +2.2237
     - -312.4
     - +0.4027
     - +0.4140
     - +11.3
   * - clock gate enable
     - +1.3806
     - +0.8208
     - -559.8
     - +0.2408
     - +0.2602
     - +19.4
   * - scan data and scan enable pins
     - +1.9168
     - +1.4366
     - -480.2
     - +0.0089
     - +0.0149
     - +6.0
   * - scan inputs
     - +1.6226
     - +1.5743
     - -48.3
     - +0.0489
     - +0.0233
     - -25.6
   * - scan outputs
     - +2.1164
     - +1.9395
     - -176.9
     - +0.1896
     - +0.2132
     - +23.6

The tables for 0.1.3 and for the scan shift mode are in each folder's ``fillcap.rst``. On 0.1.3 the
change of each class is within 55 ps of that on 0.1.4. The largest differences are register to
register setup on the base (-356 ps against -302 ps) and register to register hold (-26 ps against
+10 ps, from +0.1516 to +0.1255 ns).

What was not covered
--------------------

- The fill was not modelled as floating, since OpenRCX has no floating conductors. The added
  capacitance is therefore an upper estimate, and so are the setup losses as far as the data paths
  set them. Grounded fill is no bound where the capture clock gains more than the launch, as on the
  port hold paths, because it delays the clock as well as the data.
- The Activ and GatPoly fill was left out. The extraction rules model Metal1 to TopMetal2 only (7
  layers over the substrate), so there is no layer to give it to.
- The fill rectangles were not checked against the routing here. They were taken as the fill
  script drew them.
- The failing ends with fill come from the own session (all ends with negative slack), not from a
  sign-off run. No sign-off run was made on the filled parasitics.
- The typical corner was not timed.

Consequence
-----------

With the fill grounded, both revisions miss setup at the slow corner on both cell libraries: on
0.1.4 the base by 0.190 ns at 15 ends and the raised clock by 0.260 ns at 126 ends, most of them the
mask unit's address registers behind a deep gated clock branch, the lanes' head-data registers and,
at 156 MHz, the crossbar's buffer registers. Hold keeps its margin. Sign-off does not see this,
because it extracts the layout without the fill, and every figure of the release 1.1 runs is
without it.

The fill script draws metal fill at the rule's least spacing to drawn metal (MFil.c, 0.42 um), with
squares up to 5 um, so most signal wires have fill beside and above them. A wider spacing misses the
35% density minimum on Metal2 and Metal3 (run F01), so the spacing cannot simply grow. This estimate
is an upper bound, since real fill floats, but it is large enough that the fill must not go to
tape-out without a timing closure on an extraction that holds it: an extraction that models the fill
as floating, and an ECO round timed on it, ahead of the next release. This stays open.
