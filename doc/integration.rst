Lourmarin-HSU integration notes
===============================

Lourmarin-HSU (``hsu``) is delivered as a hard block in IHP SG13G2, in two
revisions with the same pins, outline and power grid. The base revision runs
at 150 MHz and the raised-clock revision at 156 MHz. The ports and registers
themselves are specified in the Lourmarin-HSU interface specification. This
page tells you what the block expects at its boundary and what it hands you.

Every figure below was read from these layouts of release 1.3:

* Base: the functional patch (run E6) of release 1.2's base layout, which is
  timing-ECO round 1 (run E3) on the routed layout of release 1.0 (run R17).
* Raised: the functional patch (run E6) of release 1.2's raised layout,
  timing-ECO round 3 (run E4) on rounds 1 and 2 (runs E1 and E2).

The patch adds 537 cells and removes 52 in each revision, so that nothing
at the tile memories' pins moves between clock edges at a core reset and
the tile data registers keep their value through every reset (review
findings H1 and H4). Most of the added cells are tie cells on the clear
pins of registers that lost their reset. The rounds and the patch kept the
pins, outline and clock tree of the release 1.0 base, and the clock tree
gained only the patch's two registers on a leaf. Both revisions
are timed with revision 0.1.4 of the kit's standard-cell Liberty, and both
also pass on revision 0.1.3, the copy of the layout flow's platform. Where
one figure is given, it holds for both revisions.

Outline and core
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 2116.32 um wide and 3175.2 um tall (6.720 mm2), origin at the lower
       left corner
   * - Core (standard-cell rows)
     - (4.8, 7.56) to (2111.52, 3167.64) um, 2106.72 um by 3160.08 um
       (6.657 mm2)
   * - Margin from outline to core
     - 4.8 um on the west and east, 7.56 um on the south and north
   * - Row height
     - 3.78 um
   * - Layers used
     - Metal1 to TopMetal2, all blocked over the whole outline in the LEF

Clocks and resets
-----------------

=========  ======================================  ===========  ==========================
Clock      func                                    scan_shift   Uncertainty
=========  ======================================  ===========  ==========================
core_clk   6.6667 ns, 6.4103 ns in the raised one  40 ns        setup 3% of the period,
                                                                hold 50 ps
reg_clk    20 ns                                   40 ns        as core_clk
=========  ======================================  ===========  ==========================

The two clocks are asynchronous to each other in both modes, and the block
synchronizes everything that crosses between them. Each clock has its own
tree inside the block. Your tree has to balance the insertion delay below
against the registers that talk to the block.

Each time, in ns, runs from the clock edge at the clock pin to the clock pins
of the rising-edge registers, with the 5% derates of the constraints and the
sg13g2_buf_4 that they put on the clock pin. Memories and clock gates are
left out. Min is the earliest early arrival and max the latest late arrival.
Mean is the mean over the registers of the midpoint between early and late
arrival, which is the arrival that the port budgets count from. Skew is max
minus min, so it includes the derates. The figures were read from
``clock_insertion.txt`` in the views of each revision (commit a8be380), on
revision 0.1.4 of the cells' Liberty, with the metal fill in the
parasitics. The patch added two registers on a core_clk leaf and changed no
clock cell, but the fill beside the two revisions' wires differs, and the
raised revision's core_clk arrives up to 20 ps later.

======  ===================  =========  ======  ======  ======  ======
Corner  Clock                Registers  Min     Mean    Max     Skew
======  ===================  =========  ======  ======  ======  ======
slow    core_clk, base       19,086     1.930   2.303   2.651   0.721
slow    core_clk, raised     19,086     1.950   2.320   2.670   0.720
slow    reg_clk              83         0.396   0.441   0.487   0.091
typ     core_clk, base       19,086     1.266   1.503   1.744   0.478
typ     core_clk, raised     19,086     1.279   1.514   1.753   0.474
typ     reg_clk              83         0.257   0.289   0.322   0.065
fast    core_clk, base       19,086     0.867   1.044   1.223   0.356
fast    core_clk, raised     19,086     0.874   1.051   1.230   0.356
fast    reg_clk              83         0.179   0.204   0.230   0.051
======  ===================  =========  ======  ======  ======  ======

Without the fill (``make views VIEW_FILL=0``) release 1.2's views gave a mean
core_clk arrival of 2.256 ns (slow), 1.472 ns (typical) and 1.024 ns (fast)
in both revisions; they were not written again for release 1.3.

The views of release 1.0, on revision 0.1.3, gave a skew of 0.497 ns at the
slow corner. Revision 0.1.4 gives each input pin a range of capacitance, and
the late arrival takes the top of it and the early arrival the bottom, which
widens the spread between them.

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted at any
time, alone or together. The block releases them through its own
synchronizers. Hold each one low for at least 4 cycles of core_clk and
4 cycles of reg_clk, which is 80 ns in functional mode. In test_mode the
reset pins drive the registers directly, so keep both high while you shift.
The registers at the tile memories' pins, and those that feed them, take the
core reset at a core_clk edge, so keep core_clk running while core_rst_n is
low: they clear at the third or fourth rising edge after it falls and leave
the clear two core_clk cycles after the rest of the block. The tile
contents and TILE_DATA_LO and TILE_DATA_HI are kept through every reset, so
a TILE_WRITE that you hold through a reset is performed again with the same
data.

``scan_en`` and ``test_mode`` are static and both 0 in functional operation.
Each cycle in which ``hd_fire[B]`` is high counts as one fire, so give one
single-cycle pulse a line.

Port timing budgets
-------------------

Each budget is the part of the period that your side of the path uses
outside the block. It counts from the mean arrival of the block's clock at
its registers, and it is the same fraction of the period in both modes and
both revisions. The block is timed with an sg13g2_buf_4 driving each input
and 10 fF on each output, and every port has a buffer next to its pin.

=======================================  ========  ============  =======  ========  ==========
Ports                                    Clock     Your budget   150 MHz  156 MHz   scan_shift
=======================================  ========  ============  =======  ========  ==========
``ras_tdata``, ``ras_tuser``,            core_clk  40% in        2.67 ns  2.56 ns   16 ns
``ras_tlast``, ``ras_tvalid``
``ras_tready``                           core_clk  40% out       2.67 ns  2.56 ns   16 ns
``hd_ready``, ``hd_fire``                core_clk  50% in        3.33 ns  3.21 ns   20 ns
``hd_valid``, ``hd_data``, ``hd_bar``    core_clk  50% out       3.33 ns  3.21 ns   20 ns
``reg_req``, ``reg_we``, ``reg_addr``,   reg_clk   45% in        9 ns     9 ns      18 ns
``reg_wdata``
``reg_ack``, ``reg_rdata``               reg_clk   45% out       9 ns     9 ns      18 ns
``scan_en``, ``test_mode``,              core_clk  45% in        3.00 ns  2.88 ns   18 ns
``scan_in[14:0]``, ``scan_out[14:0]``    and out
``scan_in[15]``, ``scan_out[15]``        reg_clk   45% in        9 ns     9 ns      18 ns
                                                   and out
=======================================  ========  ============  =======  ========  ==========

The raster budget assumes the line-store DMA sits next to the west edge, and
the head budget the head interface across the die on the east.

The hand-off constraints state each budget against the clock edge at the
block's clock pin, one file for each mode and corner. The block's own
constraints count from the register whose clock arrival is nearest the mean,
and the hand-off constraints add that register's arrival at the corner in. A
``-max`` delay takes the register's late arrival and a ``-min`` delay its
early one, as OpenSTA does for a reference pin. An input delay adds the
arrival and an output delay subtracts it.

At the slow corner of the base revision, with the fill in the parasitics,
that register on core_clk
(``u_readout.u_xbar.select[20].u_select.buffer[95]$_DFF_P_``) is reached at
2.098539 ns early and 2.508802 ns late. The raster inputs then read ``-max
5.1755`` (2.66668 + 2.508802) and ``-min 2.0985``, and ``ras_tready`` reads
``-max 0.1579`` (2.66668 - 2.508802) and ``-min -2.0985``. On reg_clk the
register is reached at 0.397705 and 0.484724 ns, so ``reg_req`` reads ``-max
9.4847`` (9.0 + 0.484724) and ``-min 0.3977``. In the raised revision the register nearest the mean on core_clk is
``u_lbuf.g_pair[7].u_pair.capture[56]$_DFF_P_``, reached at 2.096987 and
2.544813 ns. Each file lists its
own arrivals and these sums in its first lines.

Pins
----

Every signal pin is a rectangle of 0.2 um along the edge and 0.72 um into the
block, on the outline. The table counts the pins of the LEF by edge and
layer. The north edge has no signal pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - West
     - Metal3
     - 130
     - ``ras_tdata`` (128), ``ras_tlast``, ``ras_tready``
   * - West
     - Metal5
     - 130
     - ``ras_tdata`` (128), ``ras_tuser``, ``ras_tvalid``
   * - East
     - Metal3
     - 609
     - ``hd_valid`` (32), ``hd_ready`` (32), ``hd_bar`` (32), ``hd_data``
       (512), ``hd_fire[0]``
   * - East
     - Metal5
     - 1
     - ``hd_fire[1]``
   * - South
     - Metal2
     - 81
     - ``core_clk``, ``core_rst_n``, ``reg_rst_n``, ``scan_en``, ``reg_req``,
       ``reg_we``, ``reg_ack``, ``reg_addr`` (5), ``reg_wdata`` (20),
       ``reg_rdata`` (25), ``scan_in`` (9), ``scan_out`` (15)
   * - South
     - Metal4
     - 34
     - ``reg_clk``, ``test_mode``, ``reg_addr`` (5), ``reg_wdata`` (12),
       ``reg_rdata`` (7), ``scan_in`` (7), ``scan_out`` (1)

The raster pins stand between y = 811.86 and 3006.78 um, only at the heights
of the 8 bank channels. The head pins run from y = 513.24 to 3160.50 um, one
group a lane in lane order with lane 0 to the south, and the two ``hd_fire``
pins stand at y = 1826.16 um. On the south edge the clocks, resets,
``scan_en`` and ``test_mode`` stand between x = 1070.40 and 1097.76 um, the
register port between x = 919.20 and 1308.00 um at the south end of the
crossbar strip, and the scan pins are spread from x = 9.12 to 2058.24 um. The
LEF gives each pin's exact place.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. The memories'
array supply is joined to ``VDD`` inside. The grid is made of Metal1 rails,
vertical TopMetal1 straps and horizontal TopMetal2 straps. The TopMetal2
straps are the block's supply pins in the LEF, and VDD and VSS alternate
every 30 um. Join your grid to them along their length.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of one net (um)
     - VDD centers (um)
     - VSS centers (um)
   * - Metal1 rails
     - horizontal, on the rows
     - 0.44
     - 7.56
     - row edges
     - row edges
   * - TopMetal1 straps
     - vertical, y = 10.71 to 3164.49
     - 3.0
     - 60
     - x = 19.8 to 2059.8 (35)
     - x = 49.8 to 2089.8 (35)
   * - TopMetal2 straps and LEF pins
     - horizontal, x = 4.8 to 2111.52
     - 4.0
     - 60
     - y = 22.56 to 3142.56 (53)
     - y = 52.56 to 3112.56 (52)

Every strap on TopMetal2 is kept at 4 um, under the 5 um above which the
kit's wide-line spacing rule TM2.bR applies. Each rail is joined to the
TopMetal1 straps by a stack of one via across, which leaves the Metal2 and
Metal4 tracks under the straps to the signals. Over each memory six Metal5
bars of 1.6 um cross its Metal4 supply pins and are joined to TopMetal1.

The block is held to a static IR drop of 3% on each rail with its own
straps taken as the sources. Drops of the levels add, so your grid's drop
down to these straps comes on top, and the chip's budget has to be divided
between the levels. The block's figure rests on the memories' abstract
view and typical power data and is an estimate.

Keep 5 um between your TopMetal2 lines and the block's wherever one of them
is wider than 5 um and they run side by side for more than 50 um, as the
kit's rule TM2.bR asks. The block uses every layer up to TopMetal2, so route
nothing across it and place nothing inside its outline.

Antennas
--------

The LEF gives each signal pin its antenna figures: the gate area behind every
input (0.18 to 3.87 um2), the diffusion area of every output (0.71 um2), and
the area of the block's own wire and cuts on each layer behind the pin. A
router that reads them can count the block's side of every net that crosses
the edge.

Inside the block the router checked antennas after each detailed routing pass
of the base layout and repaired them. It found 795 nets over the limit after
the first pass, 57 after the second and 31 after the third, and none after
the fourth. Most were mended with a short jump to the layer above or by
routing the net again on other layers, and 3 antenna diodes
(sg13g2_antennanp) were placed. Its last check, after the repair that
follows routing, found no net and no pin over the limit. Every ECO round
routed its changes with no antenna repair and no net over the limit. Sign-off checks the antennas of the routed layout again with
the kit's rules.

Fill
----

The GDS of each revision holds metal fill on Metal1 to TopMetal2 and active
fill, drawn by ``make fill`` into the block's top cell with the sizes and
spacings of the kit's fill rules. Metal5 is filled over the memories too,
which draw nothing above Metal4. The rows themselves are full of filler
cells (sg13g2_fill_1 to sg13g2_fill_8). Sign-off checks the kit's density
rules on the filled GDS, and its DRC and LVS read the same file.

The fill keeps away from the wires whose timing it would cost most (run
F03). It stays 1 to 3 um from every clock wire on the wire's own layer and
0.3 to 2 um on the layers below and above, 1.0 um and 0.5 um from the nets
of the paths that kept under 0.1 ns of setup slack with a fill at the
rule's spacing, and 1.0 um from all drawn Metal1, 0.6 um from Metal5 and
6 um from TopMetal2, so that no layer carries more fill than its density
needs with a margin of one point. The global densities of the base revision
with its fill are 36.8% (Metal1), 36.6% (Metal2), 36.5% (Metal3), 37.4%
(Metal4), 43.8% (Metal5), 29.6% (TopMetal1) and 31.5% (TopMetal2), and the
least 800 um window holds 26.2% or more on every metal.

The timing is closed with the fill in the extraction as well as without
it. Each round's DEF with its metal fill added as a grounded net
(``hsu.fillnet.def``, made by ``make fill``) is timed by sign-off's own
extraction and timing, and both revisions pass every timing item on both
cell libraries (run S10). Grounded fill adds the most capacitance that
floating fill can add, and no fill the least. With the fill the wires of
the base revision gain 8.5% of capacitance and its clock nets 3.8%, and the
mean clock insertion delay at the registers rises by 43 ps at the slow
corner and 24 ps at the fast one. Use an extraction with the fill if your
flow has one. The gate-poly fill holds almost nothing, since the rows leave
no free area of its size and the cells already give 23%.

Hand-off views
--------------

``make views`` writes the base revision's views into ``build/hsu_150/views/``
and ``make views-156`` those of the raised revision into
``build/hsu_156/views/``, each from the routed database, the DEF with the
fill as a grounded net and the filled GDS of the revision's last ECO round
(``VIEW_FILL=0`` takes the DEF without the fill). Neither runs the layout again, and each stops
with a message when its layout is missing. Each takes about ten minutes with
``THREADS=3``. Each exits with 0 only when every file of the table below
exists and is not empty and every constraint file has been read back, and it
then lists the files with their sizes.

======================================  ============================================================  ==========
File                                    Contents                                                      Size
======================================  ============================================================  ==========
``hsu.gds``                             Layout with the cells and memories merged in, and the         235 MB
                                        density fill in the top cell
``hsu.lef``                             Outline, pins and their antenna figures, with every layer     0.56 MB
                                        that the block uses blocked over the whole outline
``hsu.v``                               Netlist of the routed design, scan chains and antenna         17.2 MB
                                        diodes included, without the fill cells
``hsu_slow.lib``, ``hsu_typ.lib``,      Timing view of the functional mode at each corner             3.0 MB
``hsu_fast.lib``                                                                                      each
``hsu_slow.spef``, ``hsu_typ.spef``,    Parasitics of the routed wires at each corner                 138 MB
``hsu_fast.spef``                                                                                     each
``hsu_func_slow.sdc`` and the like,     Constraints of each mode (func, scan_shift) at each corner    13 kB
one for each mode and corner            (slow, typ, fast), self-contained                             each
``clock_insertion.txt``                 Clock insertion delay at each corner                          1 kB
======================================  ============================================================  ==========

======  ===========================  ======================  ==================
Corner  Cells                        Memories                Parasitics
======  ===========================  ======================  ==================
slow    slow_1p08V_125C, rev. 0.1.4  slow_1p08V_125C         capacitance x 1.12
typ     typ_1p20V_25C, rev. 0.1.4    typ_1p20V_25C           nominal
fast    fast_1p32V_m40C, rev. 0.1.4  fast_1p32V_m55C         capacitance x 0.88
======  ===========================  ======================  ==================

The kit has no fast memory view at -40 C, so the fast view pairs the cells
at -40 C with the memories at -55 C.

The cells are timed with revision 0.1.4 of the kit's standard-cell Liberty,
the PDK's current copy. Both revisions also pass sign-off on revision 0.1.3,
the copy of the layout flow's platform, and ``make views VIEW_CELLS=0.1.3``
writes the views with it. The two revisions of the Liberty have the same
delay and constraint tables on the block's critical cells, but 0.1.4 gives
every input pin a range of capacitance, which costs setup at the slow
corner and hold at the fast corner (run W02). The memories' Liberty is the
PDK's.

The SPEF is extracted by OpenROAD with the kit's nominal rules and cut
resistances, as sign-off extracts it, from the routed DEF with the metal
fill added as a grounded net, so every coupling to the fill counts as
capacitance to ground. ``make views VIEW_FILL=0`` extracts the DEF without
the fill, which gives sign-off's own SPEF but for its date line (run V01).
The rules are nominal only, so ``hsu_slow.spef`` is that extraction with
every capacitance multiplied by 1.12, for the maximum RC, and
``hsu_fast.spef`` with every capacitance multiplied by 0.88, for the
minimum RC, as sign-off scales its own. The resistances are the nominal
ones at all three corners. The fill net itself is not in the SPEF.

Each timing view is written in a session that has only its corner's
libraries and parasitics loaded, since with several corners loaded the fast
view gets the slow clock-to-output times. In the base views that ``make views``
wrote at commit f201898, the shortest clock-to-output of ``ras_tready`` is
3.626 ns (slow), 2.279 ns (typical) and 1.513 ns (fast). The session reads ``func.sdc``
with a copy of ``hsu.sdc`` that has no ``set_driving_cell``, because the
model would otherwise count the input driver into every arc, and it sets
the clocks' source latency to 0. The views hold the functional
mode. ``scan_en`` and ``test_mode`` are held at 0 there and have no arcs,
while the scan ports keep theirs at the functional clock. The model writer
leaves out path exceptions that name ``-through`` or ``-to``, so the
crossing bounds of ``hsu.sdc`` do not reach the views, which may then be
tighter than the block. The minimum periods that the views give are these.

======  ===============================  ===============================  =============
Corner  core_clk, base (6.6667 ns)       core_clk, raised (6.4103 ns)     reg_clk (20 ns)
======  ===============================  ===============================  =============
slow    6.56 ns                          6.35 ns                          4.00 ns
typ     4.02 ns                          4.01 ns                          2.62 ns
fast    2.75 ns                          2.74 ns                          1.87 ns
======  ===============================  ===============================  =============

The constraint files are written from the block's own constraints and need
nothing else than the block's netlist linked in the session that reads them.
They hold the clocks, uncertainties, derates, input drivers, output loads,
case analysis and crossing exceptions of their mode, with every object by
name and every port budget as a plain number against the clock pin, as
described under Port timing budgets. They end by propagating the clocks. The
clock arrival differs between corners, so each corner must be timed with its
own file. Each file is read back in an OpenROAD session of its own with the
cell and memory LEF and Liberty of its corner, the block's netlist and its
parasitics. The read fails on any message, such as a name that matches
nothing or an unknown command, and on any port, named pin or worst slack
more than 0.5 ps from the slack that the block's own constraints give in the
session that wrote the file. All 12 files of each revision passed.

Release 1.3's views (commit a8be380) passed the same read-back, all six
constraint files of each revision within 0.5 ps. They were not compared with
sign-off as release 1.2's were. The table compares, for release 1.2's layouts, the
worst slack that the hand-off constraints give on the views' netlist and
parasitics, both with the fill, with sign-off's fill-aware timing of the
same layout on revision 0.1.4 (run S10, the views of commit 3cb13ae), in ns.
The patch leaves the fill-aware worst slacks within 0.7 ps of these (run
S13a). They agree within 0.03 ps in every mode and at
every corner but one: at the fast corner the raised revision's functional
setup slack reads 1.8106 ns in the views and 1.8141 ns at sign-off.

======  ==========  =====  ===================  ===================
Corner  Mode        Check  Base, views          Raised, views
                           and sign-off         and sign-off
======  ==========  =====  ===================  ===================
slow    func        setup  0.0461               0.0444
slow    scan_shift  setup  0.3854               0.3839
typ     func        setup  1.2917               1.2302
fast    func        setup  1.9198               1.8106 / 1.8141
slow    func        hold   0.1475               0.1550
typ     func        hold   0.0644               0.0866
fast    func        hold   0.0105               0.0169
fast    scan_shift  hold   0.0105               0.0168
======  ==========  =====  ===================  ===================

Sign-off on both cell libraries
-------------------------------

Both revisions' timing passes on revision 0.1.4 of the cells' Liberty and on
the platform's revision 0.1.3, with the fill in the extraction (run S13a),
and both revisions pass sign-off whole on both (run S13c). The worst slacks
over both modes, in ns, of release 1.3's patched layouts:

========  ========  ===========  ===========  ==========  ==========
Revision  Library   Setup, slow  Setup, slow  Hold, fast  Hold, fast
                    no fill      fill         no fill     fill
========  ========  ===========  ===========  ==========  ==========
Base      0.1.4     +0.112       +0.046       +0.009      +0.010
Base      0.1.3     +0.298       +0.233       +0.095      +0.097
Raised    0.1.4     +0.109       +0.044       +0.013      +0.016
Raised    0.1.3     +0.301       +0.238       +0.095      +0.097
========  ========  ===========  ===========  ==========  ==========

What was not checked
--------------------

* The hand-off constraint files were read only in OpenROAD. No other timer
  has read them.
* The timing views (``hsu_*.lib``) were compared with sign-off only by their
  minimum periods, and they leave out the crossing bounds.
* The fill was timed as grounded metal, the upper bound of floating fill,
  and without it; a floating-fill extraction was not run. Where a capture
  clock gains more than its launch the two ends bound a path only up to
  that gain, which run S10 takes on each class's worst path.
* The release runs (S11c, S13c) leave the kit's extra DRC rules out on a
  design of over 10,000 cells. They ran with no marker on both release 1.2
  layouts on 0.1.4 in the main build (runs S10g and S10h), and were not run
  on the patched layouts.
* The IR drop figure rests on the memories' abstract view and typical power
  data.

What you provide
----------------

* core_clk and reg_clk at the periods above, with the tester driving both
  at 25 MHz in scan shift.
* Both resets, each held for the minimum length.
* The raster stream from the line-store DMA, in lines of exactly 497 beats,
  within its budget on the west side.
* The head interface on the east side, within its budget, with one
  ``hd_fire`` pulse a line. The 9-cycle fire latency holds for a fire that
  comes at least 64 cycles after its line's last raster beat and at least
  56 cycles after every head port accepted the previous line's last beat.
  With ``hd_ready`` high a readout takes at most 280 cycles, so fires at
  least T(fire) = 280 + 56 = 336 cycles apart meet the second condition.
* A four-phase register master on reg_clk.
* ``scan_en`` and ``test_mode`` held at 0 outside test, and the 16 scan
  chains connected to the tester, chain 15 on reg_clk.
* The supply straps joined along their length, your own part of the IR drop
  budget, and the TopMetal2 spacing beside the block.
