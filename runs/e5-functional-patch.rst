E5 Functional patch of both released layouts (review finding H1)
================================================================

Review finding H1 changed the RTL: ``u_mask.enable[t]``, ``u_mask.write_flag[t]`` and
``u_mask.unit_enable`` lost their asynchronous clear and take ``core_edge_clear`` synchronously, which
two new registers in ``hsu_reset`` (``u_reset.core_seen_n[0]`` and ``[1]``) derive from the
synchronized core reset. ``make eco`` carries the change into both released layouts without laying
them out again. It is not a timing round of the raised revision.

Start
-----

``make frozen`` extracts release 1.2's commit (b3de620) from the repository's history into
``build/release-1.2/source`` and runs that commit's own Makefile there (``make eco fill``). Every DEF
equals release 1.2's hashes, as ``make release-check`` confirms: the release 1.0 base
(9ac7cf1bd324), base round 1 (66967e608ef6) and raised round 3 (e02f596e2796). A checkout without
that commit stops with a message that asks for the history.

Method
------

The stage works on a copy of each revision's released database (base round 1, raised round 3).

1. ``eco/patch_netlist.py`` reads the released routed netlist and the synthesis of the current RTL
   (``make synth``, the release settings) and simulates both from their registers and ports, 4,096
   patterns with every input leaning to 0 or 1 in turns of 256. Registers whose inputs differ are
   the changed ones: the nine of H1 and the two new ones. Each changed register's input cone is
   copied from the synthesis back to nets that the routed netlist already has. A pair of equal nets
   that the simulation proposes is used only after z3 shows the two cones equal from the registers
   and ports; otherwise the gate is copied. Among equal nets the one nearest the register, with
   room under the fanout limit of 8, is taken.
2. ``eco/patch.tcl`` (in the router, after ``eco/round.tcl``'s start) reads both corners on both
   cell libraries, times the start with and without release 1.2's fill, adds the cells, reconnects
   the pins and sweeps gates that drive nothing. New gates stand beside the drivers of their
   inputs, so that a net on the unit's worst paths (``u_mask.fetching`` to ``u_mask.address``) gains
   only a short stub, and a new gate's net over 150 um gets an ``sg13g2_buf_4``. The new registers
   join a scan chain of the ungated core clock (after ``u_readout.u_fire.fire_in[0]``), on a leaf
   clock net and a scan enable net with room for two more loads. ``repair_design`` runs with every
   other cell and net marked do-not-touch. Every start cell is locked in legalization, the changed
   nets are routed incrementally, and antennas are checked.
3. The flow's report and GDS merge follow, then ``make fill`` draws the fill again from the new
   routing and writes ``hsu.fillnet.def``.

Result
------

The figures are from commit 87f5cdf (``summary.txt``, ``units.tsv`` and ``patch.log`` in
``build/hsu_150/patch`` and ``build/hsu_156/patch``). Both revisions got the same patch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 150 MHz
     - Raised, 156 MHz
   * - Cells added: ``u_mask`` (input cones, tie cells), ``u_reset`` (2 registers, 2 tie cells),
       buffers on new nets
     - 27, 4, 9
     - 27, 4, 9
   * - Cells removed (``u_mask``'s old cones of ``unit_enable``, ``write_flag[1]`` and ``[3]``)
     - 3
     - 3
   * - Cells resized or moved
     - 0
     - 0
   * - Cells touched by the patch
     - 44 (0.040%)
     - 44 (0.040%)
   * - With release 1.2's rounds, against the release 1.0 base (limit 4,359)
     - 70
     - 476 (432 + 44)
   * - Reused nets proved by the solver, pairs refused
     - 19, 1
     - 19, 1
   * - Routing violations, antenna violations after routing
     - 0, 0
     - 0, 0
   * - Stage run time (netlist patch, edits and routing, report and GDS)
     - about 2 min (48 s of edits and routing)
     - about 2 min (49 s)

Flow timing at the slow corner, worst setup and fast-corner worst hold, before and after the patch,
without the fill (``summary.txt``):

.. list-table::
   :header-rows: 1

   * - Revision, cell library
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - Base, 0.1.3
     - +0.2723
     - +0.2722
     - +0.0965
     - +0.0965
   * - Base, 0.1.4
     - +0.0862
     - +0.0860
     - +0.0102
     - +0.0102
   * - Raised, 0.1.3
     - +0.3669
     - +0.3497
     - +0.0965
     - +0.0965
   * - Raised, 0.1.4
     - +0.0951
     - +0.0951
     - +0.0108
     - +0.0109

What failed on the way
----------------------

Eleven earlier versions of the stage ran on the raised revision, two of them with sign-off's
judgement (commits 36e4f25 and 87f5cdf hold the stage at those points).

* Two stopped in the edits: a new register's clock pin sat on a do-not-touch clock net, and no
  chain of the core clock had a leaf with room, until the leaf and the scan enable net were chosen
  apart from the chain.
* New gates placed at the middle of everything they connect to took the long wire on the existing
  nets they read: the slow corner fell to -1.33 ns at ``u_mask.write_flag[2]``, and to -2.64 ns on
  ``u_mask.address``, the unit's worst paths, when they were placed at their loads. Placing them
  beside their inputs' drivers kept those paths as they were.
* Timing the patched layout with release 1.2's fill failed in the extraction, since that fill
  overlaps the new wires; the patch's own fill-aware figure is therefore the start's, before the
  edits.
* Reusing the first equal net by name added two loads to nets that already had eight (three fanout
  misses); the choice now counts loads, and copies the gate where every equal net is full.
* Sign-off's extraction found 16 nets without parasitics: new instances had unescaped brackets in
  their names, and each tie cell's net had its cell's name. Sign-off's fill-aware timing then failed
  setup by 0.037 ns at ``u_mask.write_flag[1]`` on 0.1.4, through a new ``nand3_1`` driving 113 fF
  over 600 um; the long-net buffers mend it.
* Sign-off's equivalence check found ``u_mask.write_flag[0]`` and ``[1]`` differing from the
  synthesis. The simulation had paired a routed net with ``~tile_write_tile[1]`` that is not equal
  to it; the solver now refuses that pair (the one refusal above) and the proof passes.
