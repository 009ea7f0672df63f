R16 N-well clearance and the corners' capacitance after routing
===============================================================

Two misses of sign-off run S02 were taken into the layout flow (commit
2005f29): the NW.b1 marker at a memory edge, and two repeaters over their
300 fF load limit at the slow corner.

N-well clearance
----------------

The floorplan now finds, for each memory, the first row of its channel that
the 2 um row cut leaves. Where that row's n-well faces the memory (MX above a
memory's top edge, R0 below a bottom edge) at under 2.5 um, the memory moves
away from its channel by what it lacks, into the 8 um gap between pairs. Only
the lower memory of bank pair 3 moved, by 0.50 um, since its channel's first
row had stood 2.00 um away with its n-well facing, where S02 had put the
marker. No row leaves the channels, unlike both fixes of R14.

The floorplan check now fails on a row whose n-well faces a memory edge at
under 2.5 um. On the placed layout of R14 it failed with ``ROW_451 MX at 2.00
um``, and on this run's it passes.

Capacitance of the corners
--------------------------

The repair after detailed routing and the flow check extracted the routes and
timed both corners with the nominal capacitance, while sign-off times the slow
corner with 1.12 times it and the fast corner with 0.88 times it. Both now
write the extracted SPEF and read a copy for each corner whose capacitance
unit carries that factor. The load repair runs before and after the timing
repairs on those corners.

Two trial builds (``make final BUILD=build/t1`` at 8 threads) were judged by
``signoff run --only slack,electrical`` on a copy of the configuration that
points at the trial's files.

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow setup, slow (ns)
     - Sign-off setup, slow (ns)
     - Sign-off electrical
   * - Memory moved, and a load repair with a 12% margin on nominal wires
     - +0.327
     - +0.017
     - 1 pin over, rebuffer22359/X 326.4 fF (a repeater that the
       timing repair had made smaller after the load repair)
   * - Memory moved, and the repairs on the corners' capacitance
     - +0.286
     - +0.295
     - pass

With the corners read as sign-off reads them, the flow's slack comes within
10 ps of sign-off's, where it had read 0.31 to 0.40 ns better before. The
routed repair then mended 4 setup endpoints (18 cells made larger) and added
3,278 hold buffers at the fast corner, where the smaller capacitance makes
hold paths faster.

The main build (``make final``, commit 2005f29) gave the same DEF as the
second trial. Its global route overflows by 1 track on Metal4 at (792, 1778)
um, at the south-east corner of bank pair 3's upper memory, where the channel
that the move made 0.50 um taller meets the column's edge. Detailed routing
left no violation. Sign-off runs S03 and S05
judged this layout.
