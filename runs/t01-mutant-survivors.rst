T01 Surviving mutants
=====================

Sign-off runs S02 and S03 (testbench of e3319fa) left four mutants alive, and
the mutant check still passed its bars with 27 of 30 and 19 of 20 caught.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 19
     - The core reset synchronizer's first stage stuck at 1
     - Caught. The core domain then leaves reset one core_clk edge early.
       The interface specification now gives the exact rise of ras_tready
       after a release between two edges (high at the fourth edge), and the
       scoreboard times every such release in every run. With the mutant,
       every run fails, for example ``ras_tready is high at cycle 21, rising
       edge 3 after core_rst_n rose at 118.360 ns, expected low until edge 4``.
   * - 20
     - Lane 25's slot term of its take condition stuck at 1
     - Caught. The mutant changes nothing while hd_ready is high. A held port
       that has fetched its whole line then still stalls its fetch class. The
       specification now says that a held port stops the others only while
       the rest of its line does not fit in its lane buffer, and the
       backpressure run holds each lane on each bar at that point and expects
       every other port to finish the line within 400 cycles. With the mutant
       it fails with ``line 68: lane 25 is held after beat 240 with the rest of
       its line in its buffer, and lane 21 stops at beat 255`` (seed 4, and
       every other seed tried, 11 to 21).
   * - 31
     - Bit 2 of the constant 63 inverted in seam 11's right-alone bound
     - Equivalent. The sum feeds only the comparison 8 > 63 + left_head. With
       a 5-bit signed left_head (at least -16) the sum is at least 47, or 43
       with the mutant, so the comparison is false either way.
   * - 107
     - The read control's line_ready never reset
     - Equivalent. core_clk runs during reset, and line_ready's next value is
       a product of entry flags that the same reset clears, so it falls at the
       first edge of the reset. Its only load, the release, is also gated by
       the held-fire and fire-input flags, which are held in reset. The resets
       run now fires after a reset has dropped a line that waited for its
       fire, and expects the fire to be dropped and the next line to print.
       That check passes with and without the mutant.


Sign-off's own proof runs out of time on 31 and 107, so both stay listed as
survivors. With the testbench of d6be259, ``signoff run --only
lock,design,bench,coverage,mutants`` caught 29 of 30 mutants and 19 of 20 in
control logic, coverage reached 99.6% of lines and 99.1% of branches, and the
ten runs took 11.6 s together.
