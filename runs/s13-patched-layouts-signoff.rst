S13 Sign-off of the patched layouts of H1 and H4
================================================

Sign-off judged both revisions' patched layouts of run E6 in the main build, with
``signoff/hsu_150.toml`` and ``signoff/hsu_156.toml`` at commit 3c44a34 (the layouts of commit
a8be380; the whole runs with the renewed ``runs/signoff.csv`` of commit 46deba9): release 1.2's routed DEF as the frozen start, logic let go, the
two registers of H1 excepted from the clock tree check, and the fill drawn from the new routing in
the GDS with the density rules on.

Fill-aware timing (S13a)
------------------------

``signoff run signoff/CONFIG.toml -D cells=CELLS -D fill=.fillnet --only timing -j 3``, the four side
by side (16 min): every timing group passed (parasitics, electrical, corners, slack, exceptions,
constrained, clocks, sdc), verdict PARTIAL with 8 passed in each.

.. list-table:: Worst slack with the fill grounded in the extraction (ns), against run S12c
   :header-rows: 1

   * - Configuration
     - Setup
     - Hold
     - S12c setup
     - S12c hold
   * - hsu_150, 0.1.3
     - +0.2328
     - +0.0972
     - +0.2270
     - +0.0973
   * - hsu_150, 0.1.4
     - +0.0461
     - +0.0103
     - +0.0460
     - +0.0103
   * - hsu_156, 0.1.3
     - +0.2376
     - +0.0968
     - +0.2377
     - +0.0968
   * - hsu_156, 0.1.4
     - +0.0443
     - +0.0161
     - +0.0444
     - +0.0169

Each run counts 14,240 excepted endpoints and 90,922 timed ones.

Record renewed (S13b)
---------------------

The patch moves three recorded figures by more than the record check's 2%: the cells it touches
(44 to 589; with the rounds 70 to 615 and 476 to 1,021) and the excepted endpoints (15,038 to
14,240). ``signoff run signoff/CONFIG.toml -D cells=CELLS --record --only frozen,goals,exceptions``
renewed them for the four names in ``runs/signoff.csv`` (frozen 6 of 6 and exceptions 3 of 3 passed
in each; goals ends in ERROR there, since a run with ``--only`` measures no die area or bench
figures, and the figures it has are recorded). The other recorded figures were left as they were.

Excepted endpoints
------------------

The exceptions check counts, over both modes, the endpoints that each exception covers, the
``set_max_delay`` and the hold ``set_false_path`` of each crossing separately. A timing session on
each layout (slow corner, each mode's constraints, ``report_checks -format end`` from the reset
ports, to the synchronizers' first stages, from the held request and to the read capture, with
unconstrained paths listed) gives that count exactly: release 1.2's base 2 x (1,187 + 6,331) =
15,036, the H1 patch of run E5 2 x (1,187 + 6,332) = 15,038, and the patch of run E6 2 x (1,188 +
5,932) = 14,240.

* The two endpoints that the H1 patch added are one pin, ``u_reset.core_seen_n[0]/D``, counted for
  setup and for hold. In scan shift, test_mode hands core_rst_n straight through the synchronizer's
  bypass to ``core_reset_n``, which the new register samples. The exceptions that cover it are
  ``set_max_delay $crossing_delay -ignore_clock_latency -from $reset_ports`` and ``set_false_path
  -hold -from $reset_ports`` of ``sdc/hsu.sdc``, whose written reason is "Both reset pins assert
  asynchronously, and their release passes through two-stage synchronizers." The nine registers of
  H1 moved from their clear pins to their D inputs under the same exceptions, which leaves their
  count unchanged.
* The E6 patch, against release 1.2, under the same two exceptions: in scan shift 424 clear pins
  of registers that lost their clear leave, and 25 D inputs join that ``core_edge_clear``'s test-mode
  leg reaches (``core_seen_n[0]``, the mask unit's control and pin registers, the handshake state,
  ``tile_write_req``, the acknowledge, ``snap_valid`` and ``rows_fetch_start``). In functional mode
  one pin joins, the test-mode input of the new ``core_edge_clear`` gate (``eco_h1_075233/B_N``),
  where case analysis ends the path from the reset pin. That is 2 x (25 + 1 - 424) = -796.

The session script was not committed; its figures are reproduced by sign-off's own count.

Whole runs (S13c)
-----------------

``signoff run signoff/CONFIG.toml -D cells=CELLS -j 12 --release``, one at a time.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, slow (ns)
     - Hold, fast (ns)
     - IR drop VDD / VSS
     - Power (mW)
     - Run time
   * - hsu_156, 0.1.4
     - SIGNOFF PASS, 31 passed, record 24 of 24
     - +0.1094
     - +0.0135
     - 0.974% / 0.795%
     - 153.64
     - 33 min
   * - hsu_150, 0.1.4
     - SIGNOFF PASS, 31 passed, record 24 of 24
     - +0.1120
     - +0.0088
     - 0.941% / 0.767%
     - 147.87
     - 32 min
   * - hsu_156, 0.1.3
     - SIGNOFF PASS, 31 passed, record 24 of 24
     - +0.3014
     - +0.0954
     - 0.961% / 0.789%
     - 152.02
     - 34 min
   * - hsu_150, 0.1.3
     - SIGNOFF PASS, 31 passed, record 24 of 24
     - +0.2983
     - +0.0955
     - 0.929% / 0.760%
     - 146.31
     - 32 min

In each, DRC ran the kit's 590 main rules and its density rules on the filled GDS with no marker,
LVS compared 334,896 instances, 111,167 nets and 987 ports with no fault (hsu_156 on 0.1.4), the
frozen check kept ports, pins, pin order, outline and clock tree with the two registers of H1
excepted, and the goals held: die 6,719,739 um2, 526 cycles a line, readout at most 266 cycles,
fire latency 6, cells touched 615 (base) and 1,021 (raised) of 4,359. The end of the raised
revision's run on 0.1.4:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1738 s
   PASS  mutants      2 of 2 items passed, 1795 s
   PASS  gatesim      24 of 24 items passed, 1949 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS hsu_156-0.1.4: 31 passed; not applicable: rebuilt, levels, faults

Own checks and figures
----------------------

``make check-own-150`` and ``make check-own-156`` pass every check (scan, four-state, idle power
with and without the fill, TopMetal2, clocks with and without the fill):

.. list-table::
   :header-rows: 1

   * - Revision
     - Idle, standard cells, without the fill
     - With the fill
   * - Base
     - 12.5% (13.84 of 111.08 mW)
     - 12.3% (13.93 of 113.31 mW)
   * - Raised
     - 12.5% (14.39 of 115.52 mW)
     - 12.3% (14.51 of 117.92 mW)

With the fill the slow-corner mean insertion of the core_clk registers rises by 41.2 ps (base) and
55.6 ps (raised). ``make transitions-150`` and ``-156`` on sign-off's fill-aware parasitics
(slow corner, 0.1.4) list the data nets over 1.0 and 1.5 ns of transition and the clock insertion
with derates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Raised
   * - Nets over 1.0 ns (u_lbuf, u_mask, u_readout, u_ras, u_regs, other)
     - 1,568 (676, 152, 682, 44, 11, 3), worst 2.008 ns
     - 1,530 (675, 144, 653, 44, 11, 3), worst 1.996 ns
   * - Nets over 1.5 ns (u_lbuf, u_mask, u_readout)
     - 86 (48, 7, 31)
     - 75 (49, 5, 21)
   * - core_clk insertion at 19,086 registers, mean and largest
     - 2.513 ns, 2.652 ns
     - 2.531 ns, 2.672 ns

``make views`` and ``make views-156`` wrote the hand-off views of both patched layouts from the
filled extraction; all six constraint files of each read back without a message and within 0.5 ps
of the writing session. They were not compared with sign-off.

CI
--

``.ci/run`` in a clone of commit 3c44a34 beside the locked limits, with only PATH set and an empty
home, passed all nine steps in 40 min 40 s (15:06 to 15:47 UTC, beside the fill-aware runs and
the record renewals), with the patched DEF files equal to ``tests/cases/release-1.3.sha256``. It
passed again in a clone of commit 72220f1, which adds only records and documents, in 35 min 41 s
(18:06 to 18:42 UTC, alone on the machine).

Not run
-------

``make signoff`` from a clean clone was not run; every run above used the main build. The kit's
extra DRC rules, which ``--release`` leaves out on a design of over 10,000 cells, were not run on
these layouts.
