S03 Third whole sign-off run
============================

The third whole run, ``signoff run signoff/hsu.toml --record``, read the
routed layout of commit 2005f29 (run R16: memory moved clear of a facing
n-well, repairs after routing on the corners' capacitance) with the
testbench of e3319fa. It took 49 minutes and ended in SIGNOFF FAIL with 27
checks passed. The only failures were the three rows of ``signoff/pending``
under which nothing failed any more, so the layout met every check.

.. list-table::
   :header-rows: 1

   * - Check
     - S02 (2686e7b)
     - S03 (2005f29)
   * - slack
     - pass, setup +0.355 ns, hold +0.052 ns
     - pass, setup +0.295 ns, hold +0.107 ns
   * - electrical
     - 2 loads over the limit
     - every item met; the two pending rows failed for standing empty
   * - drc
     - 1 NW.b1 marker
     - no marker; the pending row failed for standing empty
   * - crossings
     - fail (a pattern of the scan-shift entry matched nothing)
     - pass
   * - mutants
     - pass, 27 of 30 and 19 of 20
     - pass, 27 of 30 and 19 of 20, the same survivors
   * - every other check
     - pass
     - pass

Excerpts of the report::

    FAIL  electrical   19 of 21 items passed, 386 s
            fail pending/capacitance/func/slow_1p08V_125C: nothing fails under the pending row
            hsu:electrical:capacitance/func/slow_1p08V_125C: remove the row
    PASS  slack        39 of 39 items passed, 391 s
    PASS  crossings    7 of 7 items passed, 182 s
    FAIL  drc          3 of 4 items passed, 2921 s
            fail pending/rule/NW.b1: nothing fails under the pending row hsu:drc:rule/NW.b1: remove the row
    figures: ... power_mw=75.482 period_ns=6.6667 setup_slack_ns=0.2947 hold_slack_ns=0.10704 ...

The static drop was 0.52% on VDD and 0.43% on VSS, against 3%. Total power on
the workload was 75.5 mW at the typical corner. The mutant survivors were 19
(the core reset synchronizer's first stage stuck at 1), 20 (lane 25's slot
term of its take condition stuck at 1), 31 (a constant bit in seam 11's
right-alone bound) and 107 (the read control's line_ready never reset).

The pending list was emptied after the run. ``runs/signoff.csv`` held this
run's figures, written by the run's ``--record``.
