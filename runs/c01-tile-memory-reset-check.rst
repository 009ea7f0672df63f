C01 Tile memory reset check
===========================

``make check-memory-resets`` (``scripts/check_memory_resets.py``) reads a gate-level netlist with the
cells' Liberty and walks every pin of the four tile memories (``u_mask.g_tile[*].u_memory*``) and
the enable of the clock gate that clocks them back to registers and ports, with ``test_mode`` and
``scan_en`` held at 0. It fails where a register that drives such a pin through logic alone has a
clear or set that can assert between clock edges, which is the case for a clear that comes from a
port or from a register whose own clear can. It is the structural check of review finding H1.

Runs
----

The reports are in ``build/hsu/checks/memory_resets`` after ``make check-memory-resets-cases``,
``make check-memory-resets``, ``make check-memory-resets-release-1.2`` and
``make check-memory-resets-patch``, at commit 36e4f25 with the patch stage of the working tree that
the run E5 record names.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Verdict
     - Registers found moving a pin between edges
   * - ``tests/cases/memory_reset_hazard.v``
     - FAIL (as it must)
     - ``enable[0]``, ``write_flag[0]``, ``unit_enable`` of the case, one through a test mux held by
       ``test_mode``
   * - ``tests/cases/memory_reset_safe.v``
     - PASS
     - none (clears tied off, a synchronous clear, a clear from a register that changes at edges)
   * - Release 1.2 synthesis (``build/release-1.2/build/hsu/synth``)
     - FAIL (as it must)
     - 9
   * - Release 1.2 base round 1
     - FAIL (as it must)
     - 9
   * - Release 1.2 raised round 3
     - FAIL (as it must)
     - 9
   * - Release 1.3 synthesis (``build/hsu/synth``)
     - PASS
     - none
   * - Release 1.3 base, patched
     - PASS
     - none
   * - Release 1.3 raised, patched
     - PASS
     - none

On release 1.2's raised round 3 the nine registers are ``u_mask.enable[0..3]`` (on ``A_MEN`` and
``A_REN``), ``u_mask.write_flag[0..3]`` (``A_WEN`` and ``A_REN``) and ``u_mask.unit_enable`` (the
gate's ``GATE``):

.. code-block:: text

   check-memory-resets: u_mask.enable[0] reaches 2 pins: u_mask.g_tile[0].u_memory.u_memory.A_MEN, u_mask.g_tile[0].u_memory.u_memory.A_REN
   check-memory-resets:   chain: core_rst_n -> u_reset.u_core_sync.stage2 (RESET_B, through 5 buffers or inverters) -> u_mask.enable[0] (RESET_B, through sg13g2_mux2_2 _075801_, 6 buffers or inverters)
   check-memory-resets: FAIL (9 sources can move memory pins between clock edges; 1120 pins of 4 memories, 1 clock gate, 105 flops reached; 3.1 s)

On both patched netlists the same registers have their clear held inactive by a tie cell:

.. code-block:: text

   u_mask.enable[0] (sg13g2_sdfrbpq_1): changes at clock edges only; clear pin RESET_B held inactive; clocked from core_clk
   check-memory-resets: PASS (1120 pins of 4 memories, 1 clock gate, 105 flops reached; 6.3 s)

The check also stopped with exit status 2, never a pass, on a netlist with an unknown cell, an
unconnected or undriven pin, an ``x`` constant, a cut-off file, a memory pattern that matches
nothing, a misspelt constant and a missing memory Liberty, and failed on a latch in the data cone,
a register that clears itself and a clear from another clock's register. Without the case analysis
the safe case fails on ``core_rst_n``, ``test_mode`` and ``scan_en``.

Limits of the check
-------------------

* It traces clear and set pins only. A register without a clear can still sample a data input that
  an asynchronously cleared register changes between edges. This reset-domain crossing into the
  ``D`` side of the registers at the tile memory pins stays after H1's fix: at a core reset the
  mask unit's own control registers, the register file's ``tile_write_req`` and the tile data
  registers clear at once, so a tile write that is being issued in the same window as the reset can
  load ``enable[t]``, ``write_flag[t]``, ``address[t]`` and ``din`` inconsistently. Zero-delay
  simulation does not show it either, and sign-off times no reset assertion. It is listed as open.
* In test mode the reset pin reaches those registers' data inputs directly through
  ``core_edge_clear``. Test mode is out of the check's case analysis.
* Logic between a register and a pin (for example ``A_REN`` from ``enable`` and ``write_flag``) is
  left to timing analysis. Memory outputs are taken to change at clock edges only.
