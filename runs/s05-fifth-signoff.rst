S05 Whole sign-off run: SIGNOFF PASS
====================================

The fifth whole run, ``signoff run signoff/hsu.toml --record``, read the
routed layout of commit 2005f29 (run R16) with the RTL, testbench and
constraints of commit 1a5e518 and an empty pending list. It took 49 minutes
and ended in SIGNOFF PASS with 29 checks passed and frozen, rebuilt, levels,
faults and record not applicable. Run S04, started on commit 27c7c1d while
the testbench was being changed, was stopped during its DRC step and
judged nothing.

Excerpts of the report::

    PASS  electrical   19 of 19 items passed, 286 s
    PASS  slack        39 of 39 items passed, 296 s
    PASS  coverage     3 of 3 items passed, 645 s
    PASS  mutants      2 of 2 items passed, 1061 s
            note: survivor 31 (all): rtl/seam_row.sv:23: bit 2 of a constant inverted ...
            note: survivor 107 (control): rtl/read_control.sv:166: u_readout.u_control.line_ready
            is never reset
    PASS  ir           2 of 2 items passed, 1103 s
    PASS  lvs          10 of 10 items passed, 1104 s
    PASS  drc          3 of 3 items passed, 2950 s
            note: density was not checked
    figures: ... power_mw=75.482 period_ns=6.6667 setup_slack_ns=0.2947 hold_slack_ns=0.10704 ...
    SIGNOFF PASS hsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The static drop was 0.52% on VDD and 0.43% on VSS against 3%, and total power
on the workload was 75.5 mW at the typical corner. The figures equal those of
S03, so ``runs/signoff.csv`` did not change. The mutant survivors 31 and 107
are equivalent by reasoning (run T01).

The project's own checks (``make check-own``) passed on the same layout with
the testbench of 1a5e518. Scan shift ran 1,529 cycles through all 16 chains
(19,167 flops) without an error. No control output was unknown after reset.
Idle power was 11.5% of full load (12.70 of 110.30 mW, standard cells,
typical corner). No TopMetal2 lines broke the 5 um rule. Register skew of
core_clk was 0.238 ns at the slow corner (insertion 2.241 to 2.479 ns), and
utilization at the floorplan 55.98%.

Raised clock, slack only
------------------------

With ``CORE_PERIOD=6.4103`` in the environment, which the functional SDC
reads for the 156 MHz revision, ``signoff run --only slack`` on the same
layout passed 39 of 39 items with setup +0.046 ns and hold +0.107 ns. No other
check was run at that period, and no configuration of the raised-clock
revision exists yet.
