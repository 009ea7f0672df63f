S06 Sign-off of both revisions from a clean checkout
====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
1ff09ed with an empty build folder, an empty home folder and a bare
environment (only ``PATH`` set). It synthesized the RTL, built the base
layout, ran ``signoff run signoff/hsu.toml --record`` and the project's own
checks on it, then applied ECO round 1, checked its memories against the
base, ran ``signoff run signoff/hsu_156.toml --record`` and the own checks of
the raised revision at 6.4103 ns. The clone started at 20:44 UTC, and the base
revision's verdict came at 21:42.

The base layout of the clone is the one that the main build and the CI
build of the same commit gave: ``hsu.final.def`` is byte-identical in all
three, and ``strmcmp`` finds no difference between the clone's and the main
build's GDS (only the write times in the headers differ).

Base revision, 150 MHz
----------------------

SIGNOFF PASS, 29 checks passed, and frozen, rebuilt, levels, faults and
record not applicable (the record was written, not compared). The sign-off
run took 52 minutes, 51 of them in DRC.

::

    PASS  slack        39 of 39 items passed, 485 s
    PASS  lvs          10 of 10 items passed, 1210 s
    PASS  drc          3 of 3 items passed, 3068 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS hsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S05 (layout of 2005f29)
     - S06 (layout of 1ff09ed)
   * - Setup slack, worst of both modes and corners (ns)
     - +0.295
     - +0.298
   * - Hold slack, worst of both modes and corners (ns)
     - +0.107
     - +0.086
   * - Static IR drop, VDD / VSS
     - 0.52% / 0.43%
     - 0.57% / 0.47%
   * - Power, workload, typical corner (mW)
     - 75.5
     - 76.38
   * - Standard-cell area (um2)
     - 2,099,555
     - 2,080,371
   * - Port skew, core_clk, slow corner (ns)
     - not in the S05 record
     - 0.141 (at most 0.5)
   * - Clock slew, typical corner (ps)
     - not in the S05 record
     - 72.1 (at most 150)
   * - Readout, worst run (cycles)
     - 264 (workload run only)
     - 266 (at most 280)

The goals held the frozen outline (6,719,700 um2, at most 6,720,000), the
line rate (526 cycles, at most 540), the readout (266, at most 280) and the
fire latency (6 cycles, at most 9). Coverage was 99.55% of lines and 99.06%
of branches, and 29 of 30 mutants and 19 of 20 in control logic were caught;
the survivors are 31 and 107, equivalent by reasoning (run T01).

Sign-off notes what it left out: density was not checked, the memories are
black boxes in DRC and LVS, the router's checker skips some LEF58_ENCLOSURE
rules, the power's activity comes from a run without cell delays (no glitch
power), and the IR drop is static with ideal supplies on the TopMetal2 pin
shapes. The worst paths of each class are in run record W01.

Own checks of the base
----------------------

All passed on the clone's layout: the scan shift through 16 chains of 19,167
flops (1,529 cycles), no unknown control output after reset, idle power
12.4% of full load (13.796 of 111.300 mW, standard cells, typical corner),
no TopMetal2 lines under 5 um apart, utilization 55.98% at the floorplan, and
the clock tree (core_clk registers 2.022 to 2.285 ns at the slow corner,
0.263 ns of skew, reg_clk 0.005 ns; largest clock slew 0.200 ns at the slow
corner).

Raised revision, 156 MHz
------------------------

The ECO round in the clone gave the same touched cells as the main build (39
resized, 6 moved), the round's DEF is byte-identical to the main build's and
``strmcmp`` finds their GDS equal, and ``make eco-floorplan`` found every memory where the
base has it. The first ``signoff run signoff/hsu_156.toml`` of the clone then
failed its power check and could not judge the IR drop::

    FAIL  power        3 of 4 items passed, 779 s
            fail period/core_clk: the workload test=workload,seed=1 runs core_clk at 6.666 ns,
            and the mode func signs it off at 6.4103 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 779 s

Every other check that had finished by then passed (lock, design, size,
placement, structure, antenna, grid, crossings, macros, equiv, bench,
parasitics, electrical, corners, slack, coverage, constrained, exceptions,
clocks, sdc, routing, gatesim, rtl, mutants, lvs). The run was stopped during
DRC, so ``make signoff`` ended with exit 2, and the own checks of the raised
revision ran after it and passed: scan, four-state, idle power 12.5% of full
load (14.396 of 115.000 mW at 6.4103 ns), TopMetal2, utilization and the
clock tree (the same insertion and skew as the base, since the round leaves
the tree as it is).

Commit 86afa2c names the workload run at the raised period in the power
section of ``signoff/hsu_156.toml``. The clone was brought to that commit,
with its build kept, and ``signoff run signoff/hsu_156.toml --record`` ran
again, whole, from 22:19 UTC:

SIGNOFF PASS, 30 checks passed, and rebuilt, levels, faults and record not
applicable (the record was written, not compared). The run took 48 minutes,
47 of them in DRC.

::

    PASS  frozen       6 of 6 items passed, 440 s
    PASS  power        4 of 4 items passed, 691 s
    PASS  ir           2 of 2 items passed, 846 s
    PASS  drc          3 of 3 items passed, 2832 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS hsu_156: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 6.6667 ns
     - Raised, 6.4103 ns
   * - Setup slack, worst of both modes and corners (ns)
     - +0.298
     - +0.162
   * - Hold slack, worst of both modes and corners (ns)
     - +0.086
     - +0.086
   * - Static IR drop, VDD / VSS
     - 0.57% / 0.47%
     - 0.60% / 0.49%
   * - Power, workload, typical corner (mW)
     - 76.38
     - 79.20
   * - Idle power, own check (share of full load)
     - 12.4%
     - 12.5%
   * - Port skew, core_clk, slow corner (ns)
     - 0.141
     - 0.141
   * - Instances touched by the ECO (goal at most 4,359)
     - not applicable
     - 45 (39 resized, 6 moved, 0 added or removed, 92 nets routed again)
   * - Frozen: logic, ports, pins, pin order, outline, clock tree
     - not applicable
     - 0 changes each

``runs/signoff.csv`` holds the figures that both runs recorded.

What was not checked
--------------------

Density and fill (the GDS holds none), the inside of the memories (black
boxes in DRC and LVS), glitch power, dynamic IR drop, the
LEF58_ENCLOSURE rules that the router's checker skips, and the mutants 31 and
107, which survive and are equivalent by reasoning (run T01). The make run
itself ended with exit 2, since its first run of the raised configuration
was stopped; the raised revision's verdict is that of the second run above.
