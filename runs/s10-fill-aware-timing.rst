S10 Fill-aware timing judgements
================================

Sign-off extracts the routed DEF, which holds no fill. Since release 1.2 each round's fill also goes
into a copy of its DEF as the grounded special net FILL_METAL (``make fill`` writes
``hsu.fillnet.def``), and ``signoff run signoff/CONFIG.toml -D cells=CELLS -D fill=.fillnet --only
timing`` times that copy with sign-off's own extraction, so that every coupling to the fill counts as
capacitance to ground. These runs are the fill-aware judgements. Each took 13 to 16 minutes at
``-j 3`` or ``-j 4``. Four side by side (run S10d) raised the machine's memory use from 2.2 GB to
28.0 GB at the peak, so ``make signoff`` runs them together, ahead of the whole runs.

Why the two ends bound floating fill
------------------------------------

Real fill floats. Between a wire and a floating fill shape the extraction would see the wire's
coupling to the shape in series with the shape's own couplings to ground and to every other wire
near it, which is always less than the coupling taken straight to ground. So a grounded fill gives
each net the most capacitance that the fill can add, and no fill the least. A data path is slower
with more capacitance, and a clock path too, so setup and hold of a path whose launch and capture
clocks gain alike are bounded by the two extractions: setup is worst with the fill grounded and hold
without it.

That does not hold where the capture clock gains more than the launch. A floating fill need not add
the same share of its grounded capacitance to every net: in the worst case it adds all of it to the
capture clock and none to the launch clock and the data. Setup then gets the grounded loss of the
launch and data without the capture clock's help, and hold the capture clock's loss without the
launch and data's help, which can be worse than either end. That case is covered by bounding it:
for setup, the slack with the fill grounded less the part that the capture clock gained over the
launch clock (the clock part where it is positive); for hold, the slack without the fill less the
part by which the capture clock gained more than the launch. ``scripts/fill/fill_parasitics.py``
(commit ceedc08) gives both parts for the worst path of every class (``split.tsv`` in
build/fillsplit2). On the base revision with the fill of run F03 the capture clock gains at most
16 ps over the launch (setup, reset release, where the slack keeps +2.56 ns), and on the
register-to-register worst path 0.2 ps, so its setup bound is +0.0459 ns on 0.1.4. For hold the
capture clock's excess is at most 10.8 ps (memory read, +1.31 ns), and on the port input classes
3.9 to 5.1 ps, which leave raster inputs at +0.0239 ns, head inputs at +0.0204 ns and scan inputs at
+0.0296 ns on 0.1.4. On the raised round 3 the capture clock gains over the launch by at most 38 ps in setup (reset release, +2.43 ns) and loses 12 to 13 ps against it on the register-to-register worst path, whose bound is therefore its slack with the fill; in hold the capture clock's excess is at most 7.0 ps, on classes that keep +0.17 ns or more, and the classes near the limit (scan data, head, raster and scan inputs) show none on 0.1.4. The bound was taken on each class's worst path only, not on every
path.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout and fill
     - Cells
     - Verdict
     - Setup, func, slow (ns)
     - Hold, fast (ns)
     - Mean clock arrival, slow / fast (ns)
   * - S10a
     - release 1.1 base round 1, release 1.1 fill
     - 0.1.4
     - FAIL, slack: 15 ends, -0.786 ns in all
     - -0.1901
     - +0.0148
     - 2.4315 / 1.0962
   * - S10a
     - release 1.1 raised round 2, release 1.1 fill
     - 0.1.4
     - FAIL, slack: 126 ends, -6.358 ns in all
     - -0.2601
     - +0.0149
     - 2.4315 / 1.0962
   * - S10b
     - base round 1, fill of F03 (commit a031d57)
     - 0.1.4
     - PARTIAL, every item passed
     - +0.0461
     - +0.0105
     - 2.3037 / 1.0450
   * - S10b
     - base round 1, fill of F03
     - 0.1.3
     - PARTIAL, every item passed
     - +0.2272
     - +0.0973
     - 2.3088 / 1.0379
   * - S10b
     - raised round 2, fill of F03
     - 0.1.4
     - FAIL, slack: 3 ends, -0.0246 ns in all
     - -0.0183
     - +0.0109
     - 2.3209 / 1.0524
   * - S10c
     - raised round 3, first version (aim 0.1 ns), its own fill
     - 0.1.4
     - FAIL, slack: 2 ends, -0.0228 ns in all
     - -0.0184
     - +0.0167
     - 2.3210 / 1.0525
   * - S10c
     - raised round 3, first version, its own fill
     - 0.1.3
     - PARTIAL, every item passed
     - +0.1427
     - +0.0965
     - 2.3261 / 1.0454
   * - S10d
     - raised round 3, second version (aim 0.15 ns), its own fill
     - 0.1.4
     - FAIL, slack: 2 ends, -0.0228 ns in all
     - -0.0183
     - +0.0167
     - 2.3209 / 1.0525
   * - S10d
     - raised round 3, second version, its own fill
     - 0.1.3
     - PARTIAL, every item passed
     - +0.1427
     - +0.0965
     - 2.3261 / 1.0454
   * - S10d
     - base round 1, fill of F03 again (the same fill, drawn again after its GDS was rewritten)
     - 0.1.3, 0.1.4
     - PARTIAL, every item passed
     - +0.2272, +0.0461
     - +0.0973, +0.0105
     -
   * - S10e
     - raised round 3, third version (buffers upsized), its own fill
     - 0.1.3
     - PARTIAL, every item passed
     - +0.1368
     - +0.0962
     - 2.3259 / 1.0453
   * - S10e
     - raised round 3, third version, its own fill
     - 0.1.4
     - FAIL, slack: 1 end, -0.0082 ns (``u_mask.fetching`` to ``u_mask.address[1][5]``)
     - -0.0082
     - +0.0167
     - 2.3207 / 1.0524
   * - S10f
     - raised round 3, final version (commit 1ecd07b), its own fill
     - 0.1.3
     - PARTIAL, every item passed
     - +0.2377
     - +0.0968
     - 2.3261 / 1.0454
   * - S10f
     - raised round 3, final version, its own fill
     - 0.1.4
     - PARTIAL, every item passed
     - +0.0444
     - +0.0168
     - 2.3209 / 1.0524
   * - S10f
     - raised round 3, final version, without the fill
     - 0.1.3
     - PARTIAL, every item passed
     - +0.3013
     - +0.0954
     - 2.2617 / 1.0174
   * - S10f
     - raised round 3, final version, without the fill
     - 0.1.4
     - PARTIAL, every item passed
     - +0.1093
     - +0.0133
     - 2.2564 / 1.0244

Without the fill the same layouts give a mean clock arrival of 2.2558 ns (slow) and 1.0242 ns
(fast). The release 1.1 fill added 176 and 72 ps to it, the fill of run F03 48 and 21 ps (round 3: 2.2564
and 1.0244 ns without, 2.3209 and 1.0524 ns with it, +65 and +28 ps). The
failing path of S10b to S10d is the crossbar path of run E4, from ``u_lbuf.g_pair[1].u_pair.launch[57]``
to ``u_readout.u_xbar.select[26].u_select.buffer[121]``.

Whole run of round 3
--------------------

``signoff run signoff/hsu_156.toml -D cells=0.1.4`` judged round 3 whole (commit 1ecd07b, the main
build, 52 minutes, the kit's extra DRC rules included). Every check passed but ``record``, which
compares the figures with those that run S08 recorded for round 2:

::

    FAIL  record       22 of 23 items passed, 0 s
            fail eco_cells_touched: 432, recorded as 183 (within 3.66)
    SIGNOFF FAIL hsu_156-0.1.4 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Round 3 touches 432 cells over all rounds, where round 2 touched 183, so the record has to be taken
again by a run with ``--record`` before the release runs can compare with it. The run gave setup
+0.1093 ns and hold +0.0133 ns, IR drop 0.973% (VDD) and 0.795% (VSS), 153.61 mW, no DRC marker with
the density rules on the new fill, and LVS passed. The machine's memory use peaked at 42.0 GB while
it ran, the run's own process at 17.9 GB.

``signoff run signoff/hsu_150.toml -D cells=0.1.4`` then judged the base round 1, the layout of
release 1.1, whole with its new fill (commit 4513080, the main build, 53 minutes, the extra DRC rules
included): SIGNOFF PASS, 31 checks passed, the record equal in all 23 figures. Setup +0.1118 ns, hold
+0.0088 ns, IR drop 0.941% (VDD) and 0.767% (VSS), 147.83 mW, no DRC marker with the density rules,
and LVS passed.

::

    PASS  slack        39 of 39 items passed, 854 s
    PASS  ir           2 of 2 items passed, 1075 s
    PASS  lvs          10 of 10 items passed, 1244 s
    PASS  drc          3 of 3 items passed, 3134 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hsu_150-0.1.4: 31 passed; not applicable: rebuilt, levels, faults

The raised revision's count of touched cells was recorded again in run S11, which removed the pending row.
