Lourmarin-HSU integration notes
===============================

Lourmarin-HSU (``hsu``) is delivered as a hard block in IHP SG13G2, in two
revisions with the same pins and outline. The base revision runs at 150 MHz
and the raised-clock revision at 156 MHz. Its outline is a rectangle with a
height of 1.5 times its width, within 7 mm2, and is fixed at RTL freeze. This
page tells you what the block expects at its boundary and what it hands you.
The ports and registers themselves are specified in the Lourmarin-HSU
interface specification.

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
tree inside the block. The timing views give the insertion delay from the
clock pin, which your tree has to balance against the registers that talk to
the block.

The table gives the insertion delay of the base revision, read from the
views of its layout at commit 94b1313 (run R16). The figures will be read
again on the final layout. Each time, in ns, runs from the clock edge at the
clock pin to the clock pins of the rising-edge registers, with the 5%
derates of the constraints and the sg13g2_buf_4 that they put on the clock
pin. Memories and clock gates are left out. Min is the earliest early
arrival and max the latest late arrival. Mean is the mean over the registers
of the midpoint between early and late arrival, which is the arrival that
the port budgets count from. ``clock_insertion.txt`` in the views holds the
same figures for the revision that the views were made from.

======  ========  =========  ========  ========  ========
Corner  Clock     Registers  Min       Mean      Max
======  ========  =========  ========  ========  ========
slow    core_clk  19,084     2.058     2.454     2.826
slow    reg_clk   83         0.385     0.415     0.445
typ     core_clk  19,084     1.357     1.598     1.837
typ     reg_clk   83         0.244     0.266     0.288
fast    core_clk  19,084     0.931     1.106     1.297
fast    reg_clk   83         0.167     0.184     0.202
======  ========  =========  ========  ========  ========

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted at any
time, alone or together. The block releases them through its own
synchronizers. Hold each one low for at least 4 cycles of core_clk and
4 cycles of reg_clk, which is 80 ns in functional mode. In test_mode the
reset pins drive the registers directly, so keep both high while you shift.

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
arrival and an output delay subtracts it. At the slow corner of the base
revision (layout of commit 94b1313, run R16) that register is reached at
2.231061 ns early and 2.677766 ns late on core_clk. The raster inputs then
read ``-max 5.3444`` (2.66668 + 2.677766) and ``-min 2.2311``, and
``ras_tready`` reads ``-max -0.0111`` (2.66668 - 2.677766) and ``-min
-2.2311``. On reg_clk the register is reached at 0.387280 and 0.443385 ns,
so ``reg_req`` reads ``-max 9.4434`` (9.0 + 0.443385). Each file lists its
own arrivals and these sums in its first lines.

Pin edges
---------

===================================================  ===================================================
Ports                                                Edge
===================================================  ===================================================
``ras_*``                                            West, only at the heights of the 8 bank channels
``hd_valid``, ``hd_ready``, ``hd_bar``, ``hd_data``  East, one group a lane in lane order, lane 0 south
``hd_fire``                                          East, in the middle
``reg_*``                                            South, at the south end of the crossbar strip
Clocks, resets, ``scan_en``, ``test_mode``           South, in the middle
``scan_in``, ``scan_out``                            South
===================================================  ===================================================

West and east pins are on Metal3 and Metal5, south pins on Metal2 and
Metal4. The LEF gives each pin's exact place.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. The memories'
array supply is joined to ``VDD`` inside. The grid is made of Metal1 rails,
vertical TopMetal1 straps and horizontal TopMetal2 straps, and the TopMetal2
straps are the block's supply pins in the LEF. Join your grid to them along
their length.

The block is held to a static IR drop of 3% on each rail with its own
straps taken as the sources. Drops of the levels add, so your grid's drop
down to these straps comes on top, and the chip's budget has to be divided
between the levels. The block's figure rests on the memories' abstract
view and typical power data and is an estimate.

Keep 5 um between your TopMetal2 lines and the block's wherever one of them
is wider than 5 um and they run side by side for more than 50 um, as the
kit's rule TM2.bR asks. The block uses every layer up to TopMetal2, so route
nothing across it and place nothing inside its outline.

The GDS holds no metal or active fill. The block's rows are full of filler
cells, but the kit's density rules were not checked on the block, so draw the
fill, and check density, in your own run over the chip.

Hand-off views
--------------

``make views`` writes the views into ``build/hsu/views/`` from the routed
database and the GDS that ``make final`` left there. It does not run the
layout again, and it stops with a message when there is no routed layout. It
takes about five and a half minutes with ``-j2 THREADS=2``. It exits with 0
only when every file of the table below exists and is not empty and every
constraint file has been read back, and it then lists the files with their
sizes. ``make views-156`` writes those of the raised-clock revision into
``build/hsu_156/views/`` from the last ECO round, and stops with a message
while that round has no routed layout.

======================================  ============================================================  ==========
File                                    Contents                                                      Size
======================================  ============================================================  ==========
``hsu.gds``                             Layout, with the cells and memories merged in                 161.2 MB
``hsu.lef``                             Outline and pins, with every layer that the block uses        0.56 MB
                                        blocked over the whole outline
``hsu.v``                               Netlist of the routed design, scan chains included, without   17.3 MB
                                        the fill cells
``hsu_slow.lib``, ``hsu_typ.lib``,      Timing view of the functional mode at each corner             3.1 MB
``hsu_fast.lib``                                                                                      each
``hsu_slow.spef``, ``hsu_typ.spef``,    Parasitics of the routed wires at each corner                 218 MB
``hsu_fast.spef``                                                                                     each
``hsu_func_slow.sdc`` and the like,     Constraints of each mode (func, scan_shift) at each corner    13 kB
one for each mode and corner            (slow, typ, fast), self-contained                             each
``clock_insertion.txt``                 Clock insertion delay at each corner                          1 kB
======================================  ============================================================  ==========

The views were last made from the routed layout of commit 2005f29 (run R16),
the layout that sign-off run S05 judged. Their slow view gives core_clk a
minimum period of 6.55 ns against its 6.6667 ns, and reg_clk one of 4.22 ns.
At the typical corner the figures are 4.10 and 2.75 ns, and at the fast
corner 2.76 and 1.92 ns.

======  ======================  ======================  ==================
Corner  Cells                   Memories                Parasitics
======  ======================  ======================  ==================
slow    slow_1p08V_125C         slow_1p08V_125C         capacitance x 1.12
typ     typ_1p20V_25C           typ_1p20V_25C           nominal
fast    fast_1p32V_m40C         fast_1p32V_m55C         capacitance x 0.88
======  ======================  ======================  ==================

The kit has no fast memory view at -40 C, so the fast view pairs the cells
at -40 C with the memories at -55 C.

The kit's extraction rules are nominal only, so only ``hsu_typ.spef`` is an
extraction of its own. It takes each via's resistance from the kit's
technology LEF, since the layout flow keeps a tenth of that value in the
database for its estimates. ``hsu_slow.spef`` is that extraction with every
capacitance multiplied by 1.12, for the maximum RC, and ``hsu_fast.spef``
with every capacitance multiplied by 0.88, for the minimum RC, as sign-off
scales its own. The resistances are the nominal ones at all three corners.

Each timing view is written in a session that has only its corner's
libraries and parasitics loaded, since with several corners loaded the fast
view gets the slow clock-to-output times. The session reads ``func.sdc``
with a copy of ``hsu.sdc`` that has no ``set_driving_cell``, because the
model would otherwise count the input driver into every arc, and it sets
the clocks' source latency to 0. The views hold the functional
mode. ``scan_en`` and ``test_mode`` are held at 0 there and have no arcs,
while the scan ports keep theirs at the functional clock. The model writer
leaves out path exceptions that name ``-through`` or ``-to``, so the
crossing bounds of ``hsu.sdc`` do not reach the views, which may then be
tighter than the block.

The constraint files are written from the block's own constraints and need
nothing else than the block's netlist linked in the session that reads them.
They hold the clocks, uncertainties, derates, input drivers, output loads,
case analysis and crossing exceptions of their mode, with every object by
name and every port budget as a plain number against the clock pin, as
described under Port timing budgets. They end by propagating the clocks. The
clock arrival differs between corners, so each corner must be timed with its
own file. Each file is read back in an OpenROAD session of its own with the
kit's cell and memory LEF and Liberty of its corner, the block's netlist and
its parasitics. The read fails on any message, such as a name that matches
nothing or an unknown command, and on any port, named pin or worst slack
more than 0.5 ps from the slack that the block's own constraints give in the
session that wrote the file.

The LEF carries no antenna figures for the pins. Put an antenna diode
(sg13g2_antennanp) next to every gate that a block output drives and next to
every block input before your global routing, or nets that cross the edge
can break the antenna rule in the GDS while your own check passes.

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
