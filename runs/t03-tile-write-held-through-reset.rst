T03 A tile write held through a core reset (H4)
===============================================

The testbench gained the run ``tile_write_reset`` (``+test=tile_write_reset +seed=12``) at commit
b4cc0f2, written from the interface specification (Register port, Register map, Resets). The
register port's master holds reg_req, reg_we, reg_addr and reg_wdata until reg_ack, and after
either reset a reg_req still high is taken as a new request. A TILE_WRITE that a core reset meets
is therefore performed again after the reset, and the row must then hold the data that the write
stored.

Test
----

The run has 32 cases, each on a tile, row and data of its own. Each case stores an old row with a
full handshake, writes new TILE_DATA_LO and TILE_DATA_HI, raises reg_req for TILE_WRITE and asserts
a reset while reg_req is held:

* before reg_ack, or after reg_ack with reg_req still held (the master's new ``holds_after_ack``
  setting);
* core_rst_n alone, or both resets;
* at 0 to 4 reg_clk edges after reg_req or reg_ack, and 0.1, 0.45 or 0.8 of a core_clk period after
  a core edge (8 offsets);
* for 80.3 ns (the minimum) or 200.8 ns.

After each group of 16 cases one nonzero line of bar 0 is printed with seams 1 to 16 reading the
rows, and the scoreboard checks every head port against the model. A second check rebuilds each row
from which head printed each nozzle and names it: the new data, the row as it was, zeros, or
something else. The first case is the reported one: tile 3, row 0xC9, data 0x46C41CED4542B671,
core reset alone 1.84 reg_clk cycles after reg_req, read on seam 1. The model keeps TILE_DATA
through resets, and a row stored before both TILE_DATA registers were first written counts as
unknown.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - ``tile_write_reset``
   * - Commit ee77493 (before the fix)
     - FAIL: 0 of 16 rows hold the written data in both groups, every row reads back as zeros
   * - Commit b4cc0f2
     - PASS: 16 of 16 rows in both groups, with seeds 1 to 8 at 6.6667 and 6.41 ns

On the previous RTL, the simulator:

.. code-block:: text

   ERROR: tb/hsu_scoreboard.sv:76: line 0 (bar 0, web 0 count 0 head0 0 head31 0 tile0 0 phase0 0) differs from the model on the head ports
   ERROR: ... seam 1 (tile 3 row 0xc9, core reset 80.3 ns, 1.84 reg_clk cycles after reg_req, before reg_ack) prints row 0x0000000000000000, a row of zeros, expected the written 0x46c41ced4542b671
   tile_write_reset: 0 of 16 rows hold the data written through the reset

The replayed write's reg_ack comes 9 reg_clk edges after the reset ends in all 32 cases; the
specification gives no figure for it, so the run reports it and does not check it. A plain tile
write takes 7 reg_clk cycles, other accesses 5 to 6. Resets up to 0.9 reg_clk cycles after reg_req
found the old row still in place, and from 1.75 cycles on the new row already written, so the
cases before reg_ack cover a write that was dropped and one that was already done. Each new check
was seen to fail: a master that drops reg_req at the reset ("was not taken again"), the previous
model on the new RTL (it expects zeros), and a tile write before TILE_DATA was first written
("never written from known data").

Sign-off's function group on commit b4cc0f2 (``make bench``, ``signoff run signoff/hsu.toml
--only lock,design,bench,coverage,mutants``): bench 16 of 16 items (12 runs), lines 99.77% (881 of
883), branches 99.07% (319 of 322), mutants 29 of 30 and 19 of 20. The survivors are 31 (a
constant bit in the seam row's offset sum) and 108 (the read control's ``line_ready`` never
reset), the two of run T01, where 108 was numbered 107. The bench figures equal the recorded ones
(workload 34,524 to 76,702 ns, idle from 178 to 26,984 ns, 526 cycles a line, fire latency 6,
readout 264).

Left out
--------

A port reset alone with reg_req held after reg_ack, bar 1 and nonzero web or head offsets are not
covered. The simulator reads an unknown value as 0, so no run reads TILE_DATA before it is
written.
