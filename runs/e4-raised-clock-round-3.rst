E4 Raised clock, timing-ECO round 3, with the fill in view
=========================================================

Round 3 is the raised revision's last round under the change order (at most three rounds, at most
4% of the frozen instances over all rounds, and frozen RTL, netlist function, floorplan, macro
placement, pins and clock-tree topology). ``make eco-156`` applies ``eco/round3.tcl`` to a copy of
round 2's database (run E2, DEF SHA-256 0a5387c0e0ab) and writes ``build/hsu_156/round3``, which
``signoff/hsu_156.toml`` now judges.

Why a round
-----------

With the fill of run F03 drawn on round 2, sign-off's fill-aware timing (run S10) failed setup on
cell Liberty 0.1.4 at three crossbar ends fed from the line buffer, the worst by 0.018 ns; the base
revision's round 1 passed on both libraries with its own fill, so the base gets no round. The
failing path runs from ``u_lbuf.g_pair[1].u_pair.launch[57]`` through five sg13g2_buf_1 that the
base flow's repair strung along the wire (``rebuffer23937`` to ``rebuffer23942``), each driving
118 to 131 fF with 0.65 ns transitions, then an a22oi_1 and a nand4_1 whose 1.16 ns transition
costs 0.61 ns of setup time at ``u_xbar.select[26].u_select.buffer[121]``. No placement of the fill
recovers it: the fill already keeps 1.0 um from these nets on their layers and 0.5 um on the layers
next to them.

Method
------

The round reads round 2's fill (``hsu.fill.txt``, the rectangles of its filled GDS) into its
database as a grounded special net, extracts, reads the parasitics at every scene and takes the net
out again before anything is routed (``eco/fill_timing.tcl``). The repair therefore sees the same
upper bound of the fill's capacitance as sign-off's fill-aware timing. The round's before and after
figures, and its checks against lost hold or slew, stay those without the fill. Both cell libraries
are timed at once, as in rounds 1 and 2.

Four versions were run. The first aimed setup at 0.1 ns, the band of round 2, and changed 69 cells.
Sign-off still found two ends failing by up to 0.018 ns: the flow read the crossbar end at
+0.061 ns with the fill, 0.08 ns above sign-off, and the few-cell repair stopped where a step cost
more area than it gained. The second aimed at 0.15 ns with area priced lower still (``-furthest``,
``tools/eco_repair.tcl``) and changed 70 cells, with the same result. The third added a step after
the repair, ``eco_strengthen_paths`` in ``eco/fill_timing.tcl``: every sg13g2_buf_1 on the worst path
into each end under the aim (by the flow's view with the fill) gets sg13g2_buf_2. That upsized 78
buffers on the paths into 112 ends and passed the crossbar ends, but sign-off then failed
``u_mask.fetching`` to ``u_mask.address[1][5]`` by 0.008 ns, where an a22oi_1 (the only size of that
gate) drives 155 fF on a 450 um net with a 2.0 ns transition; the flow read it at +0.066 ns. The
fourth, committed version also gives every gate of the smallest size on those paths that drives a
net of over 200 um an sg13g2_buf_4 after it: 64 such buffers.

Result
------

The round added 65 cells (64 drive buffers and 1 hold cell), resized 128 and moved 58 in
legalization, 251 in all (0.230% of 108,975). With rounds 1 and 2 the change order counts 432 cells
(0.396%, against the limit of 4,359). The rerouted nets left no violation and no antenna, and the
round took under a minute.

.. list-table:: Cells touched, by path class (``classes.txt`` in the round's folder)
   :header-rows: 1

   * - Class
     - Added
     - Resized
     - Moved
   * - register to register (setup)
     - 64
     - 126
     - 58
   * - outputs
     - 0
     - 2
     - 0
   * - scan data (hold)
     - 1
     - 0
     - 0

.. list-table:: Flow's worst slack (``timing.tsv``), ns; "with fill" is round 2 with its fill, before the repair
   :header-rows: 1

   * - Scene
     - Setup before / with fill / after
     - Hold before / with fill / after
   * - slow, 0.1.3
     - +0.2548 / +0.1412 / +0.3669
     - +0.2860 / +0.2919 / +0.2860
   * - fast, 0.1.3
     - +1.9805 / +1.9783 / +1.9807
     - +0.0965 / +0.0963 / +0.0965
   * - slow, 0.1.4
     - +0.0972 / -0.0350 / +0.0951
     - +0.1390 / +0.1487 / +0.1390
   * - fast, 0.1.4
     - +1.8200 / +1.8167 / +1.8202
     - +0.0102 / +0.0092 / +0.0108

The fill was then drawn again on round 3's own routing (``make fill-156``), and sign-off's
fill-aware timing of round 3 is in run S10.
