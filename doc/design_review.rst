Lourmarin-HSU design review
===========================

Each row is a fault shown by working a concrete case through the design
before any RTL was written, with the fix now in the Lourmarin-HSU design
specification and the testbench or layout run that covers it. Rows R12 to R16
come from a second reading and were settled the same way. Rows R17 to R19
record the changes to the architecture that were made after the review, once
the RTL and its first synthesis showed the need.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With head offsets of -32 to +31 (web +16, heads at +31 where
       ``h mod 4`` is 0 to 2 and at -32 otherwise), 16 lanes start on one
       bank and need a delay of 3, so the most delayed lanes hold one word at
       the fire and their first beat comes 10 to 17 cycles after it.
     - serious
     - Head offsets held to -16 to +15, which keeps every delay at 2 or less.
       The lane holds 2 + 2 = 4 words and the prefetch stops only on a full
       lane, so every lane has a whole output word at the fire.
     - offsets, workload
   * - R2
     - With web 0, head 0 at 0 and head 1 at +8, masking head 0's last 64
       nozzles and head 1's first 64 with one row loses drops on nozzles
       1,984 to 1,991 and 2,048 to 2,055 and prints much of 1,992 to 2,047
       twice or not at all.
     - serious
     - The blend region is fixed in line nozzles at ``b(k)``. Each mask bit
       belongs to one line nozzle, a nozzle that one head covers goes to
       that head, and each lane shifts its rows by its own offset.
     - offsets
   * - R3
     - At lane width 16 a line needs ``129 + D`` turns and the next prefetch,
       about 560 cycles against the 539.6 that two bars at 139 kHz allow.
     - serious
     - The width is 32, and the first synthesis kept it there. The read
       schedule is built for width 32 only, and the RTL refuses any other
       value.
     - workload (line_cycles)
   * - R4
     - A bar 1 fire 100 cycles after every bar 0 fire finds the lanes busy
       for about 270 cycles, and whether it is held or dropped, and what a
       fire for the wrong bar does, was not defined.
     - serious
     - Lines are released in arrival order. A fire for the next line's bar
       is held until the line is ready, and any other fire is dropped and
       recorded. The latency holds for fires T(fire) = 336 cycles apart.
     - fires
   * - R5
     - With all 31 seams on tile 0, the rows come from one memory over about
       33 cycles after the prefetch starts, while lane 31's first word
       reaches its seam stage at about cycle 21, so neighbors blend with rows
       of different lines.
     - serious
     - The configuration is taken at the line's last beat. The rows are
       fetched after the previous line has left every lane, into one row
       register per seam, before the release, so all 31 rows are in place
       before any lane starts. Row fetches come before tile writes.
     - registers, mask_rows
   * - R6
     - ``core_rst_n`` asserted two cycles after the core acknowledges a
       write lets the already sampled acknowledge raise ``reg_ack`` during
       the reset, for a lost write and cleared read data.
     - serious
     - Each reset has a copy in the other domain that clears both halves of
       the handshake and holds ``reg_ack`` low. ``reg_rdata`` is a reg_clk
       register loaded before ``reg_ack`` rises.
     - resets, reset_min
   * - R7
     - After a core reset at beat 200 of a DMA line, the rest arrives as a
       297-beat line. Marking the half full prints unwritten memory, and a
       missing ``ras_tlast`` wraps the address at beat 513 over words 0 to 3.
     - serious
     - Short, long and bar-changing lines are discarded, ``ras_tready``
       stays high to their ``ras_tlast``, nothing is written past beat 497,
       and a sticky bit and a counter record each one.
     - raster_errors
   * - R8
     - 26,000 scan flops at 63.5 um2 alone took the whole cell estimate of
       1.65 mm2, and with the logic the die came to about 8.3 mm2 against
       the 7 mm2 limit.
     - serious
     - An area budget of 1.95 mm2 and about 19,000 flops. Each word is stored
       once and shifted on the way out, the half select comes before the
       capture, and seam rows are held once per seam.
     - first synthesis counts, floorplan check
   * - R9
     - With the bank selects inside the lanes, 32 x 512 = 16,384 wires cross
       from the crossbar strip into the lanes against about 14,600 Metal3
       and Metal5 tracks.
     - serious
     - The selects and the lane buffers sit in the strip at each lane's
       height, so only a 16-bit group and its read pointer cross into each
       lane, and the strip is about 500 um wide.
     - global route overflow
   * - R10
     - Write-data hold into the memories is up to 1.2 ns at the slow corner,
       the clock advance is worth about 0.69 ns and the launching flop
       0.34 ns, so all 512 write-data nets miss by 0.1 to 0.24 ns.
     - moderate
     - One delay cell on each write-data net, placed in the channels.
     - sign-off hold
   * - R11
     - Full via stacks along the memories' full-height Metal4 supply pins
       need Metal5 pads that close every Metal5 track across the memory,
       the only signal layer over the column.
     - moderate
     - Small via arrays at a few points along each supply pin, and raster
       pins only at channel heights.
     - global route overflow, IR drop
   * - R12
     - A reset of the register side alone, asserted while the core writes a
       register or a tile row, would cut the write off halfway if it
       cleared the core half of the handshake asynchronously.
     - serious
     - The core copy of ``reg_rst_n`` is a synchronous clear of the
       handshake only, so a write completes whole or not at all.
     - resets, reset_min
   * - R13
     - With one turn counter for all four classes, the turn is decided up to
       3 cycles before the last class's slot, so that class's refill word
       can reach the lane's buffer 12 cycles after the pop, a cycle later
       than the two spare words allow.
     - moderate
     - One turn counter per class, each deciding in the cycle before its own
       slot.
     - workload, offsets (readout of at most 280 cycles)
   * - R14
     - A ``reg_req`` held high through a core reset alone had no defined
       outcome, so the master could wait for an acknowledge that never
       came.
     - moderate
     - The request is taken as a new one once the reset ends, then performed
       and acknowledged.
     - resets
   * - R15
     - The mask row that each line reads was not defined, so the dither of
       a seam could not be predicted or checked.
     - moderate
     - Row ``(line_count[B] + phase[B][k]) mod 256``, with the count kept for
       each bar over its good lines only.
     - mask_rows
   * - R16
     - A fire held for a line that is then discarded had no defined outcome
       and could release the following line without its own fire.
     - moderate
     - The held fire is cancelled and counted as dropped.
     - fires
   * - R17
     - The first synthesis gave 116,970 cells, 20,318 flops and 1.880 mm2
       of standard cells. With scan flops that is 2.175 mm2 against the
       budget of 1.95 mm2, and a core at 56% would have been 7.2 mm2, over
       the 7 mm2 limit. Nearly every stored bit had a hold multiplexer in
       front of it.
     - serious
     - The word-buffer slots, the seam rows and the lanes' data words load
       through leaf clock gates, and each seam keeps one row register.
       Synthesis now gives 86,027 cells, 19,167 flops and 1.864 mm2 with
       scan flops.
     - run record R01, First synthesis and the area cut, floorplan check
   * - R18
     - With a current and a next row register for every seam, the seam rows
       alone were 3,968 flops and 0.291 mm2.
     - moderate
     - One row register per seam, loaded after the previous line has left
       every lane and after the line's setup, with the new line's head
       offsets. The line is ready within about 50 cycles after the previous
       line has left every lane, so a fire must come at least 56 cycles
       after that and at least 64 cycles after its line's last raster beat,
       and T(fire) is 336 cycles.
     - mask_rows, registers, workload (latency)
   * - R19
     - A leaf gate hung below its region gate puts two gates between the
       root and its registers. In zero-delay simulation that clock then rises
       after the region's registers have changed, so a register below it can
       sample data a cycle late.
     - moderate
     - Every leaf gate hangs on the ungated clock and takes its own load
       ANDed with its region's registered enable, so every gated clock is
       one gate from the root.
     - all testbench runs, gate-level simulation of sign-off

Review of the released RTL
--------------------------

A reading of release 1.2's RTL, model and testbench against the Lourmarin-HSU
interface specification (Register map, Resets, Raster input and the fire
outcomes) gave rows H1 to H3 below, and a later case of a tile write held
through a core reset gave H4. H1 and H4 changed the RTL, and a functional ECO
carries both into the two released layouts. H2 and H3 changed the
specification only.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A core reset that falls within the setup or hold window of a unit
       clock edge during a tile write cleared ``u_mask.enable[t]``,
       ``write_flag[t]`` and ``unit_enable`` at once through the reset
       synchronizer, and asynchronously cleared registers such as
       ``tile_write_req`` moved their data inputs in the same window. The
       tile memory's controls could then move inside its window, or the unit
       clock gate cut a short pulse, and leave the row part old and part new.
       Zero-delay simulation cannot show it.
     - serious
     - Those registers have no asynchronous clear, and the fix covers the
       data inputs of the pin registers and of the gate's enable register
       too. Every register that feeds them through logic takes the core
       reset at a clock edge, by ``core_edge_clear``, which two more
       core_clk registers derive from the synchronized reset, or has no
       reset. The unit clock runs while the clear is high. The specification
       states how a tile write in progress ends.
     - check-memory-resets, which follows both the clear pins and those data
       inputs (fails on release 1.2's netlists, passes on the synthesis and
       both patched netlists), reset_tiles, sign-off timing of the patched
       layouts
   * - H2
     - With both halves full and hd_ready high, the last head port accepts
       its 256th beat at edge Y and a raster beat offered from Y+1 is first
       accepted at Y+4. The specification said ras_tready is high whenever a
       half is free, and the scoreboard allowed 4 cycles that no document
       stated.
     - minor
     - The specification states the lag: ras_tready is low at the three
       rising edges after that beat and high at the fourth.
     - the scoreboard's ras_tready check in every run, with an allowance of
       exactly that lag, and a mutant that adds a cycle
   * - H3
     - With hd_fire held high across four or more cancellations, each a
       cycle with two drops of one bar, the backlog of 3 was taken to
       saturate so that ``FIRE_DROP_COUNT`` counts low. A clear-on-write
       with a drop waiting counts it after the clear. Working the case
       through the fire rules shows that a bar's next cancellation needs a
       held fire, and the cycle that holds it has no drop of that bar, so at
       most one drop waits and none is lost.
     - minor
     - The specification states that at most one drop of each bar waits,
       when it is counted, and the clear-on-write outcome. The count is
       unchanged.
     - fires (hd_fire held high across six cancellations, and a clear with
       a drop waiting, both against the model)
   * - H4
     - A TILE_WRITE held through a core reset (before or after its reg_ack)
       is performed again after the reset with TILE_DATA cleared, and zeroes
       the row.
     - serious
     - TILE_DATA_LO and TILE_DATA_HI have no reset and are kept through
       every reset.
     - testbench run tile_write_reset
