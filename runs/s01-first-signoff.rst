S01 First whole sign-off run
============================

The first whole run of ``signoff run signoff/hsu.toml`` read the routed layout
of commit fa8f82c (run R07: setup +0.111 ns and hold +0.146/+0.057 ns by the
flow's own extraction, no router violation), with the testbench as of
f8e64f0. It took 55 minutes, most of it in the kit's DRC deck, and ended in
SIGNOFF FAIL with 17 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, design, size, bench, coverage, placement, antenna, grid, macros,
       corners, routing, exceptions, clocks, constrained, sdc, lvs, goals
     - pass
     -
   * - rtl, structure, crossings, equiv, power, ir, gatesim
     - could not run
     - The written netlist declared 3,512 names twice (below)
   * - parasitics
     - fail
     - The same 3,512 nets had no parasitics
   * - slack
     - fail
     - Setup -0.232 ns at func, slow corner, 15 endpoints
   * - electrical
     - fail
     - Three raster inputs drive a flop with no port buffer
   * - mutants
     - fail
     - 23 of 30 caught, 26 needed
   * - drc
     - fail
     - One NW.b1 marker at (397.49, 1711.26) um
   * - record
     - could not run
     - ``runs/signoff.csv`` had no row yet

Excerpts of the report::

    ERROR rtl          0 of 1 items passed, 37 s
            error run: yosys exited with 1: .../layout/final.v:381790: ERROR: Cannot add cell
            `\reset_tree_0_0_0' because a signal with the same name was already created
    FAIL  slack        38 of 39 items passed, 374 s
            fail setup/func/slow_1p08V_125C: -0.23174 ns (at least 0),
            u_readout.lanes[10].u_lane.tail$_DFFE_PP0P_/Q to u_readout.lanes[10].u_lane.hd_data[15]$_DFF_PP0_/D;
            15 of 40103 endpoints miss, by 0.948 ns in all
    FAIL  electrical   18 of 19 items passed, 369 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between:
            ras_tdata[138], ras_tdata[200], ras_tdata[213]
    FAIL  drc          3 of 4 items passed, 3273 s
            fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions
            (different net) is 1.8 um' at (397.49, 1711.26) in hsu
    PASS  lvs          10 of 10 items passed, 1067 s

Diagnosis and fixes:

* The scan-enable and reset buffer trees named each buffer after the net it
  drives. The fix gives the nets a suffix of their own (d861934).
* The late setup path runs from a lane's ``tail`` flag through the read
  address of the word buffer in the crossbar strip and back to the head-port
  register. Its largest step is a minimum-size NAND4 driving the long return
  wire (1.63 ns). The flow's repair had timed it with estimated wires and
  without the kit's extraction rules. The repair now reads the rules, and a
  further repair after detailed routing works on extracted wires (c2095cb).
* The port buffers of three raster inputs were removed by a later repair
  step. The flow now has to keep them, and the flow check has to fail when a
  port meets logic without a buffer.
* The NW.b1 marker lies between the top edge of memory
  ``u_lbuf.g_pair[3].u_pair.g_half[0]`` (y = 1710.34 um) and the first row of
  the channel above it (y = 1712.34 um, orientation FS, n-well at its lower
  edge). The 2 um halo leaves less than 1.8 um of p-well between the two
  n-wells there.
* The testbench clock generator stopped the simulator's build when it records
  activity, which the power checks need, so the clocks now toggle in always
  blocks (212f6c3). The mutant prover could not model the word buffers, an
  array with four write clocks; they are now a packed vector (4957dd7). With
  better tests the mutants reach 27 of 30 (e3319fa).

IR drop, power and gate-level simulation have not been judged by sign-off yet
on this design.
