S11 Record and release runs of release 1.2
==========================================

Record of round 3's count of touched cells
------------------------------------------

Round 3 of the raised revision (run E4, commit 1ecd07b) touches 432 cells over three rounds, where
``runs/signoff.csv`` held the 183 of round 2. The whole run S10g failed ``record`` on that figure
alone; every other recorded figure lay within the record's 2%. On commit 56a213f, in the main
build, sign-off renewed that figure only:

.. code-block:: text

   signoff run signoff/hsu_156.toml -D cells=0.1.4 --only frozen,goals --record --out build/fa/so/R156_0.1.4
   signoff run signoff/hsu_156.toml -D cells=0.1.3 --only frozen,goals --record --out build/fa/so/R156_0.1.3

Each run passed ``frozen`` (6 of 6, 142 s) and wrote ``eco_cells_touched=432`` for
``hsu_156-0.1.4`` and ``hsu_156-0.1.3`` (runs S11a, S11b). With ``--only``, ``goals`` could not
judge its bench and area goals (their figures come from checks that were left out) and ``record``
reported the pending row as having nothing under it; neither run is a judgement. The pending row was
then removed, and ``signoff run signoff/hsu_156.toml -D cells=0.1.4 --only lock,design`` still
passed (2 of 2 and 14 of 14 items). The other recorded figures of the raised revision stay those of
round 2 (run S08); S10g compared round 3's with them and found each within 2%.
