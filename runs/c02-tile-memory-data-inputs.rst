C02 Tile memory reset check on the data inputs
==============================================

Run C01's check followed the clear pins of the registers at the tile memories' pins. Those
registers had no asynchronous clear after H1's first fix, so the check passed, yet their data
inputs still came through logic from registers that the synchronized core reset clears at once.
A reset inside such a register's setup window moves the D input of ``enable``, ``write_flag``,
``address`` or ``din`` between edges, and a tile write can then be taken in part.

``scripts/check_memory_resets.py`` now also collects the registers at the pins (a register that
reaches a memory pin, or the enable of a clock gate that clocks a memory, through logic) and
follows every input that can still change their next state under the held constants back through
logic to the first register, port or memory. With ``scan_en`` at 0 the scan input of a scan
register is not followed. A register reached there whose clear or set can assert between edges
fails the check. It goes one register back and no further.

Runs
----

The script was run with ``make check-memory-resets-cases``, ``make check-memory-resets-patch`` and
directly on the other netlists with the arguments of ``MEMORY_RESET_ARGS``, at the working tree
of commit b4cc0f2 (the patched netlists after commit a8be380). The previous RTL is that of commit
ee77493, synthesized with the same settings.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Verdict
     - Data side: cleared flops, pin registers, paths
   * - ``tests/cases/memory_reset_hazard.v``
     - FAIL (as it must)
     - clear-pin case of C01
   * - ``tests/cases/memory_reset_data_hazard.v``
     - FAIL (as it must)
     - ``tile_write_req``, ``rows_fetch_start``, ``tile_data_low[0]`` and the synchronizer's
       ``stage2`` behind the pin registers' D inputs; a scan register's cleared scan input is
       not reported
   * - ``tests/cases/memory_reset_safe.v``
     - PASS
     - none
   * - Synthesis of the previous RTL (ee77493)
     - FAIL; the clear-pin part passes
     - 401, 105, 8,803
   * - Release 1.2 synthesis, base round 1, raised round 3
     - FAIL in each; 9 clear-pin sources as in C01
     - 400, 105, 8,794 in each
   * - Synthesis of the new RTL (``build/hsu/synth``)
     - PASS
     - none; 21 register groups behind the data inputs, each with its clear held inactive
   * - Base revision, patched
     - PASS
     - none
   * - Raised revision, patched
     - PASS
     - none

Each run takes 3 to 5 s. On the previous RTL the failing groups were the register file's
``tile_write_req``, ``snap_valid``, ``snap_tile`` (62), ``snap_row`` (248), ``tile_write_tile``
(2), ``tile_write_row`` (8), ``tile_data_low`` and ``tile_data_high`` (32 each), the mask unit's
``fetching``, ``seam`` (5), ``write_issued``, ``tile_write_done`` and valid flags, the read
control's ``rows_fetch_start``, and the reset synchronizer's ``stage2`` through the old form of
``core_edge_clear``. By pin register group:

.. code-block:: text

   check-memory-resets:   u_mask.address[*][*].D: 32 registers, 3392 paths from 10 cleared groups
   check-memory-resets:   u_mask.din[*].D: 64 registers, 4800 paths from 10 cleared groups
   check-memory-resets:   u_mask.enable[*].D: 4 registers, 300 paths from 9 cleared groups
   check-memory-resets:   u_mask.unit_enable.D: 1 register, 11 paths from 11 cleared groups
   check-memory-resets:   u_mask.write_flag[*].D: 4 registers, 300 paths from 9 cleared groups
   check-memory-resets:   example: u_mask.enable[0].D from u_mask.fetching (sg13g2_dfrbpq_2, RESET_B on _010051_), through sg13g2_or2_1 _090154_, sg13g2_nor2_1 _127265_, sg13g2_nand2_1 _131098_, sg13g2_nand2_1 _133256_, 1 more, 2 buffers or inverters
   check-memory-resets: FAIL (401 flops cleared between edges reach the data inputs of 105 registers at the pins in 8803 paths; 1120 pins of 4 memories, 1 clock gate, 105 flops reached, 105 registers at the pins traced back one register; 4.0 s)

The fix (commit b4cc0f2) gives every one of those registers a synchronous clear from
``core_edge_clear`` or no reset, and builds ``core_edge_clear`` from registers without reset.

Seen to fail
------------

Besides the two hazard cases, the script exits 2 on an unknown cell, an unparsed line, a pin
register with an unconnected D input and a Liberty file whose flop lacks ``next_state``. The safe
case fails with ``scan_en=0`` removed, through the scan input of its scan register.

Left out
--------

The check goes one register back, as its rule states. A register that it passes can still have
inputs from asynchronously cleared registers: the handshake state from the synchronized request and
the register port's clear, ``rows_fetch_start`` from the read control's state, the snapshot rows
from the configuration registers. Such an input can only make that register take its old or its
new value at the first edge after the reset falls, and the pin registers see a settled value one
edge later. A tile write is then taken, or not, with the row, tile and data that its access
loaded, which have no reset and change only on a register write. This argument is reasoning, not
a check. Latches at the
pins are failed by the clear-pin part but their data inputs are not traced; only functional mode
is checked.
