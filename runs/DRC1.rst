.. ============================================================================
.. DRC1.rst
.. DRC of release 1.0 on further window samples
.. ============================================================================

==================================================
DRC1: DRC of release 1.0 on further window samples
==================================================

1. Runs
=======

On ASAP7, sign-off's ``drc`` check holds the whole GDS to the database and
then runs the flow's KLayout deck on a sample of the die's 10 um windows:
36 of the bank's 144 and 141 of the top's 703. The default seed draws the
same sample on every run of a layout, so the windows that it leaves out are
never checked. DRC1 ran the check alone with seeds 2, 3 and 4 on the bank
and top layouts in ``build/nxu_bank`` and ``build/nxu_top``, one run at a
time at three jobs::

    signoff run signoff/nxu_bank.toml --only drc --seed N -j 3 --out build/drc_seeds/nxu_bank_sN
    signoff run signoff/nxu_top.toml --only drc --seed N -j 3 --out build/drc_seeds/nxu_top_sN

The bank's GDS (SHA-256 ``6f362928...``) is the one in the stored
default-seed report ``build/signoff/nxu_bank/report.json``, which is
counted as seed 0 below. The top's GDS (``28b913e0...``) differs from the
one in the stored default-seed top report (``59ffa44e...``), so that
report is not counted.

Every run passed. The top's run at seed 4 printed::

    PASS  drc          3 of 3 items passed, 2703 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x28
            note: the deck ran on 141 of the die's 703 windows; --seed draws others
            note: 74544 markers lie in 15 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL nxu_top (not signed off): 1 passed; not run: lock, design, ...

The runs are listed in the next table. New windows are those that no
earlier row of the same level checked. Markers are ``drc_violations``,
and stock markers are those in the rules that stock blocks break too
(12 rules in the bank, 15 in the top), which are not judged.

========  ====  =======  ===========  =======  =============  ========
Level     Seed  Windows  New windows  Markers  Stock markers  Time (s)
========  ====  =======  ===========  =======  =============  ========
bank      0     36       36           0        14,661         871
bank      2     36       16           0        15,585         780
bank      3     36       11           0        16,359         1,033
bank      4     36       3            0        16,907         868
top       2     141      141          0        72,647         2,551
top       3     141      70           0        73,720         3,190
top       4     141      57           0        74,544         2,703
========  ====  =======  ===========  =======  =============  ========

In every run the GDS matched the database (``gds/wires`` and ``gds/cells``
pass), and the deck ran 258 rules.

2. Windows covered
==================

The report gives only the number of windows. The run's ``drc`` folder
holds each window as a GDS clip of its own (``windowN.gds``, with its
``.lyrdb`` and log), numbered in the order of the run. The place of each
clip was read from the extent of its shapes on M2 and above, as a column
and row of a grid of 9 by 16 windows on the bank (9.684 x 9.771 um) and 37
by 19 on the top (9.806 x 9.734 um). Every clip fell in exactly one place,
and clips of the same place in different seeds held the same shapes.

The distinct windows checked over all seeds are given in the next table.

=====  ==================  =========  ===================  =====
Level  Windows on the die  Seeds      Distinct windows     Share
=====  ==================  =========  ===================  =====
bank   144                 0, 2 to 4  66                   46%
top    703                 2 to 4     268                  38%
=====  ==================  =========  ===================  =====

Each further seed added fewer new windows to the bank (16, 11, 3). The
top's samples lie mostly in rows 16 to 18 (from y = 155.7 um), which hold
the strip above the banks. These rows hold 77, 74 and 75 of the 141 windows
of seeds 2, 3 and 4, and 96 of their 111 windows were checked over the three
seeds.

3. Not run
==========

* The ECO top was not checked. The working folder holds no ECO layout, and
  the run at seed 2 stopped at once with ``error run: files.odb: there is
  no file build/nxu_top_eco/final.odb`` and ``SIGNOFF FAIL``.
* Seed 5 was not run on either level. The runs were stopped after three
  hours, when seed 4 of the top ended.
* The top's default seed was not run on this layout. Two stored
  default-seed runs on two earlier top layouts checked 133 windows in
  common out of 141, so the draw depends on the layout as well as the seed,
  and their windows are not counted here.
* The layouts checked are those of the working folder. Their GDS files
  differ in content from those of the release run MS4 (the top's
  ``28b913e0...`` against MS4's ``9b9270e6...``, the bank's ``6f362928...``
  against ``ecb2a3b6...``), and whether only the files' dates differ was not
  checked, so these runs do not stand for the released layouts. The seeds
  remain to be run on MS4's layouts and on the grade's.
