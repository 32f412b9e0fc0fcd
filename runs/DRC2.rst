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

3. Seeds 2 to 6 on the layouts of MS5 and MG1 (DRC4)
=====================================================

DRC4 ran the ``drc`` check alone on the layouts that runs MS5 and MG1
built from clean clones of commit 3452e2b, on a newer machine, with each
clone's own sign-off run for the default seed (record MS5). The views of
these layouts equal the committed ones, so they are the layouts of release
1.0 and of GT6. Each GDS carries the date it was written, which is why its
SHA-256 differs from DRC2's, and the stock markers and new windows of every
seed that DRC2 also ran came out the same. The bank ran at six jobs, the
tops at four to six jobs, two or three runs side by side::

    signoff run signoff/LEVEL.toml --only drc --seed N -j 5 --out build/drc_seeds/LEVEL_sN

=============  ==========  =======  =======  ===========  =======  =============  ========
Level          GDS         Seed     Windows  New windows  Markers  Stock markers  Time (s)
=============  ==========  =======  =======  ===========  =======  =============  ========
bank           6fa3437c    default  36       36           0        14,661         W43
bank           6fa3437c    2        36       16           0        15,585         281
bank           6fa3437c    3        36       11           0        16,359         286
bank           6fa3437c    4        36       3            0        16,907         324
bank           6fa3437c    5        36       4            0        15,681         371
base top       5d797d21    default  141      141          0        98,214         W44
base top       5d797d21    2        141      69           0        97,170         1,023
base top       5d797d21    3        141      51           0        98,406         962
base top       5d797d21    4        141      46           0        99,259         972
base top       5d797d21    5        141      43           0        100,695        991
base top       5d797d21    6        141      44           0        96,205         856
ECO top        01186e99    default  141      141          0        98,731         W45
ECO top        01186e99    2        141      68           0        97,659         1,213
ECO top        01186e99    3        141      52           0        98,889         1,161
ECO top        01186e99    4        141      46           0        99,746         968
ECO top        01186e99    5        141      43           0        101,178        985
ECO top        01186e99    6        141      43           0        96,450         863
grade top      4fa2aa3b    default  141      141          0        99,035         W42
grade top      4fa2aa3b    2        141      73           0        98,698         944
grade top      4fa2aa3b    3        141      52           0        100,159        929
grade top      4fa2aa3b    4        141      44           0        100,432        983
grade top      4fa2aa3b    5        141      42           0        101,297        991
grade top      4fa2aa3b    6        141      43           0        97,843         866
=============  ==========  =======  =======  ===========  =======  =============  ========

In every run the GDS matched the database (``gds/wires`` and ``gds/cells``
pass), and no marker was found. The windows covered in all are given in the
next table, the grade bank's from DRC3.

==========  ==================  ============  ================  =====
Level       Windows on the die  Seeds         Distinct windows  Share
==========  ==================  ============  ================  =====
bank        144                 default, 2-5  70                49%
base top    703                 default, 2-6  394               56%
ECO top     703                 default, 2-6  393               56%
grade bank  144                 default, 2-5  76                53%
grade top   703                 default, 2-6  395               56%
==========  ==================  ============  ================  =====

Each further seed of a top adds about 43 windows, fewer with each seed, so
full coverage by the sample would take many more runs of some 16 minutes.

4. Seeds up to 21 on the layouts of release 1.1 (DRC5)
======================================================

DRC5 ran the ``drc`` check alone on the grade's layouts that release run
MS6 built in the clone of commit dd76aa7 (record MS6), with the default-seed
clips of MS6's own sign-off runs W48 and W49, after MS6 had ended. The
grade bank's seeds 2 to 12 ran again there, since DRC3's clips were not
kept; seeds 2 to 5 gave DRC3's stock markers. The grade top's seeds 2 to 6
are DRC4's clips of MG1's GDS (SHA-256 4fa2aa3b), whose cells and shapes
``scripts/gds_compare.py`` found the same as MS6's (0f51a820). The tops ran
four at a time at three jobs each, the banks three at a time at one or two
jobs, beside one another::

    signoff run signoff/LEVEL.toml --only drc --seed N -j 3 --out build/drc_seeds/LEVEL_sN

New windows are counted by ``scripts/drc_windows.py`` over the runs in the
order of the table.

=============  ==========  =======  =======  ===========  =======  =============  ========
Level          GDS         Seed     Windows  New windows  Markers  Stock markers  Time (s)
=============  ==========  =======  =======  ===========  =======  =============  ========
grade bank     037a961c    default  36       36           0        14,515         W48
grade bank     037a961c    2        36       20           0        15,909         1,475
grade bank     037a961c    3        36       11           0        16,976         1,515
grade bank     037a961c    4        36       4            0        17,388         1,581
grade bank     037a961c    5        36       5            0        15,607         1,421
grade bank     037a961c    6        36       3            0        16,251         748
grade bank     037a961c    7        36       7            0        15,634         699
grade bank     037a961c    8        36       3            0        16,182         1,482
grade bank     037a961c    9        36       2            0        16,985         1,481
grade bank     037a961c    10       36       1            0        15,921         1,528
grade bank     037a961c    11       36       1            0        16,071         1,495
grade bank     037a961c    12       36       2            0        16,277         1,501
grade top      0f51a820    default  141      141          0        99,035         W49
grade top      4fa2aa3b    2        141      73           0        98,698         DRC4
grade top      4fa2aa3b    3        141      52           0        100,159        DRC4
grade top      4fa2aa3b    4        141      44           0        100,432        DRC4
grade top      4fa2aa3b    5        141      42           0        101,297        DRC4
grade top      4fa2aa3b    6        141      43           0        97,843         DRC4
grade top      0f51a820    7        141      34           0        100,815        1,459
grade top      0f51a820    8        141      30           0        100,787        1,450
grade top      0f51a820    9        141      21           0        98,982         1,459
grade top      0f51a820    10       141      24           0        102,710        1,636
grade top      0f51a820    11       141      20           0        100,597        1,550
grade top      0f51a820    12       141      22           0        101,188        1,572
grade top      0f51a820    13       141      25           0        100,539        1,576
grade top      0f51a820    14       141      12           0        101,813        1,526
grade top      0f51a820    15       141      12           0        99,287         1,468
grade top      0f51a820    16       141      14           0        98,925         1,488
grade top      0f51a820    17       141      12           0        99,062         1,467
grade top      0f51a820    18       141      5            0        100,624        1,540
grade top      0f51a820    19       141      8            0        100,009        1,531
grade top      0f51a820    20       141      4            0        99,009         1,428
grade top      0f51a820    21       141      7            0        99,124         1,506
=============  ==========  =======  =======  ===========  =======  =============  ========

In every run the GDS matched the database (``gds/wires`` and ``gds/cells``
pass), and no marker was found. The windows covered in all:

==========  ==================  ==============  ================  =====
Level       Windows on the die  Seeds           Distinct windows  Share
==========  ==================  ==============  ================  =====
grade bank  144                 default, 2-12   95                66%
grade top   703                 default, 2-21   645               92%
==========  ==================  ==============  ================  =====

The top's new windows fell from about 43 a seed at seeds 2 to 6 to 4 to 8
at seeds 18 to 21, and the bank's to 1 or 2 from seed 8, so the draw
returns to windows already checked: the bank's 49 and the top's 58 windows
that remain were not reached, and more seeds would add few of them.

5. Seeds up to 12 on the layouts of release 1.0 rebuilt (DRC6)
==============================================================

DRC6 ran the ``drc`` check alone at three jobs on the layouts that run MS9
built in the clone of commit 6ce602f (record MS8), whose final DEF, netlist
and hand-off sets equal MS7's, with the default-seed clips of MS9's own
sign-off runs, up to five runs at a time, beside MS8 at first::

    signoff run signoff/LEVEL.toml --only drc --seed N -j 3 --out build/drc_seeds/LEVEL_sN

DRC4's clips were not kept, so seeds 2 to 6 ran again; they gave DRC4's
stock markers and new windows on all three layouts. Two queues of runs
overlapped: a second start of seeds 7 and 8 was
refused by sign-off as the folder was in use, and it left the first run's
result in place; the second starts of the base top's seed 11 and the ECO
top's seed 10 were stopped part way, so those two seeds are not counted.
Every counted run passed ``drc`` with no marker; the GDS matched the
database.

==========  ==================  =====================  ================  =====
Level       Windows on the die  Seeds                  Distinct windows  Share
==========  ==================  =====================  ================  =====
bank        144                 default, 2-10          90                62%
base top    703                 default, 2-10, 12      526               75%
ECO top     703                 default, 2-9, 11, 12   516               73%
==========  ==================  =====================  ================  =====

New windows a seed fell to 2 or 3 on the bank from seed 8 and to about 20
on the tops from seed 9. Stock markers per top seed lay between 96,205 and
101,178.

6. Not run
==========

* On the layouts of release 1.0, 54 of the bank's 144 windows, 177 of the
  base top's 703 and 187 of the ECO top's 703 have never been checked
  (DRC6).
* 49 of the grade bank's 144 windows and 58 of the grade top's 703 have
  never been checked.
