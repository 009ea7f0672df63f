S08 Sign-off of release 1.1 from a clean checkout
=================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=6`` ran in a fresh clone of commit e900849
with an empty build folder, an empty home folder and a bare environment (only ``PATH`` set),
starting at 05:56 UTC. It synthesized the RTL, built the release 1.0 base layout, ran the ECO rounds
of both revisions with their memory checks and equivalence proofs, and drew the fill of both last
rounds, in 10 minutes. It gave the same DEF files as the main build: the 1.0 base (SHA-256
9ac7cf1bd324), raised round 1 (84e0ec5261b4), base round 1 (66967e608ef6) and raised round 2
(0a5387c0e0ab).

Memory
------

The make target of e900849 ran the two judgements of a revision side by side. At 06:12 the machine
ran out of its 47 GB, with both judgements of the base revision and a trial run of the fill's decks
under way, and the kernel ended the judgement on 0.1.4 and the trial's processes. The make was then
stopped once the judgement on 0.1.3 had passed, and the other three judgements ran one at a time
(``signoff run signoff/CONFIG.toml -D cells=CELLS -j 12 --record`` in the same clone, from a script
that waited for each). The own checks of both layouts (``make check-own-150``, ``make check-own-156``)
ran in the clone beside them and passed. A single judgement alone took the machine to 38.8 GB in
use, its own process to 17 GB, so commit 3c74d12 makes ``make signoff`` run the judgements one at a
time.

Results
-------

Each judgement reads the last ECO round's DEF and its filled GDS, and runs every check, DRC with the
kit's main and extra rules and its density rules (862 KLayout rules), and LVS.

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
     - SIGNOFF PASS, 29 passed
     - +0.298
     - +0.095
     - 0.92833% / 0.76017%
     - 146.27
     - 26
     - 66 min (at -j 6, beside the lost run until 06:12)
   * - hsu_150-0.1.4
     - SIGNOFF PASS, 29 passed
     - +0.112
     - +0.009
     - 0.94108% / 0.76667%
     - 147.83
     - 26
     - 57 min
   * - hsu_156-0.1.3
     - SIGNOFF PASS, 29 passed
     - +0.226
     - +0.095
     - 0.96483% / 0.79%
     - 151.94
     - 183
     - 55 min
   * - hsu_156-0.1.4
     - SIGNOFF PASS, 29 passed
     - +0.059
     - +0.009
     - 0.978% / 0.79683%
     - 153.57
     - 183
     - 55 min

Every judgement had lock, rebuilt, levels, faults and record not applicable: the clone has no
locked files beside it, no rebuilt view or hardened block is listed, and the record was written,
not compared. DRC found no marker on either filled GDS, and LVS passed on each with the memories as
black boxes. The first attempt on hsu_150 with 0.1.4, ended by the out-of-memory killer, gave no
verdict. The record rows of the passed judgements are in ``runs/signoff.csv``.

::

    SIGNOFF PASS hsu_150-0.1.3: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS hsu_150-0.1.4: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS hsu_156-0.1.3: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS hsu_156-0.1.4: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Own checks
----------

``make check-own-150`` and ``make check-own-156`` in the clone: scan (16 chains, 19,167 flops,
1,529 shift cycles), four-state, idle power, TopMetal2 spacing and clocks passed on both layouts.
Idle power was 13.817 of 111.045 mW (base) and 14.364 of 115.443 mW (raised), 12.4% of full load
in both, over the testbench's marked windows (run P01).

Not done
--------

The ``--release`` runs of the four judgements were not made.
