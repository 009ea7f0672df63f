S07 Release runs of both revisions
==================================

After run S06, ``signoff run signoff/hsu.toml --release`` and then
``signoff run signoff/hsu_156.toml --release`` ran whole in the clean clone
of S06, at commit 86afa2c (later commits change only records and
documents), on the layouts that S06 judged. A release run applies the
release bars, compares the main figures with ``runs/signoff.csv``, and
passes only when nothing is open.

The base run took 18 minutes (23:10 to 23:28 UTC)::

    PASS  drc          3 of 3 items passed, 1052 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hsu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The raised run took 20 minutes (23:28 to 23:48 UTC)::

    PASS  frozen       6 of 6 items passed, 463 s
    PASS  drc          3 of 3 items passed, 1095 s
    PASS  lvs          10 of 10 items passed, 1162 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hsu_156: 31 passed; not applicable: rebuilt, levels, faults

Both records matched S06's figures, so every slack, power and area figure
of S06 stands for the release.

Release 1.0 of Lourmarin-HSU is the commit that records these two runs. It
holds both revisions: the base at 150 MHz (``signoff/hsu.toml``, ``make
final``) and the raised clock at 156 MHz (``signoff/hsu_156.toml``, ``make
eco``). What sign-off does not check stays as run S06 lists it: density and
fill, the inside of the memories, glitch power and dynamic IR drop.
