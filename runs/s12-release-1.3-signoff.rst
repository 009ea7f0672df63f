S12 Sign-off of the patched layouts (release 1.3 work)
======================================================

Sign-off judged both revisions' patched layouts (run E5) in the main build, with the configurations
``signoff/hsu_150.toml`` and ``signoff/hsu_156.toml``: release 1.2's routed DEF as the frozen start,
logic let go, the two new registers excepted from the clock tree check, and the fill drawn from the
new routing in the GDS with the density rules on.

Runs before the final patch
---------------------------

S12a, ``--only logic`` on hsu_156 with 0.1.4, on the patch of commit 36e4f25: size, structure,
crossings and frozen passed (frozen 6 of 6, the clock tree allowing the two new registers), and
equivalence failed:

.. code-block:: text

   fail registers: 2 of 19171 registers' next states differ from the synthesised netlist: u_mask.write_flag[0], u_mask.write_flag[1]

The patch had reused a routed net that the simulation took for ``~tile_write_tile[1]``. The own
proof (``make eco-equiv``) had ended undecided on the same netlists, with no relation found between
the registers, rather than with a difference.

S12b, the four fill-aware timing judgements on the same patch, stopped once hsu_156 on 0.1.4 had
failed: 16 nets without parasitics (new instances with unescaped brackets, tie nets named as their
cells) and setup at ``u_mask.write_flag[1]``, -0.0366 ns, through a new ``nand3_1`` that drove 113 fF.
Commit 87f5cdf mends all three (run E5).

Fill-aware timing (S12c)
------------------------

``signoff run signoff/CONFIG.toml -D cells=CELLS -D fill=.fillnet --only timing -j 3``, the four side
by side, on the patch of commit 87f5cdf: every timing group passed (parasitics, electrical,
corners, slack, exceptions, constrained, clocks, sdc), verdict PARTIAL with 8 passed in each.

.. list-table:: Worst slack with the fill grounded in the extraction (ns), against release 1.2's S11c
   :header-rows: 1

   * - Configuration
     - Setup
     - Hold
     - S11c setup
     - S11c hold
   * - hsu_150, 0.1.3
     - +0.2270
     - +0.0973
     - +0.2272
     - +0.0973
   * - hsu_150, 0.1.4
     - +0.0460
     - +0.0103
     - +0.0461
     - +0.0105
   * - hsu_156, 0.1.3
     - +0.2377
     - +0.0968
     - +0.2377
     - +0.0968
   * - hsu_156, 0.1.4
     - +0.0444
     - +0.0169
     - +0.0444
     - +0.0168

The worst path of each class (``scripts/path_table.py`` on the two 0.1.4 runs) against the patch
stage's own timing with release 1.2's fill, before its edits (``scripts/class_spread.py``, scene
``slow_second``). The flow lists only ends within 0.3 ns, so the other classes have no flow figure;
their sign-off slacks are 0.38 ns (the crossing between the clocks) and more.

.. list-table::
   :header-rows: 1

   * - Revision, class
     - Sign-off (ns)
     - Flow (ns)
     - Flow minus sign-off (ns)
   * - Base, register to register
     - +0.0460
     - +0.0211
     - -0.0249
   * - Base, head inputs
     - +0.2415
     - +0.2207
     - -0.0208
   * - Raised, register to register
     - +0.0444
     - +0.1531
     - +0.1087
   * - Raised, head inputs
     - +0.1380
     - +0.1364
     - -0.0016

The raised revision's flow reads its worst register-to-register end 0.11 ns above sign-off, as round
3's did (0.08 ns, run E4); the base's reads 0.025 ns below.

Changed cells recorded (S12d)
-----------------------------

``signoff run signoff/CONFIG.toml -D cells=CELLS --only frozen,goals --record -j 4`` on each of the
four renewed ``eco_cells_touched`` (70 base, 476 raised, of 4,359) and added
``patch_cells_touched`` (44 each) in ``runs/signoff.csv``; frozen passed 6 of 6 in each. The goals
group fails under ``--only``, since its other goals need figures of groups not run.

Whole judgements (S12e)
-----------------------

``signoff run signoff/CONFIG.toml -D cells=CELLS -j 12 --release``, one at a time in the main build,
on the patch of commit 87f5cdf with its fill.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ns)
     - IR drop VDD, VSS
     - Power (mW)
     - Time
   * - hsu_156, 0.1.4
     - FAIL, 30 passed, record failed
     - +0.1093, +0.0133
     - 0.973%, 0.795%
     - 153.63
     - 41 min
   * - hsu_156, 0.1.3
     - FAIL, 30 passed, record failed
     - +0.3013, +0.0954
     - 0.961%, 0.789%
     - 152.00
     - 44 min
   * - hsu_150, 0.1.4 (after S12g)
     - SIGNOFF PASS, 31 passed
     - +0.1116, +0.0088
     - 0.941%, 0.767%
     - 147.85
     - 33 min

Every check of the layouts passed: equivalence with the new synthesis and with the RTL, frozen
(6 of 6, logic let go, the two new registers on the clock tree excepted), structure, crossings,
placement, routing, antennas, grid, IR drop, power, gate-level simulation, mutants (29 of 30 and
19 of 20; survivors 31 and 107), coverage, DRC with the density rules (0 markers; the kit's extra
rules are left out of a release run) and LVS. The record failed on one figure:

.. code-block:: text

   FAIL  record       23 of 24 items passed, 0 s
           fail excepted_endpoints: 15038, recorded as 15036 (within 0.02)

The end of the base revision's run on 0.1.4, after S12g:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1652 s
   PASS  drc          3 of 3 items passed, 2209 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS hsu_150-0.1.4: 31 passed; not applicable: rebuilt, levels, faults

The patch's new paths put two more endpoints under the constraints' exceptions; which exception
covers each was not traced. S12g renewed the figure, and the base revision's run on 0.1.4 after it
passed the record (24 of 24) and gave SIGNOFF PASS. The base revision was not judged whole on 0.1.3
in this run set.

S12g: ``signoff run signoff/CONFIG.toml -D cells=CELLS --only exceptions --record -j 3``, the four
started 90 s apart, renewed ``excepted_endpoints`` in ``runs/signoff.csv``. Exceptions passed 3 of 3 in each (18 to 19 min
per run); each wrote 12 exceptions, a largest bound of 6.4 ns and 15,038 excepted endpoints.

Release 1.2 judged in its own folder (S12f)
-------------------------------------------

``make release-signoff RELEASE_CONFIG=hsu_156 RELEASE_FLAGS="-D cells=0.1.4 --only frozen,slack"``
judged release 1.2's raised round 3 with its own configuration, RTL and netlist in
``build/release-1.2/source``: frozen 6 of 6 and slack 39 of 39 passed, setup +0.10929 ns and hold
+0.013294 ns, those of run S11e. The locked limits are not compared there.

Figures of the patched layouts
------------------------------

``make transitions-150`` and ``transitions-156`` read the fill-aware run's parasitics at the slow
corner on 0.1.4. No transition limit below the Liberty's 2.5 ns is set, so these are figures.

.. list-table:: Data nets by their worst transition
   :header-rows: 1

   * - Revision
     - Over 1.0 ns
     - Over 1.5 ns
     - Worst (ns)
     - Over 1.0 ns by unit
     - Over 1.5 ns by unit
   * - Base
     - 1,563
     - 85
     - 2.008
     - u_readout 683, u_lbuf 675, u_mask 147, u_ras 44, u_regs 11, u_reset 1, ports 1, u_lbuf and
       u_readout 1
     - u_lbuf 48, u_readout 31, u_mask 6
   * - Raised
     - 1,529
     - 74
     - 2.004
     - u_lbuf 674, u_readout 652, u_mask 145, u_ras 44, u_regs 11, u_reset 1, ports 1, u_lbuf and
       u_readout 1
     - u_lbuf 49, u_readout 21, u_mask 4

Clock insertion at the registers, same extraction and library, with the SDC's derates: core_clk mean
2.514 ns and largest 2.676 ns (base), mean 2.533 ns and largest 2.699 ns (raised); reg_clk mean
0.484 ns, largest 0.487 ns (both). The own clock check (platform Liberty 0.1.3, no derates) gives a
mean of 2,177.5 ps at the base's registers, 2,220.1 ps with the fill (+42.6 ps), and the hand-off
views of the raised revision a slow-corner mean of 2.321 ns and largest of 2.697 ns.

Own checks
----------

``make check-own-150`` and ``check-own-156`` passed every check (scan shift through the 16 chains
with the two new registers, four-state, idle power with and without the fill, TopMetal2, clocks with
and without the fill). Idle standard-cell power is 12.5% of full load without the fill and 12.3% with
it, in both revisions (limit 15%).
