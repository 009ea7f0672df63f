Lourmarin-HSU interface
=======================

This page gives what you see at the ports and registers of ``hsu``: the
transfers, their timing, the register map, and the outcome wherever two
requests can meet on one address or resource. A testbench can be written from
it alone. Figures in cycles are core_clk cycles unless reg_clk is named.

Line geometry
-------------

A bar line holds 63,552 nozzles, numbered 0 to 63,551 from the west end of the
bar. Each nozzle has a 2-bit drop code (0 means no drop). Nozzle ``n`` of a
beat or word sits in bits ``2n+1`` to ``2n`` of it, so the lowest-numbered
nozzle is in the lowest bits.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Heads per bar, nozzles per head
     - 32, 2,048
   * - Nozzles shared by neighbouring heads (blend region)
     - 64
   * - Raster beat
     - 256 bits, 128 nozzles
   * - Beats per line
     - 497 (beat 496 carries nozzles 63,488 to 63,551 in bits 127 to 0; its bits 255 to 128 are ignored)
   * - Head port beat
     - 16 bits, 8 nozzles; 256 beats per head and line
   * - Web-steering offset ``web[B]``
     - signed 12 bits, -2,048 to +2,047 nozzles, one per bar
   * - Head cross-web offset ``head[B][h]``
     - signed 5 bits, -16 to +15 nozzles, one per head and bar

Head ``h`` of bar ``B`` starts at line nozzle
``s(h) = 1984 h + web[B] + head[B][h]`` and covers ``s(h)`` to
``s(h) + 2047``. Beat ``n`` of head port ``h`` carries line nozzles
``s(h) + 8n`` to ``s(h) + 8n + 7``, the lowest in bits 1 to 0. A nozzle
outside 0 to 63,551 is sent as code 0.

Seam blend
----------

Seam ``k`` (0 to 30) lies between heads ``k`` and ``k + 1``. Its blend region
is fixed on the paper at line nozzles ``b(k) = 1984 (k + 1) + web[B]`` to
``b(k) + 63``, whatever the head offsets are. Mask bit ``i`` of the seam's
current row belongs to line nozzle ``b(k) + i``. For a nozzle ``x`` that head
``k`` or head ``k + 1`` covers:

* ``x < b(k)``: head ``k`` prints it, head ``k + 1`` sends code 0.
* ``x > b(k) + 63``: head ``k + 1`` prints it, head ``k`` sends code 0.
* inside the region, covered by both heads: head ``k`` prints it where mask
  bit ``x - b(k)`` is 1, head ``k + 1`` where it is 0.
* inside the region, covered by one head only: that head prints it.

"Prints it" means the head port carries the nozzle's drop code; otherwise the
port carries 0 for that nozzle. Every line nozzle that some head covers is
therefore printed by exactly one head. Head 0 has no left seam and head 31 no
right seam.

Mask rows
---------

Four mask tiles of 256 rows by 64 bits each are loaded through the register
port. For a line of bar ``B``, seam ``k`` uses row
``(line_count[B] + phase[B][k]) mod 256`` of tile ``tile[B][k]``, where
``line_count[B]`` is the bar's line count when the line's last beat is
accepted. The count of each bar is 0 after core reset, advances by one
(mod 256) each time a good line of that bar is accepted (a discarded line does
not count), and can be written through ``LINE_COUNT``. Each bar therefore
steps through all 256 rows of a tile in order.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 150 MHz (156 MHz in the raised-clock revision)
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - reg_clk
     - in
     - 1
     -
     - register port clock, 50 MHz, asynchronous to core_clk
   * - reg_rst_n
     - in
     - 1
     - async
     - register port reset, active low
   * - ras_tdata
     - in
     - 256
     - core_clk
     - raster beat, 128 nozzles
   * - ras_tuser
     - in
     - 1
     - core_clk
     - bar of the line (0 or 1)
   * - ras_tlast
     - in
     - 1
     - core_clk
     - last beat of a line
   * - ras_tvalid, ras_tready
     - in, out
     - 1, 1
     - core_clk
     - AXI4-Stream handshake
   * - hd_valid, hd_ready
     - out, in
     - 32, 32
     - core_clk
     - head port handshake, bit ``L`` for lane (head) ``L``
   * - hd_data
     - out
     - 512
     - core_clk
     - lane ``L`` in bits ``16L+15`` to ``16L``
   * - hd_bar
     - out
     - 32
     - core_clk
     - bar of the line that lane ``L`` carries, valid with hd_valid
   * - hd_fire
     - in
     - 2
     - core_clk
     - fire trigger, bit ``B`` for bar ``B``
   * - reg_req, reg_we
     - in
     - 1, 1
     - reg_clk
     - request, write (1) or read (0)
   * - reg_addr
     - in
     - 10
     - reg_clk
     - word address
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - write data
   * - reg_ack
     - out
     - 1
     - reg_clk
     - acknowledge
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - read data, valid while reg_ack is high after a read
   * - scan_en, test_mode
     - in
     - 1, 1
     - static
     - scan shift enable and test mode; both 0 in functional operation
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - core_clk or reg_clk
     - scan chains; chains 0 to 14 are on core_clk, chain 15 on reg_clk

Raster input
------------

A line is a packet of exactly 497 beats with ras_tlast on the last one. The
bar is ras_tuser of the first beat, and every beat of the line must carry the
same ras_tuser. A beat is accepted in a cycle where ras_tvalid and ras_tready
are both high.

The line buffer holds two lines. ras_tready is high whenever a half of the
buffer is free, and low while both halves hold lines that have not been read
out yet. A half is free again when every head port has accepted the last beat
of the line that it held, and ras_tready follows three cycles later. When the
last head port accepts that beat at a rising edge of core_clk with both
halves full, ras_tready is low at the next three rising edges and high at the
fourth. ras_tready is low while core_rst_n is asserted.
When core_rst_n rises between two rising edges of core_clk, ras_tready is low
at the first three rising edges of core_clk that follow and high at the
fourth.

Line errors
~~~~~~~~~~~

A line is discarded when ras_tlast comes before beat 497 (short), when beat
497 comes without ras_tlast (long), or when ras_tuser changes within the line
(bar change). A line is discarded at the beat that shows the error: an early
ras_tlast, beat 497 without ras_tlast, or a beat whose ras_tuser differs from
the first. ras_tready then stays high for the rest of the line, up to and
including its ras_tlast, and the discarded line is never printed. Nothing is
written past beat 497, so the other half is never touched. A discarded line
sets ``STATUS.LINE_ERR`` and adds one to ``LINE_ERR_COUNT``, once per line.
It does not advance ``line_count``. A core reset in the middle of a DMA line
leaves the rest of that line to arrive as a short line, which is discarded by
the same rule.

Head ports
----------

Each head port is a valid/ready port. Once hd_valid[L] is high it stays high,
with hd_data and hd_bar unchanged, until hd_ready[L] is sampled high; a beat is
accepted in a cycle where both are high. Each released line produces exactly
256 beats on every port, in nozzle order. A port may show gaps (hd_valid low)
inside a line. hd_ready may be held low for any time: the port then stalls,
and once its lane buffer fills, the other lanes that share its fetch slot
stall too, and with them in time the whole line. The stall reaches the other
ports only while the rest of the held port's line does not fit in its lane
buffer. The buffer holds four words of 32 line nozzles each (word w holds
nozzles 32w to 32w + 31), so once the nozzles that the port has still to send
lie within four such words, every other port finishes the line. hd_valid is
low while core_rst_n is asserted.

Fire triggers
-------------

Each cycle in which hd_fire[B] is high is one fire for bar B. hd_fire is
ignored while core_rst_n is low and, when core_rst_n rises between two rising
edges of core_clk, at the first two rising edges that follow. Lines are
released in the order in which their first beats were accepted. The next line
is the oldest line that has started to arrive, has not been discarded and has
not been released. A fire is handled in the cycle after it is sampled:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - No fire is held, the next line exists and belongs to bar B
     - The fire is held. It releases the line as soon as the line is ready.
   * - A fire is already held
     - The new fire is dropped.
   * - No next line, or the next line belongs to the other bar
     - The fire is dropped.
   * - Both bits of hd_fire high in one cycle
     - Each is handled as above, bar 0 first. Bar 1's fire is dropped when
       bar 0's fire is held in that cycle, even when it releases its line at
       once.
   * - The line of a held fire is discarded
     - The held fire is cancelled and counted as dropped.

A dropped fire sets ``STATUS.FIRE_DROP[B]`` and adds one to the bar's count in
``FIRE_DROP_COUNT``. A line is ready when it has been completely received,
the previous line has been read out of every lane (every port has accepted its
256th beat), its mask rows are loaded, and the first words of every lane
have been fetched. A held fire that finds its line not ready in the cycle
after it was sampled sets ``STATUS.LATE_FIRE[B]``; it still releases the line
once it is ready. A fire that meets the latency conditions below never sets
LATE_FIRE.

Latency
~~~~~~~

The fire latency is counted from the rising edge of core_clk that samples
hd_fire[B] high to the first later rising edge at which hd_valid[L] is high,
for each lane L. It is at most 9 cycles on every lane, for every fire that
comes

* at least 64 cycles after the last beat of its line was accepted on the
  raster port, and
* at least 56 cycles after every head port accepted the last beat of the
  previous line.

With hd_ready held high, a line's readout, from its fire to the last beat on
every port, takes at most 280 cycles. With hd_ready held high, fires spaced
at least T(fire) = 280 + 56 = 336 cycles apart, each at least 64 cycles after
its line's last raster beat, therefore meet the latency limit. Two bars
evenly interleaved at 139 kHz each fire every 539.6 cycles at 150 MHz.

Register port
-------------

The register port is a four-phase request/acknowledge port on reg_clk:

1. The master sets reg_we, reg_addr and reg_wdata and raises reg_req. It holds
   all four until reg_ack is high.
2. The block performs the access in the core domain and raises reg_ack. After
   a read, reg_rdata holds the data from the cycle in which reg_ack rises
   until the next read completes.
3. The master lowers reg_req. The block lowers reg_ack, and the master may
   raise reg_req again once reg_ack is low.

An access takes 5 to 11 reg_clk cycles, counting the cycle in which reg_req
rises and the one in which reg_ack rises. A tile write can take up to 31
core_clk cycles longer, while a row fetch reads its tile. reg_rdata is 0
after reg_rst_n and after core_rst_n.

Register map
~~~~~~~~~~~~

Addresses are word addresses. An address that the table does not list reads 0,
ignores writes and is acknowledged. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - [31:0] 0x4853_5501
   * - 0x001
     - STATUS
     - RW1C / RO
     - [0] LINE_ERR, [1] FIRE_DROP[0], [2] FIRE_DROP[1], [3] LATE_FIRE[0],
       [4] LATE_FIRE[1] (sticky, write 1 to clear); [8] HALF_FULL[0],
       [9] HALF_FULL[1], [10] PRINTING, [11] FIRE_HELD (read only)
   * - 0x002
     - LINE_ERR_COUNT
     - RO, clear on write
     - [15:0] discarded lines, saturating at 0xFFFF
   * - 0x003
     - FIRE_DROP_COUNT
     - RO, clear on write
     - [15:0] bar 0, [31:16] bar 1, each saturating at 0xFFFF
   * - 0x004
     - LINE_COUNT
     - RW
     - [7:0] line_count[0], [15:8] line_count[1]
   * - 0x008
     - TILE_DATA_LO
     - RW
     - [31:0] mask bits 31 to 0 of the row to write
   * - 0x009
     - TILE_DATA_HI
     - RW
     - [31:0] mask bits 63 to 32 of the row to write
   * - 0x00A
     - TILE_WRITE
     - WO
     - [7:0] row, [9:8] tile; a write stores {TILE_DATA_HI, TILE_DATA_LO}
       into that row
   * - 0x010, 0x011
     - WEB[0], WEB[1]
     - RW
     - [11:0] web-steering offset, two's complement
   * - 0x040 + h
     - HEAD[0][h], h = 0 to 31
     - RW
     - [4:0] head cross-web offset, two's complement
   * - 0x060 + h
     - HEAD[1][h]
     - RW
     - as HEAD[0][h]
   * - 0x080 + k
     - SEAM[0][k], k = 0 to 30
     - RW
     - [1:0] tile, [15:8] phase
   * - 0x0A0 + k
     - SEAM[1][k]
     - RW
     - as SEAM[0][k]

Every RW register other than TILE_DATA_LO and TILE_DATA_HI is 0 after core
reset. TILE_DATA_LO and TILE_DATA_HI keep their value through every reset and
are undefined after power-up until written. Tile contents are not changed by
any reset. The ``STATUS`` read-only bits show:
HALF_FULL[i], half i holds a complete line that is not yet read out;
PRINTING, a released line is being read out; FIRE_HELD, a fire is held.
After core reset the first good line goes to half 0, and each later good line
to the other half from the one before; a discarded line leaves its half to
the next line.

``FIRE_DROP_COUNT`` takes at most one dropped fire of each bar in a cycle.
Two drops of one bar come in one cycle only when a held fire of that bar is
cancelled while another fire of that bar is dropped. The second drop then
waits, and is counted at the first later cycle in which the bar has no new
drop. A bar holds its next fire in such a cycle, so at most one drop of each
bar waits and every drop is counted. A write to ``FIRE_DROP_COUNT`` sets
each bar's count to 1 if the bar counts a drop in the write's cycle and to 0
otherwise. A drop still waiting is counted after the write, although it came
before it. A write to LINE_ERR_COUNT likewise sets it to 1 if a line is
discarded in the write's cycle and to 0 otherwise. A STATUS bit written with 1
in the cycle of its event stays set.

Configuration and lines
~~~~~~~~~~~~~~~~~~~~~~~

WEB, HEAD, SEAM and LINE_COUNT are sampled for a line when its last beat is
accepted, so a line never mixes old and new values. A write whose reg_ack rose
before that beat was accepted applies to the line; a write whose reg_req rose
after it applies to later lines only; for a write in between, the order is
free. The same holds for a LINE_COUNT write against the count's advance.

Tile writes and row fetches
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 31 rows of a line are fetched from the tile memories after its last beat
is accepted and after every head port has accepted the last beat of the
previous line, and before the line can be released. Row fetches take priority over tile writes, and reg_ack for a
tile write rises only after the row is written. A tile write whose reg_ack
rose before a line's last beat was accepted is seen by that line. A write
whose reg_req rose after the line was released is not. For a write in
between, each seam that reads the row sees either the old or the new row as a
whole, and the order is free.

Resets
------

Both resets are asserted asynchronously and released through two-stage
synchronizers. Each must be held low for at least 4 cycles of reg_clk and 4
cycles of core_clk (80 ns at the functional frequencies). In test_mode the
reset pins drive the registers directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core_rst_n alone
     - Clears the whole core domain: both buffer halves are empty, any line in
       progress, held fire and readout are dropped, lanes are idle, the
       registers take their reset values. ras_tready, hd_valid and reg_ack are
       low while it is asserted. An access in progress is dropped. Tile
       contents are kept.
   * - reg_rst_n alone
     - Clears the register port front end and the core side of its handshake.
       reg_ack is low while it is asserted. An access in progress is dropped.
       Printing and the register contents are not disturbed.
   * - both
     - As core_rst_n.

A write that a reset drops before its reg_ack rises has taken effect in full
or not at all, and never changes some bits of a register and not others.
After either reset ends, a reg_req that is still high is taken as a new
request, which is performed and acknowledged. You may raise a request in the
first reg_clk cycle after a reset ends. A request raised or held at a reset's
end is performed once both synchronizers have released and the core side of
the handshake has left its clear.

Every register whose output reaches, through logic, the pin registers of the
tile memories or the enable register of their clock gate takes the core reset
only at a rising edge of core_clk, or has no reset. The core side of the
handshake is among them. These registers clear at the third or fourth rising
edge after core_rst_n falls, and they leave the clear two core_clk cycles
after the rest of the core domain. Until the clear reaches it, a tile write
in progress keeps running, so it is either handed to its memory and written
whole, or dropped. No row is written in part, no other row changes, and the
write is not acknowledged. If you still hold reg_req high when the resets
end, the write is performed again from the kept TILE_DATA, and the row holds
the data you wrote. This also holds for a TILE_WRITE whose reg_ack had
already risen, if you held reg_req through the reset. A row fetch cut off by
the reset changes no row.

Scan and test
-------------

scan_en and test_mode are 0 in functional operation. In scan shift
(scan_en = 1, test_mode = 1) the tester drives core_clk and reg_clk at 25 MHz,
every register is on one of the 16 chains, each chain stays in one clock
domain, and the clock gates pass the clock. In the RTL scan_out is held at 0;
the chains are stitched in the layout.
