R14 Via resistance and the rows at the memory edges
===================================================

Two findings of sign-off run S01 were taken into the layout flow on top of
R13 (commit cea8722): the flow's timing read faster than sign-off's, and one
NW.b1 marker stood between a memory's edge and the first row of its channel.

Via resistance
--------------

S01 read setup -0.232 ns at the slow corner on the layout where the flow had
read +0.111 ns. The platform's wire values set every via to a tenth of the
technology LEF's resistance (Via1 to Via4 at 2 ohms against 20), and the
database keeps that value, so the flow's extraction gave a quarter of the
resistance that sign-off extracts. With the kit's values restored before
extraction, the hand-off view extraction came within 0.6% of sign-off's
capacitance and 0.4% of its resistance. The repairs behind the clock tree, at
global route and after detailed routing, and the flow check, now set every cut
layer back to the kit's value first (``flow/via_resistance.tcl``).

Rows at the memory edges
------------------------

The NW.b1 marker (p-well under 1.8 um between n-wells on different nets) lay
between the top edge of a memory in FS and the first row above it, 2 um away,
whose orientation puts its n-well at its lower edge. Two fixes were tried on
the flow of R13 with the via resistances restored (``make final`` at 8
threads, trial builds):

.. list-table::
   :header-rows: 1

   * - Trial
     - Global-route overflow (tracks)
     - Setup slow (ns)
     - Hold slow, fast (ns)
   * - Halo 2 um (R13 as it stands)
     - 0
     - +0.751
     - +0.110, +0.064
   * - Halo 4 um above and below every memory
     - 5
     - +0.720
     - +0.193, +0.086
   * - Halo 2 um, and the 5 rows whose n-well faces a memory edge within
       4 um cut clear of the memory
     - 67
     - +0.587
     - +0.045, +0.054

Both fixes take rows out of the channels, whose cells then spill out of the
mouths; the tightest global-route cell in both was at (763, 1080) um, the
mouth of bank pair 0's channel. Zero overflow was kept, so the flow stays at
the 2 um halo and the NW.b1 marker stays open in ``signoff/pending``. A fix
that keeps the rows, such as placing each memory so that the row beside its
edge has its n-well on the far side, is the next candidate.

The main build (``make final``, commit 2686e7b) has global-route overflow 0,
setup +0.751 ns at the slow corner and +2.219 ns at the fast one, hold
+0.110 and +0.064 ns, and no router violation, by the flow check with the
kit's via resistances.
