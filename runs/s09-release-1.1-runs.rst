S09 Release runs of release 1.1
===============================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit f201898, placed where the
locked limits are found, with an empty build folder, an empty home folder and a bare environment
(only ``PATH`` set), from 11:09 to 13:34 UTC. It synthesized the RTL, built the release 1.0 base
layout, ran the ECO rounds of both revisions with their memory checks and equivalence proofs, and
drew the fill of both last rounds (11:09 to 11:20). It then ran the four judgements one at a time,
each a whole ``signoff run signoff/CONFIG.toml -D cells=CELLS -j 12 --release``, and the own checks
of both final layouts. After it, ``signoff run signoff/hsu.toml -j 12 --release`` judged the
release 1.0 base layout, which ``signoff/hsu.toml`` still names. Later commits change only records,
documents and the picture of the fill.

A release run applies the release bars, compares the main figures with ``runs/signoff.csv`` (the
rows that S08 recorded) and passes only when nothing is open. Unlike S08, the locked limits were
beside the clone, so the lock check ran and passed.

Layouts
-------

The clone gave the DEF files of the main build and of S08 byte for byte (SHA-256): release 1.0 base
9ac7cf1bd324, raised round 1 84e0ec5261b4, base round 1 66967e608ef6, raised round 2 0a5387c0e0ab.
``strmcmp`` found no difference between the clone's filled GDS of each last round and the main
build's (their files differ only in the write times of the headers); on an unfilled GDS against
its filled copy it fails.

Judgements
----------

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
     - 28 min
   * - hsu_150-0.1.4
     - SIGNOFF PASS, 31 passed
     - +0.112
     - +0.009
     - 0.94108% / 0.76667%
     - 147.83
     - 26
     - 30 min
   * - hsu_156-0.1.3
     - SIGNOFF PASS, 31 passed
     - +0.226
     - +0.095
     - 0.96483% / 0.79%
     - 151.94
     - 183
     - 29 min
   * - hsu_156-0.1.4
     - SIGNOFF PASS, 31 passed
     - +0.059
     - +0.009
     - 0.978% / 0.79683%
     - 153.57
     - 183
     - 28 min

Each compared 23 of 23 recorded figures with S08's and found them equal, so the figures of S08 stand
for the release. DRC ran the kit's main rules (590 KLayout rules) and its density rules on each
filled GDS and found no marker; the release runs leave out the kit's extra rules on a design of
over 10,000 cells, which S08 ran on the same layouts (862 rules, no marker). LVS passed on each with
the memories as black boxes. Not applicable in each: rebuilt (no rebuilt view is listed), levels (no
hardened block) and faults (none listed).

::

    SIGNOFF PASS hsu_150-0.1.3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hsu_150-0.1.4: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hsu_156-0.1.3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hsu_156-0.1.4: 31 passed; not applicable: rebuilt, levels, faults

Excerpt of hsu_156-0.1.4 (seconds from the run's start)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 526 s
    PASS  slack        39 of 39 items passed, 753 s
    PASS  power        4 of 4 items passed, 1292 s
    PASS  ir           2 of 2 items passed, 1473 s
    PASS  lvs          10 of 10 items passed, 1584 s
    PASS  drc          3 of 3 items passed, 1640 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s

Own checks
----------

``make check-own-150`` and ``make check-own-156``, run by the same make: scan (16 chains, 19,167
flops, 1,529 shift cycles), four-state, idle power, TopMetal2 spacing, clocks and utilization
(55.98% at the floorplan) passed on both layouts. Idle power was 13.817 of 111.045 mW (base) and
14.364 of 115.443 mW (raised), 12.4% of full load in both, as in S08.

Release 1.0 base configuration
------------------------------

``signoff run signoff/hsu.toml -j 12 --release`` (13:34 to 13:57 UTC) judged the release 1.0 base
layout, without fill, on the platform's cell Liberty 0.1.3, as release 1.0 did: SIGNOFF PASS, 30
passed, the record 22 of 22 equal to run S06's (setup +0.298 ns, hold +0.086 ns, IR drop 0.57458% /
0.47342%, 76.38 mW over the whole workload run, as release 1.0 measured it). This configuration
does not check density, since its layout is not a final one; each revision's final layout is
judged by ``signoff/hsu_150.toml`` and ``signoff/hsu_156.toml`` above.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          10 of 10 items passed, 1298 s
    PASS  drc          3 of 3 items passed, 1302 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hsu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release
-------

Release 1.1 of Lourmarin-HSU is the commit that records these runs. Its layouts are those of commit
f201898: the base revision at 150 MHz is ECO round 1 on the release 1.0 base (``signoff/hsu_150.toml``),
the raised revision at 156 MHz is ECO round 2 (``signoff/hsu_156.toml``), each with its fill, and
each signed off on both cell Liberty revisions. What sign-off does not check stays as run S08
lists it, and the fill's coupling is estimated, not in sign-off's extraction (run F02).
