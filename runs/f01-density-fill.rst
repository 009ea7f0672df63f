F01 Density fill of the final layouts
=====================================

Release 1.0 went out without fill, and the kit's density rules had never been run on the block. Its
base GDS fails them: the kit's density deck (``density.drc`` from its installed place, run with
KLayout on build/hsu/final/hsu.gds) gives 122 markers: the global minimum density of Activ (AFil.g,
35%), of Metal1 to Metal5 (M1.j to M5.j, 35%) and of TopMetal1 and TopMetal2 (TM1.c, TM2.c, 25%),
and 114 markers of the 800 um window minimum of Metal1 to Metal5 (M1Fil.h to M5Fil.h, 35 of them on
Metal5 over the memory column).

Fill step
---------

``make fill`` writes ``hsu.filled.gds`` beside the GDS of each revision's last ECO round
(``scripts/fill.mk``). ``scripts/fill/fill.py`` reads the GDS with KLayout's Python module, fills each
layer over the whole block in a job of its own, 4 at a time, and merges the fill into the top cell on
datatype 22 of each layer. Every size, spacing
and keep-out is read at run time from the rule values that the kit's DRC decks use
(``libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json``). Metal fill keeps the rule's
least spacing to drawn metal (MFil.c, 0.42 um) and fills from 5 um squares down to 1 um strips,
since the kit's own 5 x 2 um pattern alone reached only 29% on Metal2. A wider spacing does not reach
the 35% minimum on this block: counted over the drawn metal and the fill, 0.7 um gave 33.6% on Metal2
and 33.5% on Metal3, and 1.0 um gave 29.4% and 30.8%. The minimum fill width is typed in as 1.0 um
(MFil.a1), as the kit's full deck and layout rules give it, since the rule values file carries 2.0. Activ and GatPoly fill stay
out of every cell and memory. Metal5 is also filled over the memories, which draw nothing above
Metal4: kept clear, the 800 um windows over the memory column held 15% Metal5 against the 25% of
M5Fil.h. A GDS takes about two minutes.

The kit's own fill scripts (``filler.py`` and its macros) fill only inside a seal ring, which a
block has not: every fill area of the macros is cut from the holes of the seal ring layer (39/0), and
a run of the metal steps on the block drew no fill in 3 minutes. The flow's fill (``fill.json`` for OpenROAD's ``density_fill``) covers the metals
alone and puts the fill into the database, where sign-off would count it as routing.

The first version placed some fill shapes closer than 0.42 um to each other, where the pattern of
one piece of free area met that of the next (0.395 um on Metal1, 0.414 um on Metal2). Sign-off's
extra rules, run on a trial configuration on the release 1.0 base with that fill, found them as 435
markers of M1Fil.b to M5Fil.b. The committed version takes every shape that comes too close to
another out again. Two further trial runs of the decks on that version did not finish: the machine ran out of memory
in the first (run S08), and the second was stopped to leave memory to the judgements of S08. The
fill of the committed version was first judged in S08.

Result
------

.. list-table:: Fill of the base revision's round 1 (run S08, ``hsu.filled.log``)
   :header-rows: 1

   * - Layer
     - Fill shapes
     - Fill area, share of the block
   * - Activ
     - 10,927
     - 2.2%
   * - GatPoly
     - 1
     - 0.0%
   * - Metal1
     - 169,587
     - 17.3%
   * - Metal2
     - 294,082
     - 22.3%
   * - Metal3
     - 218,522
     - 16.8%
   * - Metal4
     - 164,525
     - 17.5%
   * - Metal5
     - 286,014
     - 42.7%
   * - TopMetal1
     - 24,836
     - 27.4%
   * - TopMetal2
     - 24,694
     - 27.3%

The raised revision's fill is within 0.1% of these figures. The global densities that the kit's
density deck gives on the release 1.0 base, before and after its fill:

.. list-table:: Global density, % (limits: Activ 35 to 55, GatPoly 15 or more, metals 35 to 60, top metals 25 to 70)
   :header-rows: 1

   * - Layer
     - Before
     - After
   * - Activ
     - 34.00
     - 36.22
   * - GatPoly
     - 23.27
     - 23.27
   * - Metal1
     - 28.42
     - 45.67
   * - Metal2
     - 15.72
     - 37.97
   * - Metal3
     - 21.00
     - 37.74
   * - Metal4
     - 22.61
     - 40.13
   * - Metal5
     - 9.27
     - 51.93
   * - TopMetal1
     - 9.83
     - 37.21
   * - TopMetal2
     - 13.17
     - 40.47

With the fill, the kit's density deck
gives no marker on the release 1.0 base or on raised round 1, and sign-off's DRC of run S08 ran 862 KLayout rules with
density on each revision's filled GDS, the extra rules included, and found none; its LVS passed on
the same file.

What stays open
---------------

GatPoly fill holds a single shape, since the rows leave no free area of its least size, and no rule
asks for more. The fill's coupling is not in sign-off's extraction, and a grounded estimate of it
costs setup up to 0.26 ns (run F02). Since a wider spacing to the signal wires misses the density
minimum, the block must be timed with the fill in its extraction and closed on it before tape-out.
