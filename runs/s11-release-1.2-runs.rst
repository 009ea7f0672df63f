S11 Record and release runs of release 1.2
==========================================

Record of round 3's count of touched cells
------------------------------------------

Round 3 of the raised revision (run E4, commit 1ecd07b) touches 432 cells over three rounds, where
``runs/signoff.csv`` held the 183 of round 2. The whole run S10g failed ``record`` on that figure
alone; every other recorded figure lay within the record's 2%. On commit 56a213f, in the main
build, sign-off renewed that figure only:

.. code-block:: text

   signoff run signoff/hsu_156.toml -D cells=0.1.4 --only frozen,goals --record --out build/fa/so/R156_0.1.4
   signoff run signoff/hsu_156.toml -D cells=0.1.3 --only frozen,goals --record --out build/fa/so/R156_0.1.3

Each run passed ``frozen`` (6 of 6, 142 s) and wrote ``eco_cells_touched=432`` for
``hsu_156-0.1.4`` and ``hsu_156-0.1.3`` (runs S11a, S11b). With ``--only``, ``goals`` could not
judge its bench and area goals (their figures come from checks that were left out) and ``record``
reported the pending row as having nothing under it; neither run is a judgement. The pending row was
then removed, and ``signoff run signoff/hsu_156.toml -D cells=0.1.4 --only lock,design`` still
passed (2 of 2 and 14 of 14 items). The other recorded figures of the raised revision stay those of
round 2 (run S08); S10g compared round 3's with them and found each within 2%.

Release sign-off from a clean clone (S11c)
------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit f2f097a, placed where the
locked limits are found, with no build folder, an empty home folder and a bare environment (only
``PATH`` set), from 20:59 to 23:52 UTC (2 h 53 min wall clock, exit status 0). A sampler of the
machine's used memory (``free``, every 30 s) ran beside it.

* Build, 20:59 to 21:19: synthesis, the release 1.0 base layout, the ECO rounds of both revisions
  (base round 1, raised rounds 1 to 3, round 3 with round 2's fill in its extraction) with their
  memory checks and equivalence proofs, and the fill of both last rounds with their
  ``hsu.fillnet.def``. Every DEF equals the main build's byte for byte (SHA-256): release 1.0 base
  9ac7cf1bd324, base round 1 66967e608ef6, raised round 3 e02f596e2796, and the DEFs with the fill
  4e7186cf667b (base) and a35d143e487d (raised).
* Fill-aware timing judgements, 21:19 to 21:38, four side by side at 3 threads each, while the own
  checks of both layouts ran (21:19 to 21:52). Peak used memory 28.7 GB of 47.
* Whole judgements with ``--release``, one at a time at 12 threads, 21:52 to 23:51. Peak used memory
  36.8 GB.

Fill-aware timing judgements (``-D fill=.fillnet --only timing``), each SIGNOFF PARTIAL with all
8 checks of the timing group passed (parasitics, electrical, corners, slack, exceptions, clocks,
constrained, sdc; both modes, every corner), worst slacks in ns:

.. list-table::
   :header-rows: 1

   * - Judgement
     - Setup, worst
     - Hold, worst
   * - hsu_150-0.1.3.fillnet
     - +0.22721
     - +0.09732
   * - hsu_150-0.1.4.fillnet
     - +0.04609
     - +0.01046
   * - hsu_156-0.1.3.fillnet
     - +0.23768
     - +0.09676
   * - hsu_156-0.1.4.fillnet
     - +0.04439
     - +0.01684

These equal the main build's runs S10b and S10f.

Whole judgements with ``--release``:

.. list-table::
   :header-rows: 1

   * - Judgement
     - Verdict
     - Setup, worst (ns)
     - Hold, worst (ns)
     - IR drop VDD / VSS
     - Power, workload window (mW)
     - ECO cells
     - Time
   * - hsu_150-0.1.3
     - SIGNOFF PASS, 31 passed
     - +0.298
     - +0.095
     - 0.92833% / 0.76017%
     - 146.27
     - 26
     - 26 min
   * - hsu_150-0.1.4
     - SIGNOFF PASS, 31 passed
     - +0.112
     - +0.009
     - 0.94108% / 0.76667%
     - 147.83
     - 26
     - 27 min
   * - hsu_156-0.1.3
     - SIGNOFF PASS, 31 passed
     - +0.301
     - +0.095
     - 0.9605% / 0.78867%
     - 151.98
     - 432
     - 29 min
   * - hsu_156-0.1.4
     - SIGNOFF PASS, 31 passed
     - +0.109
     - +0.013
     - 0.97333% / 0.79542%
     - 153.61
     - 432
     - 31 min

Each judged the last round's DEF and its filled GDS. The lock check passed in each (1 of 1 items
for ``hsu_150``, whose name has no locked limits file of its own, and 2 of 2 for ``hsu_156``).
Each compared its 23 main figures with ``runs/signoff.csv`` and found them within 2%. DRC ran the
kit's main rules (590 KLayout rules) and its density rules on each filled GDS with no marker; the
release runs leave out the kit's extra rules on a design of over 10,000 cells, which S10g and S10h
ran on the same layouts and fill with no marker. LVS passed on each with the memories as black
boxes. Not applicable in each: rebuilt, levels and faults.

::

    SIGNOFF PASS hsu_150-0.1.3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hsu_150-0.1.4: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hsu_156-0.1.3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hsu_156-0.1.4: 31 passed; not applicable: rebuilt, levels, faults

Excerpt of hsu_156-0.1.4 (seconds from the run's start)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 572 s
    PASS  slack        39 of 39 items passed, 512 s
    PASS  power        4 of 4 items passed, 1311 s
    PASS  ir           2 of 2 items passed, 1516 s
    PASS  lvs          10 of 10 items passed, 1646 s
    PASS  drc          3 of 3 items passed, 1862 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s

Own checks
----------

``make check-own-150`` and ``make check-own-156``, run by the same make: scan (16 chains, 19,167
flops, 1,529 shift cycles), four-state, idle power without and with the fill, TopMetal2 spacing,
clocks without and with the fill, and utilization (55.98% at the floorplan) passed on both layouts.
Idle standard-cell power was 12.4% of full load without the fill and 12.3% with it in both
revisions. The clock checks without and with the fill gave, at the registers of core_clk:

======================  =============  =============  =============  =============
Figure                  Base, slow     Base, fast     Raised, slow   Raised, fast
======================  =============  =============  =============  =============
Tree wire capacitance   90.403 pF      same           90.500 pF      same
with the fill           93.880 pF      same           94.850 pF      same
Mean insertion (ps)     2177.1         1060.6         2177.6         1060.9
with the fill           2219.7         1084.3         2234.7         1092.9
Skew (ps)               262.9          161.5          262.8          161.5
with the fill           248.9          161.0          250.3          161.5
======================  =============  =============  =============  =============

The fill adds 43 and 57 ps of mean insertion delay at the slow corner and narrows the registers'
skew there by 12 to 14 ps; reg_clk's insertion rises 3.7 ps (raised, slow).

Release 1.0 base configuration (S11d)
-------------------------------------

``signoff run signoff/hsu.toml -j 12 --release`` in the same clone (23:52 to 00:20 UTC) judged the
release 1.0 base layout, without fill, on the platform's cell Liberty 0.1.3: SIGNOFF PASS, 30
passed, the record 22 of 22 within 2% of run S06's (setup +0.298 ns, hold +0.086 ns, IR drop
0.57458% / 0.47342%, 76.38 mW over the whole workload run), as in S09.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          10 of 10 items passed, 1271 s
    PASS  drc          3 of 3 items passed, 1642 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hsu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release
-------

Release 1.2 of Lourmarin-HSU is the commit that records these runs. Its layouts are those of commit
f2f097a: the base revision at 150 MHz is ECO round 1 on the release 1.0 base (``signoff/hsu_150.toml``),
the raised revision at 156 MHz is ECO round 3 (``signoff/hsu_156.toml``), each with the fill of
run F03, and each is signed off on both cell Liberty revisions, without the fill in the extraction
(the whole runs) and with it as grounded metal (the fill-aware timing judgements). What stays open is
listed in the README: the fill's insertion delay (+43 and +57 ps at the slow corner), the bound of
floating fill taken on each class's worst path only (run S10), and the items of release 1.1.

``tests/cases/release-1.2.sha256`` holds the SHA-256 of both release 1.2 DEFs (base round 1, raised
round 3), and ``make release-1.2-check``, part of ``make release-check`` and so of CI, compares a
rebuild with them. It passed on the main build and failed on a copy of the file with one digit of
the round 3 hash changed (``build/hsu_156/round3/hsu.def: FAILED``).

Raised revision's figures recorded again (S11e)
-----------------------------------------------

After the release runs, on commit a155eb6 in the main build, ``signoff run signoff/hsu_156.toml -D
cells=CELLS -j 12 --only placement,routing,power,slack --record`` (0.1.4, then 0.1.3, 20 and 11 min)
renewed the raised revision's remaining recorded figures with round 3's: placement, routing, power
and slack passed in each, and ``runs/signoff.csv`` now holds cell area 2.08213e+06 um2, wire length
1.03091e+07 um, power 153.605 / 151.983 mW, setup +0.109286 / +0.301255 ns and hold +0.013294 /
+0.09542 ns (0.1.4 / 0.1.3), the figures that S11c measured. The release runs themselves compared
with round 2's figures and round 3's lay within the record's 2% of them.
