T02 Tile rows through core resets, the ras_tready lag and FIRE_DROP_COUNT
=========================================================================

The testbench gained the tests of review findings H1 to H3 at commit 4fe7b98, written from the
interface specification (Resets, Raster input, Register map). The figures below are from sign-off's
function group on that commit (``signoff run signoff/hsu.toml --only design,bench,coverage,mutants``).

Tests
-----

``reset_tiles`` (new run, ``+test=reset_tiles +seed=11``) loads all 256 rows of tile 0 and rows 0 to
8 of tiles 1 and 2, and times one tile write (18 core cycles from reg_req to reg_ack). It then
asserts a core reset of the minimum length (80.3 ns) at every core_clk edge from reg_req to five
edges past reg_ack (24 edges), at 0.05, 0.45 and 0.95 of a cycle after the edge, each on a row of its
own (72 resets), and again at edges 14 to 56 after a line's last beat, across that line's row
fetches (129 resets). Every row of tile 0 is read back through nine printed lines before the resets,
after the write sweep and after the fetch sweep: a written row holds its old or its new value whole,
and no other row changes. The register master can drop its request at a core reset, so that a cut
write is not taken again with the reset tile data. The run reads the tiles through printed lines
only, since the bench reaches nothing inside the block.

The scoreboard allows ras_tready exactly three cycles after the last head beat of the older of two
buffered lines (``FREE_TOLERANCE``, 4 before), and a new check fails ras_tready high at any edge up
to the third when every hd_ready was high. A directed part of ``backpressure`` measured the lag
twice: last head beat at edge Y, first beat of the waiting line accepted at Y+4 (cycles 4559 to
4563 and 6691 to 6695).

The model counts ``FIRE_DROP_COUNT`` drop by drop, at most one a cycle for each bar with the rest
waiting, and records the cycles that count, so that a clear-on-write can be judged. ``fires`` holds
hd_fire[0] high across six cancellations and checks the exact count against the model (59), and
clears the count with a drop of bar 0 waiting (bar 0 reads one more than bar 1, 25 and 24).

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Bench runs
     - 11 of 11 BENCH PASS, 26.9 s summed (13.0 s before), ``reset_tiles`` the longest at 6.8 s
   * - Coverage
     - lines 99.55% (885 of 889), branches 99.05% (314 of 317)
   * - Mutants
     - 29 of 30 and 19 of 20 in control logic caught; 31 and 107 survive, as in run T01

Each new check was seen to fail: a copy of the RTL with one more register on the free half fails
``backpressure`` (ras_tready low at Y+4), a copy that frees the half a cycle early fails the new
check at Y+3, a model without waiting drops fails the six cancellations (53 against 59), a model
whose clear also drops the waiting drop fails the clear (24 and 24), and a copy whose tile address
register clears asynchronously fails ``reset_tiles``. Coverage leaves ``fire.sv`` lines 95 and 96
(more than three drops waiting), ``reg_file.sv`` lines 109 and 110 and the test_mode arm of
``hsu_reset_sync``.

What the tests cannot show
--------------------------

* ``reset_tiles`` cannot tell the fix of H1 from release 1.2's RTL: the memory model reads its pins
  at clock edges only, and an early asynchronous clear drops the write whole. The mutant step
  showed that the new clear of ``write_flag`` changes no output (mutant 109 was replaced as proved
  equal). The pin hazard is covered by the structural check (run C01) and by sign-off's timing of
  the new paths. The sweep did put resets in the critical cycles: 3 between the write reaching the
  pin registers and the memory write, 12 before and 57 after. The sweep was not run on release
  1.2's RTL.
* Working H3's case through the fire rules shows that no drop is ever lost: a bar's next
  cancellation needs a held fire of that bar, and the cycle that holds it has no drop of that bar,
  so at most one drop waits. The six cancellations show at most one drop waiting and none lost, and
  the specification states this in place of a loss.
* The clear-on-write check pins only that a waiting drop is counted after the write. The bench
  knows the write's cycle only within the handshake window, so the rule for a drop in the write's
  own cycle looks the same as one cycle later.
* The fetch sweep's window (edges 14 to 56 after the last beat) follows this design's timing, which
  a probe measured at 17 to 52 cycles; it must move if that timing changes.
