.. ============================================================================
.. DRC2.rst
.. DRC of the released layouts and the grade bank on further window samples
.. ============================================================================

===========================================================================
DRC2: DRC of the released layouts and the grade bank on further samples
===========================================================================

1. Runs
=======

DRC1 ran further seeds on the working folder's 1.0 layouts, which were not
MS4's. DRC2 ran the ``drc`` check alone on the layouts that release run MS4
built, in the clone of commit f8fc6bb that MS4 used, on the grade bank GB7
at three jobs and on the grade top GT5 at six, one run at a time::

    signoff run signoff/LEVEL.toml --only drc --seed N -j 3 --out build/drc_seeds/LEVEL_sN

Every run read the GDS of the default-seed run listed with it: MS4's own
sign-off runs of the three released configurations, W35 on GB7 and W37 on
GT5 (the
SHA-256 of each GDS begins as given in the table). Distinct windows were
counted by ``scripts/drc_windows.py`` over the runs' window clips. It takes
two clips as one window when every layer holds the same number of shapes
with the same extent, and it fails when two clips of one run match. On
MS4's bank it gave 36, 16 and 11 new windows for the default seed and seeds
2 and 3, as DRC1 counted on a layout of the same flow.

=============  ==========  =======  =======  ===========  =======  =============  ========
Level          GDS         Seed     Windows  New windows  Markers  Stock markers  Time (s)
=============  ==========  =======  =======  ===========  =======  =============  ========
bank           ecb2a3b6    default  36       36           0        14,661         MS4
bank           ecb2a3b6    2        36       16           0        15,585         862
bank           ecb2a3b6    3        36       11           0        16,359         968
base top       9b9270e6    default  141      141          0        98,214         MS4
base top       9b9270e6    2        141      69           0        97,170         2,663
ECO top        6ca74124    default  141      141          0        98,731         MS4
ECO top        6ca74124    2        141      68           0        97,659         2,712
grade bank     eda0e48d    default  36       36           0        14,515         W35
grade bank     eda0e48d    2        36       20           0        15,909         869
grade bank     eda0e48d    3        36       11           0        16,976         1,048
grade top      0f917c77    default  141      141          0        99,035         W37
grade top      0f917c77    2        141      73           0        98,698         1,409
=============  ==========  =======  =======  ===========  =======  =============  ========

Markers are ``drc_violations``. Stock markers lie in the rules that stock
blocks break too (12 in the bank, 15 in the top), which sign-off does not
judge. In every run the GDS matched the database (``gds/wires`` and
``gds/cells`` pass) and the deck ran 258 rules. No marker was found.

The windows covered in all are given in the next table.

==========  ==================  ============  ================  =====
Level       Windows on the die  Seeds         Distinct windows  Share
==========  ==================  ============  ================  =====
bank        144                 default, 2-3  63                44%
base top    703                 default, 2    210               30%
ECO top     703                 default, 2    209               30%
grade bank  144                 default, 2-3  67                47%
grade top   703                 default, 2    214               30%
==========  ==================  ============  ================  =====

2. Seeds 4 and 5 on the rebuilt grade bank (DRC3)
==================================================

DRC3 ran the ``drc`` check alone at four jobs on the grade bank as rebuilt
on a new machine (GDS SHA-256 c61743b9, whose timing
views and abstract equal the committed ones of GB7), with the default-seed
clips of its sign-off run W38. Seeds 2 and 3 were run again on it, since the
earlier clips were on the old machine, and gave the same stock markers and
new windows as on eda0e48d.

=============  ==========  =======  =======  ===========  =======  =============  ========
Level          GDS         Seed     Windows  New windows  Markers  Stock markers  Time (s)
=============  ==========  =======  =======  ===========  =======  =============  ========
grade bank     c61743b9    default  36       36           0        14,515         W38
grade bank     c61743b9    2        36       20           0        15,909         994
grade bank     c61743b9    3        36       11           0        16,976         873
grade bank     c61743b9    4        36       4            0        17,388         932
grade bank     c61743b9    5        36       5            0        15,607         805
=============  ==========  =======  =======  ===========  =======  =============  ========

No marker was found. The five seeds cover 76 of the bank's 144 windows
(53%); seeds 4 and 5 added 9, so the draw returns mostly to windows already
checked, and further seeds add little.

3. Not run
==========

* Further seeds of the released tops (3 and on) were not run, for the
  hours that each takes at three jobs.
* The grade top's seed 2 ran on GT5, whose closing ECO GT6 later redid.
