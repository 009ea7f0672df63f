S02 Second whole sign-off run
=============================

The second whole run, ``signoff run signoff/hsu.toml --record``, read the
routed layout of commit 2686e7b (run R14: global-route overflow 0, kit via
resistances in the repairs) with the testbench of e3319fa. It took 54
minutes and ended in SIGNOFF FAIL with 26 checks passed; the fixes of S01 all
held.

.. list-table::
   :header-rows: 1

   * - Check
     - S01 (fa8f82c)
     - S02 (2686e7b)
   * - rtl, structure, equiv, gatesim, power, ir
     - could not run
     - pass
   * - parasitics
     - fail
     - pass
   * - slack
     - setup -0.232 ns
     - pass, setup +0.355 ns, hold +0.052 ns
   * - mutants
     - 23 of 30
     - pass, 27 of 30
   * - crossings
     - could not run
     - fail (a pattern of the scan-shift entry matched nothing)
   * - electrical
     - 3 ports without buffer
     - 2 loads over the limit
   * - drc
     - 1 NW.b1 marker
     - the same marker
   * - lvs, routing, antenna, grid, clocks, sdc, constrained, exceptions
     - pass
     - pass

Excerpts of the report::

    PASS  slack        39 of 39 items passed, 333 s
    FAIL  electrical   17 of 19 items passed, 330 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer22023/Y 328.9 fF
            (at most 300), rebuffer44770/Y 304.8 fF (at most 300)
    PASS  ir           2 of 2 items passed, 1003 s
            note: static, with ideal supplies: VDD over its 53 pin shapes on TopMetal2;
            VSS over its 52 pin shapes on TopMetal2
    FAIL  drc          3 of 4 items passed, 3245 s
            fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions
            (different net) is 1.8 um' at (397.49, 1711.26) in hsu
    figures: ... power_mw=75.584 period_ns=6.6667 setup_slack_ns=0.35518 hold_slack_ns=0.052129 ...

The static drop was 0.48% on VDD and 0.40% on VSS (``ir/VDD.log`` and
``ir/VSS.log``), against 3%. Total power on the workload was 75.6 mW at the
typical corner.

After the run, the crossings entry for scan shift lost the register-port
pattern, and ``signoff run --only crossings`` then passed 7 of 7 on the same
layout (commit 47717b0). The load misses and the NW.b1 marker stand in
``signoff/pending``; run R15 records the load-margin trial and run R14 the two
row trials for NW.b1. ``runs/signoff.csv`` holds this run's figures, written by
the run's ``--record``.
