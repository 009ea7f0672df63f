R15 Load margin against sign-off's slow corner
==============================================

Sign-off run S02 on the layout of R14 (commit 2686e7b) passed setup and hold
everywhere but failed the load limit at the slow corner::

    FAIL  electrical   17 of 19 items passed, 330 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer22023/Y 328.9 fF
            (at most 300), rebuffer44770/Y 304.8 fF (at most 300)

Sign-off times the slow corner with 1.12 times the nominal extracted
capacitance, and both repeaters, made by the setup repair, met their 300 fF
limit on nominal wires (294 and 272 fF). A trial build gave the flow's load and
slew repair a 20% margin (CAP_MARGIN and SLEW_MARGIN of 20) and was judged by
``signoff run --only electrical,slack,clocks`` on a copy of the configuration
that points at the trial's files.

.. list-table::
   :header-rows: 1

   * - Layout
     - Global-route overflow
     - Sign-off electrical
     - Sign-off setup, slow corner
   * - R14 (2686e7b)
     - 0
     - 2 pins over (328.9, 304.8 fF)
     - pass
   * - R14 with the 20% load and slew margin
     - 0
     - pass
     - -0.052 ns, 2 endpoints (lane 5's armed flag to its head-port data)

The margin cleared the loads but moved the late lane paths just past the
limit, so the trial was taken back and the two loads stay in
``signoff/pending``. Both misses come from repairs that judge nominal
capacitance where sign-off judges 1.12 times it; the next step is a last
repair on the extracted wires scaled the same way.
