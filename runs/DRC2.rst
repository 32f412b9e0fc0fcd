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
built, in the clone of commit f8fc6bb that MS4 used, and on the grade bank
GB7, one run at a time at three jobs::

    signoff run signoff/LEVEL.toml --only drc --seed N -j 3 --out build/drc_seeds/LEVEL_sN

Every run read the GDS of the default-seed run listed with it: MS4's own
sign-off runs of the three released configurations and W35 on GB7 (the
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
==========  ==================  ============  ================  =====

2. Not run
==========

* Further seeds of the released tops (3 and on) were not run, for the
  hours that each takes at three jobs.
* The grade top was checked only at the default seed, in its sign-off run
  (record G3).
