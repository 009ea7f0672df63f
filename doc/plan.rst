Lourmarin-HSU design specification
===================================

Lourmarin-HSU is the head stitching and overlap blend unit of a single-pass
inkjet print-bar controller. It receives bar lines of 2-bit drop codes from
the line-store DMA on a 256-bit stream and writes each line into one half of
a ping-pong line buffer of sixteen single-port memories. A rotating crossbar
then carries 64-bit bank words from the memory column to 32 lanes, one for
each head of the bar. Each lane cuts its head's 2,048-nozzle window out of
the words, splits the 64 nozzles that it overlaps with each neighbor
according to a row of a dithered mask, and sends the window out on its head
port when the bar's fire trigger arrives. The two bars of the module take
turns line by line. The block is one flat level, ``hsu``, in IHP SG13G2 with
the single-Vt cells and the kit's 256 x 64 single-port memories. It is closed
at 150 MHz at the slow corner (slow_1p08V_125C) and raised to 156 MHz
afterwards by timing ECO rounds. What you see at the ports and registers is
given in the Lourmarin-HSU interface specification, and this document
describes how the block produces it.

Line geometry
-------------

A bar has 32 heads of 2,048 nozzles, and neighboring heads overlap by 64
nozzles, so a bar line holds 32 x 2,048 - 31 x 64 = 63,552 nozzles.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Drop code                              2 bits a nozzle, nozzle ``n`` in bits ``2n+1:2n``
Bank word                              64 bits, 32 nozzles
Words in a bar line                    63,552 / 32 = 1,986
Raster beat                            256 bits, 128 nozzles, 4 bank words
Beats in a bar line                    497, the last with 64 valid nozzles
Head port beat                         16 bits, 8 nozzles
Beats per head and line                2,048 / 8 = 256
Web-steering offset ``web[B]``         -2,048 to +2,047 nozzles, one for each bar
Head cross-web offset ``head[B][h]``   -16 to +15 nozzles, one for each head and bar
=====================================  ==========================================

Head ``h`` of bar ``B`` starts at line nozzle
``s(h) = 1984 h + web[B] + head[B][h]`` and prints ``s(h)`` to
``s(h) + 2047``. Because 1,984 is 62 words, its window starts in word
``w0(h) = floor(s(h) / 32)`` at nozzle shift ``s(h) mod 32`` and spans 64
words when the shift is 0 and 65 otherwise. Words before word 0 or after word
1,985 lie outside the line and are carried as zero words, which gives the
code 0 that the interface specification asks for there.

Memory maps
-----------

Line buffer
~~~~~~~~~~~

The line buffer has 16 memories of type RM_IHPSG13_1P_256x64_c2_bm_bist,
arranged as 8 bank pairs. Pair ``b`` holds bank ``b`` of half 0 and bank
``b`` of half 1. One half holds one line.

============================  ==============================================
Item                          Location
============================  ==============================================
Word ``w`` of a line          bank ``w mod 8``, address ``w div 8``
Words in use                  0 to 1,985, at addresses 0 to 248
Raster beat ``i``             address ``i div 2``
Even beat                     slices 0 to 3 into banks 0 to 3
Odd beat                      slices 0 to 3 into banks 4 to 7
Slice ``k`` of a beat         bits ``64k+63:64k``
============================  ==============================================

A beat carries words ``4i`` to ``4i + 3``. For an even ``i`` they fall in
banks 0 to 3 and for an odd ``i`` in banks 4 to 7, all at address
``i div 2``, so each beat is one write to four memories of one half. The last
beat (``i = 496``) brings words 1,984 and 1,985 to address 248 of banks 0
and 1. Its upper half is ignored, and whatever lands in banks 2 and 3 at that
address is never read. Rows 249 to 255 of every memory stay unused. Bank ``b`` of
either half always receives the same slice of the beat, so the two memories
of a pair are wired to the same write-data nets and differ only in their
enables. Every write is a full word, with the bit mask tied high.

Mask tiles
~~~~~~~~~~

Four memories of the same type hold the four mask tiles of 256 rows by 64
bits. Tile ``t`` is in memory ``t`` (tiles 0 and 1 in pair T0, tiles 2 and 3
in pair T1), and row ``r`` is at address ``r``. Bit ``i`` of a row belongs to
line nozzle ``b(k) + i`` of the seam ``k`` that reads it, where ``b(k)`` is
the first nozzle of the seam's blend region (see Seam blend). A tile row is
written whole by the register ``TILE_WRITE``.

Units
-----

==============  ===========================================================
Unit            Contents
==============  ===========================================================
ras_in          Skid buffer on the raster stream, bar from the first beat,
                length and bar checks, write addresses, half states
lbuf            16 line-buffer memories, write path, read channel R1 to R3
mask            4 tile memories, tile writes, row fetches, mask bus to the
                lanes
readout         Line setup, crossbar, 32 lanes, fire control, read control
regs            Register-port front end on reg_clk, the crossing, the
                register file and the configuration snapshot on core_clk
hsu_reset       Reset synchronizers of both domains and their copies in the
                other domain
==============  ===========================================================

The memories, clock gates and synchronizers sit behind wrapper modules
(``line_sram``, ``hsu_clock_gate``, ``hsu_sync2`` and ``hsu_reset_sync``).

Read schedule
-------------

Turns and phase classes
~~~~~~~~~~~~~~~~~~~~~~~

Reads are counted in turns of 4 cycles. In a cycle ``t`` of phase
``p = t mod 4`` only the 8 lanes of phase class ``p`` read, each from a
different bank. Each class has its own turn counter. A lane of a class whose
counter stands at ``k`` and whose rotation is ``e`` reads bank
``(e + k) mod 8``.

Word ``j`` of a lane (line word ``w0 + j``) is in bank ``(w0 + j) mod 8``.
The lane therefore reads it in turn ``k = j + d``, where
``d = (w0 - e) mod 8`` is the lane's delay, and it receives its words in
order, one a turn. The 8 rotations in a class are distinct, so the lanes of a
class never meet on one bank, and different classes read in different cycles.
The line being read and the line being written are in different halves,
which are different memories, so reads never wait for writes.

Rotations and delays
~~~~~~~~~~~~~~~~~~~~

When a line's configuration is taken, line setup gives each lane a class and
a rotation, with exactly 8 lanes in each class and distinct rotations within
a class, and keeps every delay at 2 or less. A lane that starts in bank ``x``
can take rotation ``x``, ``x - 1`` or ``x - 2``, and each rotation value goes
to exactly 4 lanes, one in each class.

Since 1,984 nozzles are 62 words and 62 mod 8 is 6, lane ``L`` starts in bank
``(6 L + q) mod 8`` with ``q = floor((web[B] + head[B][L]) / 32)``. With head
offsets within -16 to +15, ``q`` can take only two neighboring values for a
given web offset. Each of the four groups of lanes with equal ``6 L mod 8``
then starts in two neighboring banks. Every such pattern of start banks has
an assignment whose largest delay ``D`` is 2, and some patterns need that
much. A range of -32 to +31 would let ``q`` take three values and pile up to
16 lanes on one bank (for example ``web = +16`` with heads at +31 where ``h mod 4`` is
0 to 2 and at -32 otherwise), which needs ``D = 3``. The head offset is
therefore held to -16 to +15, which keeps the lane buffer at 4 words.

Lane buffer
~~~~~~~~~~~

Each lane has a buffer of ``F = 2 + D = 4`` bank words, which sits in the
crossbar strip at the lane's height. A lane counts the words that it holds
and those on their way, and a class reads in its slot only while every lane
of the class has room. The class decides in the cycle just before its own
slot, from a look-ahead two slots earlier that finds which of its lanes take
a word in that turn. A class is finished once it has made ``max(d + N)``
turns over its lanes.

The classes prefetch a line until every class has stopped on a full lane. A
lane with delay 0 then holds 4 words and a lane with delay 2 holds 2, which
covers at least its first 4 beats at any shift. The first beat of every lane
can therefore leave as soon as the release reaches it. The next line's setup
starts as soon as the current line's last reads are made, and its reads
follow the setup. If the current line is still being printed then, the new
words queue behind the old ones in each buffer. A port that holds
``hd_ready`` low stops its class once its buffer is full, so the other lanes
of that class stall too, and the line cannot end before them. Once the rest of
the held lane's line fits in its buffer, the lane has made its last fetch and
its class goes on without it.

Read pipeline
-------------

=====  =============================  ====================================================
Stage  Place                          Contents
=====  =============================  ====================================================
R0     center of the crossbar strip   Class turn counters and look-ahead, read enables and
                                      bank addresses for the read half
R1     bank channel                   Address and enable registers at the memory pins
                                      (the memory reads at the next edge)
R2     bank channel                   Half select of the pair's two outputs and capture
R3     channel mouth                  Launch register that drives the bank bus
R4     crossbar strip                 8 to 1 bank select for each lane, at the lane's
                                      height, straight into the lane's buffer of 4 words
R5     lane                           One 8-nozzle group a beat read from the buffer, the
                                      previous group kept, the seam mask of the next beat
                                      computed from the beat count
R6     lane                           Beat cut from the two groups at the fine shift, mask
                                      applied, head port register loaded when hd_ready
                                      allows
=====  =============================  ====================================================

A read passes six stages, R0 to R4 and the memory itself, and the word is in
the lane's buffer 5 cycles after it leaves R0. Only the 16 bits of the group
in use, and the lane's 4-bit read pointer back, cross between the strip and
the lane. The shift is applied on the way out, 16 bits a beat, so every word
is stored once. Each word place of a buffer has its own clock gate in place
of a hold multiplexer on every bit.

``hd_ready`` arrives at half the period, so the lane keeps it last in every
path. The seam mask of each beat is computed one beat ahead from the beat
count alone, and the lane's pointer and counts are computed for both
outcomes of the beat. ``hd_ready`` then only selects between them, and no
seam logic sits behind it.

The fire passes six registers. The fire input register samples ``hd_fire``
at edge 0, and the fire control decides in the next cycle. Two carry stages
take the release to the lanes at edges 1 and 2. At edge 3 each lane takes it
and arms with the new line's shift and head offset. In the armed cycle the
lane forms the mask of beat 0 from the seam rows, which are already in
place, and it registers that mask at edge 4. At edge 5 the head port
register loads the first beat. A receiver first samples ``hd_valid`` high at
edge 6, so the latency is 6 cycles against the limit of 9.

Cycle budget
------------

Readout
~~~~~~~

With ``hd_ready`` held high, a line's readout runs from the edge that
samples the fire to the edge at which every port has accepted its 256th beat.
The limit is 280 cycles. The worst case at lane width 32 is a class whose
fullest lane has shift 0 and whose most delayed lane has delay 2 and a shift
of 25 to 31.

==============================================  ===========
Part                                            Cycles
==============================================  ===========
Fire to the first beat in the head port         5
256 beats, one a cycle                          256
Restart gap of the most delayed lanes           9 at most
Readout, worst case                             270
Limit                                           280
==============================================  ===========

Simulation with random offsets measures at most 267 cycles.

The restart gap comes from the prefetch. The most delayed lane has 2 words,
which last it at least 4 beats, and its third word can only be read once the
fullest lane of its class frees a place. With shift 0 that happens when the
fullest lane loads its fourth beat, at edge 8. The class's next slot follows
within 4 cycles, the word is in the buffer 5 cycles later, and the beat
leaves at edge 18 instead of edge 9.

After the restart every lane needs one word every 4 cycles. When a lane pops
a word at edge ``X``, it still holds three words, counting those on their
way, and they last it until the beat at edge ``X + 12`` in the worst case
(shift 25 to 31). The new word must therefore be in the buffer by edge
``X + 11``. The freed place is seen in the next cycle, the class reads in
its next slot at ``X + 4`` at the latest, and the word is in the buffer by
``X + 9``. This refill loop of pop, credit, read in the class's next slot and
six stages to the buffer fits the two spare words only because each class
decides just before its own slot. One turn counter for all four classes
would decide for the whole turn at once, up to 3 cycles before the last
class's slot, and that class's word could arrive as late as ``X + 12``.

Fire spacing
~~~~~~~~~~~~

A line is ready for release once it has been completely received, the
previous line has left every lane, every class has stopped on a full lane,
and its 31 mask rows are in the seams' row registers. Each seam has one row
register, which the printed line uses to its last beat, so the rows of the
next line are fetched only after every port has accepted the previous line's
last beat, and once the line's setup is done (see Mask rows). The interface
specification guarantees the 9-cycle latency for a fire that comes at least
64 cycles after its line's last raster beat and at least 56 cycles after
every port has accepted the previous line's last beat. The two cases are
budgeted here, each row giving the edge at which its step is complete.

When the line arrives late, its configuration, setup, rows and prefetch all
follow its last beat.

===========================================================  =====
Step after the line's last raster beat                       Cycle
===========================================================  =====
Configuration snapshot taken                                 2
Line setup, 13 cycles                                        15
Row fetch started                                            17
First read of every class leaves R0                          22
Every class stopped on a full lane, prefetch done            38
Last of the 31 rows in its register                          52
Line ready                                                   54
===========================================================  =====

A fire at cycle 54 finds the line ready and releases it at once, so the
first beat loads at cycle 59 and is seen at cycle 60, 6 cycles after the
fire. Simulation of the full design gives the same 54 cycles for every set
of offsets tried, and the 64 cycles of the interface specification leave 10
to spare.

When the line has arrived in time, it waits for the previous line to leave
every lane. Its setup starts once the previous line's last reads are made.
With ``hd_ready`` held high that is 1 to 5 cycles before the last port
accepts the previous line's last beat, depending on the offsets. The table
counts from that edge and gives the latest case that simulation with random
offsets has shown.

===========================================================  =====
Step after the previous line has left every lane             Cycle
===========================================================  =====
Previous line seen out of every lane, printing ends          2
Line setup done, begun at the previous line's last reads     11
Row fetch started                                            13
Every class stopped on a full lane, prefetch done            34
Last of the 31 rows in its register                          48
Line ready                                                   50
===========================================================  =====

A fire at cycle 50 or later finds the line ready, and the 56 cycles of the
interface specification leave 6 to spare. Across the offsets tried the line
is ready at cycle 46 to 50. When ports stall, the previous line's last reads
come earlier, the setup is done before the line has left every lane, the row
fetch starts at cycle 3 and the line is ready at cycle 40.

With a readout of at most 280 cycles, fires at least
T(fire) = 280 + 56 = 336 cycles apart therefore meet the latency limit, as
long as ``hd_ready`` stays high and each line's last beat came at least 64
cycles before its fire.

Line rate
~~~~~~~~~

The raster input sets the line rate at 497 cycles a line, one beat a cycle.
Two bars at 139 kHz each allow 150 MHz / 278 kHz = 539.6 cycles a line, so
the input has a margin of 42 cycles. The raised-clock revision has the same
budget in cycles, because its line rate rises with its clock. The buffer
never holds up the DMA at that rate. A line's half is free again about 334
cycles after its last beat (64 to the fire and 270 of readout), well before
the line after next begins 497 cycles later.

Lane width
~~~~~~~~~~

The lane width parameter ``LANE_NOZZLES`` is 32, and the cycle figures above
are for that width. A turn brings each lane one word of 32 nozzles in 4
cycles, which is one beat a cycle. At a smaller width a lane receives fewer
than 8 nozzles a cycle, and its 2,048 nozzles cannot leave within the 280
cycles of a readout. At width 16 a lane needs ``129 + D`` turns, so the
readout alone takes about 530 cycles. The line setup and the turn schedule
are built for width 32 only, and the RTL refuses any other value. The first
synthesis kept the width at 32 (see Sizes and margins).

Seam blend
----------

Seam ``k`` (0 to 30) lies between heads ``k`` and ``k + 1``. Its blend region
is fixed in line nozzles at ``b(k) = 1984 (k + 1) + web[B]`` to
``b(k) + 63``, whatever the head offsets are, so the dither pattern stays in
place on the paper. Mask bit ``i`` of the seam's row belongs to line nozzle
``b(k) + i``. In the region, a nozzle that both heads cover is printed by
head ``k`` where the bit is 1 and by head ``k + 1`` where it is 0. A nozzle
that only one head covers is printed by that head. Left of the region head
``k`` prints alone, and right of it head ``k + 1`` does.

Each lane applies this rule in its own nozzle index ``j`` (0 to 2,047, line
nozzle ``s + j``), with its own head offset ``h``, the offset ``hl`` of the
lane to its left and the offset ``hr`` of the lane to its right. The mask
rows are therefore shifted by the lane's own offset.

.. list-table::
   :header-rows: 1

   * - Seam
     - Index ``i``
     - Range
     - Lane ``L`` prints the nozzle when
   * - Left, row of seam ``L - 1``
     - ``j + h``
     - ``i < 0``
     - never, head ``L - 1`` prints it
   * -
     -
     - ``0 <= i <= 63``
     - ``i > 63 + hl``, or bit ``i`` is 0
   * -
     -
     - ``i > 63``
     - always
   * - Right, row of seam ``L``
     - ``j + h - 1984``
     - ``i < 0``
     - always
   * -
     -
     - ``0 <= i <= 63``
     - ``i < hr``, or bit ``i`` is 1
   * -
     -
     - ``i > 63``
     - never, head ``L + 1`` prints it

A nozzle is sent with its drop code only when it passes both seams and lies
within the line, and as code 0 otherwise. Lane 0 has no left seam and lane 31
no right seam. The term ``i > 63 + hl`` marks the nozzles past the end of the
left head, and ``i < hr`` those before the start of the right head.

Mask rows
~~~~~~~~~

For a line of bar ``B``, seam ``k`` reads row
``(line_count[B] + phase[B][k]) mod 256`` of tile ``tile[B][k]``, where
``line_count[B]`` is the bar's own count of good lines when the line's last
beat is accepted. The count then advances by one. A discarded line does not
count.

Lane ``L`` (0 to 30) holds the row of seam ``L`` in a single register, and
lane ``L + 1`` reads the same register for its left seam. The printed line
uses the rows to its last beat, so the mask unit fetches a line's 31 rows
only once every port has accepted the previous line's last beat and the
line's setup is done. It reads one seam's row a cycle, and the last of the
31 rows is in its register 35 cycles after the fetch starts. All 31 rows are
thus in place before the line is released and before any lane starts. On
the way in, each row takes the new line's head offsets. Bits that only the
left head covers are set, and bits that only the right head covers are
cleared, so each lane reads the row with its own offset only. Row fetches
have priority over tile writes, which take a tile memory only in a cycle
when no fetch reads it, and the acknowledge of a tile write rises only after
the row is written.

Configuration
~~~~~~~~~~~~~

WEB, HEAD, SEAM and LINE_COUNT are copied into a snapshot when a line's last
beat is accepted, and the line is read with the snapshot only. A line
therefore never mixes old and new values. The snapshot is freed once line
setup has used it and the line's rows are fetched. Which line a write meets
is given in the interface specification, section Configuration and lines.

Fire rules
----------

Lines are released in the order in which their first beats arrived. The next
line is the oldest one that is arriving or stored, not discarded and not yet
released.

==============================================  ==================================================
Fire for bar ``B``                              Outcome
==============================================  ==================================================
No fire held, next line of bar ``B`` ready      Releases the line at once
No fire held, next line of bar ``B`` not ready  Held until the line is ready, ``LATE_FIRE[B]`` set
A fire is already held                          Dropped
No next line, or next line of the other bar     Dropped
Both bits high in one cycle                     Bar 0 handled first, then bar 1. Bar 1 is
                                                dropped when bar 0's fire is held in that
                                                cycle, even when it releases its line at once
Held fire whose line is then discarded          Cancelled and counted as dropped
==============================================  ==================================================

A dropped fire sets the sticky bit ``FIRE_DROP[B]`` and adds one to the bar's
count in ``FIRE_DROP_COUNT``. Every cycle in which ``hd_fire[B]`` is high is
one fire.

Error cases
-----------

=================================================  ===========================================
Case                                               Outcome
=================================================  ===========================================
``ras_tlast`` before beat 497 (short line)         Line discarded
Beat 497 without ``ras_tlast`` (long line)         Line discarded, nothing written past beat
                                                   497
``ras_tuser`` changes within a line                Line discarded
Core reset in the middle of a DMA line             The rest arrives as a short line and is
                                                   discarded
Register access to an address not in the map       Acknowledged, reads 0, writes ignored
Write cut off by a reset before its acknowledge    Taken effect whole or not at all
=================================================  ===========================================

Once a line is found bad, ``ras_tready`` stays high for the rest of it, up to
and including its ``ras_tlast``. A discarded line is never printed, leaves
its half free and does not advance ``line_count``. It sets ``LINE_ERR`` and
adds one to ``LINE_ERR_COUNT``, once a line. Since no write goes past beat
497, the addresses never wrap and the other half is never touched. The cases
that drop, cancel or delay a fire are in the table under Fire rules.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. Each also has a copy in the other domain.
The copy of ``core_rst_n`` on reg_clk asserts asynchronously and clears the
register-port front end. The copy of ``reg_rst_n`` on core_clk is a plain
two-stage synchronizer whose output clears only the core half of the
register handshake, and it does so synchronously. An asynchronous clear there
could stop a register-file or tile write halfway, while the synchronous one
lets a write that has started finish whole.

======================  ==============================================================
Reset                   Effect
======================  ==============================================================
``core_rst_n`` alone    The core domain is cleared. Both halves are empty, and the lines in
                        progress, a held fire and the readout are dropped. The registers
                        take their reset values and the tiles are kept. ``ras_tready``,
                        ``hd_valid`` and ``reg_ack`` are low while it is asserted, and an
                        access in progress is dropped.
``reg_rst_n`` alone     The front end and the core half of the handshake are cleared.
                        ``reg_ack`` is low while it is asserted, and an access in progress
                        is dropped. Printing and the register contents are not disturbed.
Both                    As ``core_rst_n``
======================  ==============================================================

A write dropped by either reset has taken effect whole or not at all. A
``reg_req`` still high when the reset ends is taken as a new request.

The tile memories keep their contents through every reset, so nothing at
their pins may move between clock edges. Every register whose output
reaches, through logic, the registers at their pins or the enable of the
mask unit's clock gate (``u_mask.unit_enable``) therefore has no
asynchronous clear. That covers the whole mask unit, the core half of the
register handshake with ``tile_write_req`` and the acknowledge, the
snapshot's valid flag and the row fetch start. Those that need a reset value
are cleared synchronously by ``core_edge_clear``. The rest have no reset,
among them the register file's gate enable, TILE_DATA_LO and TILE_DATA_HI.
``hsu_reset`` derives ``core_edge_clear`` from the synchronized core reset
through two more core_clk registers. It rises two edges after the
synchronized reset falls and falls two edges after it rises, so its
assertion and its release are both timed paths, and this part of the core
leaves reset two cycles after the rest. While it is high the mask unit's
clock runs, so that the memory controls fall at a unit clock edge. In
test_mode the reset pin drives ``core_edge_clear`` directly. A tile write in
progress at a core reset is therefore written whole or dropped, and is not
acknowledged. A ``reg_req`` held through the reset performs it again from
the kept TILE_DATA. The line-buffer memories keep the asynchronous clear,
since a core reset discards their lines.

Each reset must be held for at least 4 cycles of core_clk and 4 cycles of
reg_clk, which is 80 ns at the functional clocks. A pulse of 4 periods
covers 4 rising edges of a clock. The first and the last of them may fall in
a synchronizer's metastable window, so the first stage still samples the
reset cleanly at two edges, and the synchronized copy stays asserted for at
least 2 cycles. That is as long as a stale request or acknowledge takes to
leave the two-stage synchronizer on the other side of the handshake, so no
old request survives the reset. The same holds for both resets in both
domains. In test_mode the reset pins drive the registers directly.

Clocks and modes
----------------

========== =============================== ======== ========= ===========
Mode       core_clk                        reg_clk  scan_en   test_mode
========== =============================== ======== ========= ===========
func       6.6667 ns (6.4103 ns raised)    20 ns    0         0
scan_shift 40 ns                           40 ns    1         1
========== =============================== ======== ========= ===========

Setup uncertainty is 3% of the period and hold uncertainty 50 ps for every
clock in both modes, as the statement of work, section Implementation
requirements, asks. The two clocks are asynchronous in both modes. The only
crossings are the request and acknowledge synchronizers of the register
port, the read data captured on reg_clk after the synchronized acknowledge,
and the four reset synchronizers. ``reg_addr``, ``reg_we`` and ``reg_wdata``
are held still by the four-phase protocol while they cross. Each crossing
path is bounded at 6.4 ns with its hold check cut.

Full scan uses 16 chains, 15 on core_clk and one on reg_clk, each in one
clock domain. They are stitched in the layout after the first global
placement, and no chain ends on a synchronizer's first stage.

Clock gating
~~~~~~~~~~~~

The core clock tree has its gates close to the root. Each gate
(``hsu_clock_gate`` around sg13g2_slgcp_1, test enable from ``scan_en``)
hangs directly on the ungated clock, so every gated clock is one gate from
the root. A region gate turns a whole unit on or off, and its enable is a
register.

==========================  =====  ==========================================
Region gate                 Count  On while
==========================  =====  ==========================================
Lane                        32     a line is pending, prefetching or printing
Crossbar                    1      as the lanes
Bank pair registers         8      the pair is written or read
Memory clock branch         1      a memory access is due
Write path                  2      a beat is written, one gate for even and
                                   one for odd beats
Mask unit                   1      a row fetch or tile write runs
Register file               1      an access or a snapshot runs
==========================  =====  ==========================================

Registers that load only now and then have leaf gates of their own in place
of hold multiplexers. A leaf gate also hangs on the ungated clock, never
behind its region gate, and its enable is its own load ANDed with the
region's registered enable.

==========================  =====  ==========================================
Leaf gate                   Count  Loads when
==========================  =====  ==========================================
Word-buffer slot            128    a word arrives for the slot, 4 slots a lane
Seam row                    31     the mask unit delivers the seam's row
Lane data words             64     the lane cuts a beat, one gate for the
                                   previous group, which also loads while the
                                   lane is idle, and one for the head port
                                   register in each lane
==========================  =====  ==========================================

With the 46 region gates that makes 269 gates, which each synthesis counts.
The leaf gates took the place of a hold multiplexer on every bit that they
load, and together with the single seam row they cut 0.34 mm2 of cells (run
record R01, First synthesis and the area cut). A leaf gate is not hung below
its region gate, because in zero-delay simulation the second gated clock
then rises after the region's registers have changed, and a register below
it can take data a cycle late.

A gate sees the clock earlier than the registers below it, by about 1.5 ns
for a region gate. The enables of the region, slot and row gates come from
registers and have one period less that advance. The lane's two data-word
gates also take ``hd_ready``, so their enable has only the half period that
the head port budget leaves, less the advance (see Timing budgets).

With the raster and head ports quiet and the register port polling, only the
trunk above the gates, the raster skid buffer, the fire inputs and the
register-port synchronizers are clocked. That is how the
standard cells' idle power is kept within 15% of full load. The testbench's
idle run gives the activity from which that figure is measured.

The memory clock pins hang on a branch of their own that reaches them about
0.8 ns before the register leaves. The read path gains that advance, worth
about 0.7 ns after the 5% derate, and the write path loses it (see Timing
budgets).

Floorplan
---------

.. code-block:: text

   west                                                     east
   +------------------+--------------+-----------------------+
   | pair 7  (bank 7) | crossbar     | lane 31               |
   | channel          | strip:       |   ...                 |
   |   ...            | 8 bank buses |                       |
   | pair 0  (bank 0) | north-south, | lanes: groups,        |
   | pair T1 (tiles)  | repeaters,   | shifters, seams,      |
   | pair T0 (tiles)  | lane buffers | head ports     lane 0 |
   +------------------+--------------+-----------------------+
     south: register port, scan, clocks, resets, register file, mask unit

The die is a rectangle whose height is 1.5 times its width. The core is
sized so that the synthesized standard cells, scan flops included, and the
20 memories fill 56% of it, because the crossbar needs the room for wires.
The outline is computed from the first synthesis, measured at the first
placement and frozen at RTL freeze, and it must stay within 7 mm2.

The memories form one column flush against the west core edge, from south to
north tile pairs T0 and T1 and then bank pairs 0 to 7. In each pair one
memory stands in MX with its pins up under one in R0 with its pins down, so
the two face a common channel of about 60 um. The channel holds the pair's
address registers, write-data delay cells and capture registers, and the
launch registers stand at its east mouth. Pairs stand 4 um apart, which
just holds the two memories' keep-outs, so that the channels get the rest of
the column's height (74.84 um in the frozen outline). Every signal of a pair
leaves its channel at the east mouth, and with pairs 8 um apart global
routing overflowed there by 1 to 5 tracks.
Rows stop 2 um short of each memory, and a row whose n-well faces a memory
edge must stand at least 2.5 um from it, because the kit requires 1.8 um of
p-well between n-wells on different nets. A memory whose channel would start
closer is moved that much further into the gap between pairs, together
with the other memory of its pair, so that every channel keeps the same
height. With channels of at least 60 um, the column is at least
10 x (2 x 118.78 + 60) + 9 x 4 = 3,012 um tall. If the core is
less tall than that, the tile pairs move to the south end of the crossbar
strip and the column of 8 bank pairs is at least 2,409 um tall.

The crossbar strip, about 500 um wide, lies east of the column. It carries
the 8 bank buses of 64 bits north and south with their repeaters, and the 32
lanes' bank selects and word buffers at each lane's height. Only a 16-bit
group and a 4-bit read pointer then cross between the strip and each lane,
instead of the 512 wires of the bank buses. The lanes fill the east
side, lane 0 at the south end and lane 31 at the north end, next to their
head ports. The register port, the register file, the mask unit, the reset
synchronizers and the clock entry sit along the south edge.

Pins
~~~~

==================================  ===========================================
Ports                               Edge
==================================  ===========================================
``ras_*``                           West, at the heights of the bank channels
``hd_valid``, ``hd_ready``,         East, in lane order with lane 0 at the
``hd_bar``, ``hd_data``             south end, each lane's pins together
``hd_fire``                         East, in the middle
``reg_*``, ``scan_*``,              South
``test_mode``, clocks, resets
==================================  ===========================================

Metal5 is the only signal layer over a memory, so the raster pins sit only
at channel heights, where the lower layers are open as well. Slice ``j`` of
the beat feeds bank pairs ``j`` and ``j + 4``, so its lower 32 bits enter at
channel ``j`` and its upper 32 bits at channel ``j + 4``. Every port has a
buffer next to its pin.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals use Metal1 to Metal5. The memories block Metal1 to Metal4, and
Metal5 over the column carries the east-west runs out of it. Power uses the
Metal1 rails, vertical TopMetal1 straps and horizontal TopMetal2 straps. The
memories' supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are upright
Metal4 stripes. Rather than a full-length via stack along each pin, a few
short Metal5 bars cross each memory, with vias only where a bar meets a pin
of its own net, and join TopMetal1 above. Most Metal5 tracks over the column
therefore stay free for signals. TopMetal2 lines wider than
5 um keep 5 um apart wherever they run side by side for more than 50 um, in
straps and rings alike, as the kit's rule TM2.bR asks. Static IR drop is held
to 3% on each rail. The drop near the memories rests on their abstract view
and on their typical power data, so that figure is an estimate.

Timing budgets
--------------

The budgets below are for the slow corner with the 5% derate. The memory
figures come from the kit's slow-corner Liberty of the memory, and the wire
figures are estimates until the first placement.

==================================  ===================================================
Path                                Budget
==================================  ===================================================
R1 to R2, memory read               Clock to output 5.15 to 5.46 ns, about 5.7 ns
                                    derated, less about 0.7 ns of clock advance, then
                                    one AND-OR select and under 0.3 ns of wire. About
                                    0.5 ns of slack is left at 156 MHz.
R3 to R4, crossbar                  Up to about 3.3 mm of buffered wire and an 8 to 1
                                    select, estimated at 4.2 ns derated, in one cycle
Write data into a memory            Hold of up to 1.2 ns against an advance worth about
                                    0.7 ns, so one delay cell on each write-data net
                                    (512 cells in the line buffer, about 0.008 mm2)
Raster input                        60% of the period, less uncertainty, to the first
                                    register
Head outputs                        50% of the period from the head port register
Register port                       55% of the reg_clk period
Clock gate enable                   One period less the root-to-leaf insertion delay,
                                    and for the lane's data-word gates half the period
                                    from ``hd_ready`` less that delay
==================================  ===================================================

The base revision is repaired with 0.26 ns of setup margin, the difference
between the two periods, wherever that costs little, so that the
raised-clock rounds have few cells to touch.

Sizes and margins
-----------------

The outline limit sets the area budget. The largest legal die is 7 mm2, or
2.160 mm by 3.240 mm. With the core about 5 um inside the die on each side,
its core is about 6.94 mm2, and 56% of that is 3.88 mm2. Less the 20
memories (784.48 um by 118.78 um, 0.0932 mm2 each, 1.864 mm2 in all), it
holds at most about 2.02 mm2 of synthesized standard cells with scan flops. The budget is
set at about 1.95 mm2, which puts the die near 6.86 mm2 and leaves about 4%
of cell area for the RTL to grow between the first synthesis and RTL freeze.
The statement of work, section Implementation requirements, estimates
1.9 mm2.

The first synthesis gave 116,970 cells, 20,318 flops and 1.880 mm2 of
standard cells, or 2.175 mm2 with scan flops. That was over the budget, and a
core at 56% would have been 7.2 mm2. Nearly every stored bit had a hold
multiplexer in front of it, and the current and next seam rows alone were
3,968 flops. The word-buffer slots, the seam rows and the lanes' data words
therefore load through leaf clock gates (see Clock gating), and each seam
keeps one row register (see Mask rows). Synthesis now gives the figures
below, and run record R01, First synthesis and the area cut, gives the split
and the lane widths that were tried.

==================================  ============  ============
Figure                              First         Now
==================================  ============  ============
Cells                               116,970       86,027
Flops                               20,318        19,167
Clock gates                         46            269
Standard cells (mm2)                1.880         1.586
With scan flops (mm2)               2.175         1.864
==================================  ============  ============

A scan flop with reset (sg13g2_sdfrbpq_1) is 63.5 um2, so the 19,167 flops
take about 1.22 mm2 as scan flops, and the logic and clock gates about
0.65 mm2. That leaves about 0.09 mm2 of the budget, or 4%, for the repeaters
and hold delay cells that placement adds and for changes up to RTL freeze.

.. list-table::
   :header-rows: 1

   * - Part
     - Flops
   * - Word buffers in the strip, 4 x 64 a lane, with the bank selects and
       the read schedule
     - 9,430
   * - Lanes, 104 each: head port, previous group, mask of the next beat,
       pointers and counts
     - 3,330
   * - Seam rows, 64 for each of 31 seams
     - 1,984
   * - Channels: capture after the half select, launch, write data, address
       and control
     - 1,710
   * - Register port and register file
     - 1,710
   * - Raster input, line setup, mask unit, fire, read control, resets
     - 940
   * - Total, counted from the RTL
     - about 19,100

The column of 10 pairs fits when the core is at least 3.05 mm tall, that is
at least 6.19 mm2, which at 56% takes 1.60 mm2 of cells or more. With fewer
cells the tile pairs move to the crossbar strip. With 1.864 mm2 of cells the
core is about 6.66 mm2, or 2.11 mm by 3.16 mm, so the column fits. The
column and the strip then leave about 0.8 mm of width for the lanes, and
each lane gets a band about 100 um tall, level with its stretch of the east
edge. At the full budget the core is about 2.13 mm by 3.20 mm.

The lane width stays at 32 (see Lane width).

RTL freeze
----------

The RTL is frozen at commit 4957dd7. From then on an RTL change needs a
reason from a sign-off report, a review finding or a failing test, recorded
in ``runs/``. The outline is frozen with it, and the floorplan step now
takes these figures instead of sizing the core from the netlist.

==================================  ========================================
Figure                              Value
==================================  ========================================
Die                                 2116.32 x 3175.20 um, 6.7197 mm2
Height over width                   1.5003
Core                                2106.72 x 3160.08 um, 6.6574 mm2
Core margins                        4.80 um east and west, 7.56 um north
                                    and south (two rows)
Cells with scan flops               1,862,886 um2 (85,567 cells, 19,167
                                    flops counted as scan flops)
Memories                            1,863,611 um2 (20)
Starting utilization                55.98%
==================================  ========================================

The cell area is that of the synthesized netlist of the frozen RTL, with
every flop counted at the area of the scan flop that replaces it after the
floorplan, as the floorplan step computes it.

Raised clock
------------

After base sign-off the core clock goes to 156 MHz in at most three ECO
rounds on the routed database, as the statement of work, section Change
order: raised clock, sets out. RTL, netlist function, floorplan, macro
placement, pins and clock-tree topology stay frozen. A round may resize,
buffer or move cells on at most 4% of the instances, is proved equal to the
frozen RTL, and is signed off under its own configuration ``hsu_156``. Every
budget above is a fraction of the period and scales with it, and the idle
power limit holds in both revisions.

The rounds start from the routed base database that ``make final`` builds at
commit 1ff09ed (``build/hsu/flow/results/ihp-sg13g2/hsu/base/6_final.odb``,
with its DEF in ``build/hsu/final/hsu.final.def``). The base RTL and scripts
stay as they are, so that ``make final`` rebuilds that database exactly.
Three builds of that commit (sign-off run S06 records them) gave the same DEF
byte for byte, and a layout comparison of two of their GDS files found no
difference.
Each round is a script in ``eco/`` that ``make eco`` applies to a copy of the
database before it, and its results stand in ``build/hsu_156/roundN``.

The 4% budget is counted in instances of the frozen database without filler
and tap cells, 108,975 on this base (the 20 memories included), so at most
4,359 instances may be touched. Every instance that a round adds, removes,
resizes or moves counts, summed over all rounds, and one that is both resized
and moved counts twice, as sign-off's frozen check counts it. Each round
writes its own count and the running total into its ``summary.txt``, and
``signoff/hsu_156.toml`` holds the total as a goal.

Round 1 is planned from the worst paths of the base at 6.4103 ns. Only setup
at the slow corner comes within 0.1 ns of failing there: the lanes' head-data
registers and the mask unit's address registers. The round repairs setup at
the slow corner to a guard band of 0.13 ns in the flow's view, the 0.1 ns
wanted at sign-off plus the 0.031 ns by which sign-off read an endpoint below
the flow on the R16 layout, a few cells at a time. It repairs hold only where
it falls below the base's own worst, and it leaves every other path as the
base has it.
