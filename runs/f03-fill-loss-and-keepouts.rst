F03 Where the fill's timing loss comes from, and the keep-outs that remove it
=============================================================================

Run F02 found that the release 1.1 fill, taken as grounded metal, costs the slow-corner setup slack
up to 0.34 ns. This record splits that loss into its clock and data parts, measures how much
capacitance the fill adds to the clock nets against the keep-out that the fill leaves around them,
and states the fill settings that follow from both.

Loss by path class
------------------

``scripts/fill/fill_parasitics.py`` (commit ceedc08) timed each class's worst path of sign-off's
release 1.1 timing (folders build/m2) again on the extraction with the release 1.1 fill, and split
each slack change into the change of the launch and capture clock arrivals, the data path delay and
the library check time (``split.rst`` in build/fillsplit/b150 and r156). The parts add up to the
slack change within 0.2 ps on all 316 rows. A row whose parts leave more than 0.5 ps fails the run,
as a report edited by 1 ps in a scratch copy did.

.. list-table:: Setup at the slow corner, functional mode, cell Liberty 0.1.4, ps (slack lost is negative)
   :header-rows: 1

   * - Layout, class
     - Slack change
     - Launch clock
     - Capture clock
     - Clock part
     - Data part
     - Check time
   * - base, register to register
     - -158.5
     - +165.8
     - +194.6
     - +28.8
     - -186.1
     - -1.0
   * - base, register to register, worst with fill
     - -366.6
     - +254.3
     - +203.4
     - -50.9
     - -313.7
     - -2.0
   * - raised, register to register
     - -206.6
     - +179.0
     - +156.9
     - -22.1
     - -181.0
     - -3.5
   * - raised, register to register, worst with fill
     - -338.9
     - +254.1
     - +198.5
     - -55.6
     - -282.1
     - -1.2
   * - raised, clock gate enable
     - -559.8
     - +222.5
     - +138.2
     - -84.3
     - -460.8
     - -14.6
   * - raised, head inputs
     - -67.1
     - +167.7
     - +154.0
     - -13.7
     - -53.1
     - -0.4

On the worst register-to-register path with the fill (``u_mask.fetching`` to ``u_mask.address``)
83 to 86% of the loss is in the data path and 13 to 16% in the clock. The clock arrivals at the
registers get 150 to 250 ps later with the fill. Most of that is common to launch and capture, but
the launch branch behind the ``u_mask`` clock gate (seven stages, one of them a buf_1) gains 130 ps
against the capture branch's 75 to 80 ps. The data path loses its time on weak drivers of long nets:
an a22oi_1 driving 120 to 155 fF gains 68 to 91 ps, and a nand2_1 or o21ai_1 on 25 to 73 fF gains 58
to 75 ps. Hold gains on register paths, and loses up to 28 ps on the port input classes, whose
capture clock gets later than the mean clock arrival from which their input delay counts.

So the clock nets need a keep-out for the tree's own insertion delay and skew, and the data paths
near the limit need both a keep-out and, where that is not enough, stronger drivers.

Capacitance against the keep-out
--------------------------------

``scripts/fill/keepout_sweep.py`` filled the base layout (round 1) with a range of clock-net
keep-outs, added each fill to the DEF as a grounded net (``scripts/fill/fill_def.py``), extracted it
with the kit's rules at the nominal corner (``scripts/fill/fill_caps.py``) and summed the
capacitance of the DEF's 4,663 clock nets (``+ USE CLOCK``). The fill here keeps 1.0 um from Metal1,
0.8 um from Metal5 and 6 um from the top metals, and the rule's 0.42 um elsewhere. A keep-out
SAME,BELOW,ABOVE keeps the fill that far from a clock wire on its own layer and on the layers below
and above it (one width for both neighbours where two are given). The clock wires run 102 mm on
Metal2, 117 on Metal3, 200 on Metal4 and 333 on Metal5.

.. list-table:: Clock-net capacitance (nominal, 90.40 pF without fill) and global density (%)
   :header-rows: 1

   * - Clock keep-out
     - Clock nets (pF)
     - Change
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
   * - none
     - 102.51
     - +13.4%
     - 37.97
     - 37.74
     - 40.13
     - 45.50
     - 27.98
   * - 1.0 on the wire's layer
     - 100.21
     - +10.8%
     - 37.02
     - 37.19
     - 39.56
     - 45.26
     - 27.98
   * - 2.0 on the wire's layer
     - 98.44
     - +8.9%
     - 34.85
     - 36.04
     - 38.54
     - 44.02
     - 27.98
   * - 2.0, 0.5 on both neighbours
     - 93.33
     - +3.2%
     - 34.59
     - 35.35
     - 37.03
     - 43.32
     - 24.54
   * - 3.0, 1.0 on both neighbours
     - 92.33
     - +2.1%
     - 32.31
     - 33.56
     - 35.46
     - 41.72
     - 24.33
   * - 3.0, 2.0 on both neighbours
     - 91.72
     - +1.5%
     - 32.04
     - 32.62
     - 34.21
     - 40.73
     - 23.40
   * - Metal2 1.0,1.0,0.3; Metal3 1.0,0.3,0.5; Metal4 3.0,0.5,2.0; Metal5 4.0,2.0,3.0
     - 92.51
     - +2.3%
     - 36.72
     - 36.55
     - 34.97
     - 39.85
     - 22.15

Two thirds of the added capacitance come from the fill on the layers above and below a clock wire,
and one third from the fill beside it: a keep-out on the wire's own layer alone, even 2 um wide,
leaves +8.9%, and 0.5 um on the neighbouring layers brings it to +3.2%. Beyond 1 um on the
neighbours and 3 um on the layer itself, the capacitance hardly falls (+1.5% at 3.0 and 2.0), while
the density falls by up to 6 points. Metal2 and Metal3 keep only 3 points above the 35% minimum
with the rule's spacing, so their clock wires and those below and above them get narrow keep-outs,
and Metal4, Metal5 and the top metals, which have density to spare, get wide ones.

Fill settings
-------------

``scripts/fill.mk`` now passes the fill script (``scripts/fill/fill.py``) the routed DEF beside each
GDS, and:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - spacing to drawn metal
     - Metal1 1.0 um, Metal5 0.6 um, TopMetal2 6 um, the rule's elsewhere (0.42 um, top metals 3 um)
     - no more fill than the density needs with a margin; Metal1 under every Metal2 wire drops from 45.7% to 36.8%
   * - clock-net keep-out (own layer, below, above)
     - Metal2 1.0, 1.0, 0.3; Metal3 1.0, 0.3, 0.5; Metal4 2.0, 0.5, 1.0; Metal5 3.0, 1.0, 2.0 um
     - the widths of the table where the density allows them
   * - keep-out of the listed nets (own layer, both neighbours)
     - 1.0, 0.5 um
     - nets of the worst path into each end below 0.1 ns of setup slack with the release 1.1 fill (``eco/fill_guard_hsu_150.nets``, 663 nets; ``eco/fill_guard_hsu_156.nets``, 1,733 nets; ``scripts/fill/guard_nets.py``)
   * - density margin
     - 1.0 point inside every global and 800 um window limit
     - the fill script fails a layer outside it, and gives a keep-out up in a window that would fall short

The margin check was seen to fail: a trial at 1.0 um spacing on every metal stopped with six
densities outside their limits and wrote no GDS, and the first choice of these settings stopped on
Metal4 windows at 24.78% (Metal4 and Metal5 then gave their keep-outs up in four to five windows).
Metal2 and Metal3 keep the rule's spacing, since 0.6 um leaves them at 35.0% and 34.8%.

.. list-table:: Global density and least 800 um window density (%), base revision round 1, release 1.1 fill against these settings (fill script's own count)
   :header-rows: 1

   * - Layer
     - Release 1.1, global
     - Release 1.1, least window
     - Settings above, global
     - Settings above, least window
   * - Metal1
     - 45.67
     - 41.00
     - 36.81
     - 35.82
   * - Metal2
     - 37.97
     - 34.71
     - 36.63
     - 32.74
   * - Metal3
     - 37.74
     - 34.23
     - 36.49
     - 32.00
   * - Metal4
     - 40.13
     - 28.52
     - 37.43
     - 28.40
   * - Metal5
     - 51.93
     - 37.64
     - 43.82
     - 26.17
   * - TopMetal1
     - 37.21
     - 
     - 29.57
     - 
   * - TopMetal2
     - 40.47
     - 
     - 31.53
     - 

With these settings the clock nets of the base revision gain 3.8% of capacitance with the fill (90.40
to 93.88 pF) and those of the raised round 3 4.8%, and the mean clock insertion delay at the
registers rises by 43 and 57 ps at the slow corner (``make check-own-150``, ``check-own-156``),
against 17.4% and 156 ps with the release 1.1 fill. The kit's density deck finds no marker on either
revision's new fill (``make DIR/hsu.density``, commit 3cb13ae), with the global densities of the
table above for the base. On the unfilled GDS of the base the same deck gave 122 markers, and
``scripts/fill/density_report.py`` listed them by rule and failed.

The fill script's global figures for the release 1.1 fill equal those of the kit's density deck
(``make build/hsu_150/round1/hsu.density``, which gives 0 markers on it), and the fill script with
no keep-out and no spacing option (``FILL_RELEASE=1.1``) draws that fill again exactly (strmcmp).
