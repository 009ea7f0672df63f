P01 Idle power and workload power over the marked windows
=========================================================

The statement of work limits the standard-cell idle power to 15% of full load, with the raster and
head ports quiet and the register port polling. Full load is the sustained printing of the workload
run. The testbench marks both stretches in its log. The workload run prints ``FIGURE
workload_start_ns`` and ``FIGURE workload_end_ns`` around the printing of its 12 lines, and the idle
run prints ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns`` around the polling. Both values are
rounded to the nanosecond.

In run S06 the own check and sign-off measured different stretches of the same workload run. The
own check started its activity record when the testbench began to poll (34,508 ns into the base
revision's run) and kept it to the end, which is the printing. Sign-off's power section named no
window, so it averaged the whole run from 0 to 76,702 ns. The first 34.5 us load the mask tiles and
configure both bars, and averaging them in brought the base revision's workload from 146 mW (own
check, block) to 76.38 mW (sign-off). An interim version of the check that also recorded the whole
run agreed with sign-off but put idle power at 20.4% of full load. Note that power does not add up
over parts of a run, because the Liberty's state-dependent energies of the cells and the memories
are weighted with each part's average duties. Measured alone, 0 to 34,508 ns of the base run give
13.94 mW of standard cells, not the 15.3 mW that subtracting the printing from the whole run suggests.

Both sign-off configurations now set ``from_ns = "workload_start_ns"`` and ``to_ns =
"workload_end_ns"`` in their power section, and the own check uses the same markers. The probe that
the check binds into the testbench records each run from time zero. The check then reads the start
and end markers of that run from its log and fails if either is missing or printed twice, or if the
window ends 1 ns or more after the end of the run. An end that rounds past the end of the run is taken at
the end of the run, as sign-off does. The record is cut to the window before the power tool reads
it. Every signal's value at the start becomes the dump at time zero, the later changes are moved back
by the start, and the window's length is written as the last time stamp, since the power tool takes
the span of a record from its first to its last time stamp. Cutting a record to the whole run gives
back the same file byte for byte. A workload run whose dump started on the polling flag (34,507.824
ns) gave the same power as the record cut at the 34,508 ns marker, within 0.0005 mW in every group.
The limit still applies to standard cells, and the check prints standard cells, memories and the
block for both runs.

Result
------

Idle power is 12.4% of full load in both revisions, and ``make check-idle-power`` passes for each::

    run           from_ns      to_ns  sequential  combinational     clock  cells_mW  memories  block_mW
    idle          185.000  26988.000       4.606          0.057     9.154    13.817     0.004    13.820
    workload    34508.000  76705.944      57.289         30.094    23.666   111.045    34.677   145.722
    power: idle standard-cell power is 12.4% of full load, limit 15%
    power: PASS

That is the base revision. The raised revision gives 14.364 mW idle (184 to 25,904 ns) against
115.443 mW of standard cells over 33,464 to 74,055 ns, with 36.031 mW in the memories and 151.474 mW
for the block.

Sign-off's power check over the same markers gives 146.27 mW for the base revision and 151.94 mW for
the raised one. The own check's block total is 0.37% and 0.31% below these. Sign-off runs the
workload in another simulator, which draws other random data, so its markers fall at other times::

    note: activity is counted from 34524 to 76701.9 ns of the run's 76701.9
    note: activity is counted from 33379 to 73971 ns of the run's 73971

The two windows cover the same 12 printed lines, and their lengths differ by 20 ns (0.05%) in the
base revision and by 1 ns in the raised one. Both extract the same parasitics (the two SPEF files
differ only in their date line). The own check's base workload record holds no signal that
changes twice in one time step, so counting each net at most once per time step, as sign-off does,
changes nothing. Clock power agrees within 0.02%, while sequential, combinational and memory power are
0.2% to 0.5% lower in the own check. The difference therefore lies in the data, which also shows in
the testbench's own figures (longest readout 265 cycles against 264, and 6,303 against 6,301 cycles
from the first raster beat to the last head beat).

.. list-table:: Workload and idle power, typical corner (mW)
   :header-rows: 1

   * - Revision and measurement
     - Layout
     - Workload window (ns)
     - Workload, standard cells
     - Workload, memories
     - Workload, block
     - Idle, standard cells
     - Idle share
   * - Base, own check in S06
     - release 1.0
     - 34,508 to 76,706
     - 111.300
     - 34.7
     - 146
     - 13.796
     - 12.4%
   * - Base, sign-off in S06
     - release 1.0
     - 0 to 76,702
     - 67.91
     - 8.47
     - 76.38
     - not run
     -
   * - Base, own check, whole runs
     - round 1
     - 0 to 76,705.9
     - 67.970
     - 8.397
     - 76.367
     - 13.846
     - 20.4%
   * - Base, own check, marked windows
     - round 1
     - 34,508 to 76,705.9
     - 111.045
     - 34.677
     - 145.722
     - 13.817
     - 12.4%
   * - Base, sign-off, marked window
     - round 1
     - 34,524 to 76,701.9
     - 111.435
     - 34.835
     - 146.270
     - not run
     -
   * - Raised, own check in S06
     - round 1
     - from polling to the end
     - 115.000
     - not recorded
     - not recorded
     - 14.396
     - 12.5%
   * - Raised, sign-off in S06
     - round 1
     - whole run
     - not recorded
     - not recorded
     - 79.20
     - not run
     -
   * - Raised, own check, whole runs
     - round 2
     - 0 to 74,055.4
     - 70.451
     - 8.658
     - 79.109
     - 14.394
     - 20.4%
   * - Raised, own check, marked windows
     - round 2
     - 33,464 to 74,055
     - 115.443
     - 36.031
     - 151.474
     - 14.364
     - 12.4%
   * - Raised, sign-off, marked window
     - round 2
     - 33,379 to 73,971.0
     - 115.794
     - 36.149
     - 151.944
     - not run
     -

The base revision's round 1 is the layout with DEF SHA-256 66967e608ef6, and the raised revision's
round 2 is 0a5387c0e0ab. The idle windows are 185 to 26,988 ns (base) and 184 to 25,904 ns (raised).
The S06 rows are taken from run S06 and were measured on the layouts signed off there.

How the figures were made
-------------------------

All runs used the sign-off configurations with the window (commit 71a8df5) and the check as it is
committed with this record. The marked-window rows of the
own check come from ``make check-idle-power OWN_CHECKS=build/power2/own_150 CHECK_STAGE=eco150
CHECK_ENV=CORE_PERIOD=6.6667 CHECK_BENCH_ARGS=+period_ns=6.6667`` and the same with ``own_156``,
``eco156`` and 6.4103. These are the settings that ``make check-own-150`` and ``check-own-156`` pass,
with the output in another folder. The whole-run rows of the own check are ``scripts/power.tcl`` on
the uncut records of those runs (``idle.run.vcd`` and ``workload.run.vcd``) with the same parasitics.
Sign-off's rows come from ``signoff run signoff/hsu_150.toml --only power --out build/power2/so_150
-j 4`` and the same with ``signoff/hsu_156.toml`` into ``build/power2/so_156``, and its standard-cell
figure is the total less the macro figure of its report.

To confirm that the check fails on bad input, a workload run (seed 3) was given as the idle run. It
stopped before any power was read::

    power: FAIL: the idle run printed 0 FIGURE idle_start_ns lines, expected one

What was not checked
--------------------

Glitch power is not counted by either measurement, since both runs have no cell delays. The memory
figures rest on the memory's typical power data and are estimates. Sign-off does not measure the idle
run, so the idle figures come from the own check alone. Only sign-off's power group was run with the
window. The static IR drop was not run again with the windowed power.
