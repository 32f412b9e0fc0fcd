.. ============================================================================
.. MS8.rst
.. Both releases rebuilt after the helper merge (runs MS8 and MS9), and CI20
.. ============================================================================

==========================================================================
MS8 and MS9: both releases rebuilt after the fix and ECO stages' helpers
==========================================================================

1. The change
=============

The fix stage (``flow/fix.tcl``) and the ECO stage (``flow/eco.tcl``) each
held a copy of the same helper code: the escaping of database names, the
list of nets whose pins changed, and detailed routing of those nets with
its retries past DRT-1231 (a pin left without an access point). Commit
9aa31ed moves that code into one file, ``flow/edit.tcl``, which both stages
source, and adds it to the inputs of both stages in make. The routing loop
was the same in both stages but for one comment, which was checked by
comparing the two texts before the merge. What each stage adds stays its
own: the fix stage adds an HB1 cell for a remaining need of 12 ps or less
and an HB4 cell otherwise, while setup keeps four times the chain's delay;
the ECO stage adds HB4 cells first and HB1 cells only for a remaining need
of at most 17 ps, while setup keeps twice it. The two rules differ, so
neither was moved.

Commit 6ce602f adds the access-time check to CI (section 4).

2. First check on the working folder (FX1)
==========================================

Before the release runs, the four stages that source the file ran again at
eight threads on the working folder's databases, in the commands that make
gives them: the fix stages of ``nxu_bank_g11``, ``nxu_top_g11`` and
``nxu_top``, and the ECO stage of ``nxu_top_eco``. Each ended with exit 0.
The DEF written from each new database was compared with the DEF written
from the database before the change: all four are the same (the grade
top's database was byte-identical as well; the other three databases
differ in bytes but not in their DEF).

3. Release runs
===============

Both runs started on fresh clones of commit 6ce602f, made beside the
project's working folder so that each ``signoff run`` compared the project
with the lock. Each clone's ``build`` was a link to a new, empty folder
under ``/var/cache``, and ``HOME`` was a new, empty folder. No stage was
run by hand, every ``signoff run`` in them was a ``--release`` run, and
``signoff/pending`` was empty. The thread count was pinned at eight for
every layout stage, as in MS6 and MS7, and sign-off was version 1.6d.

===  =========================================================================  ====================  ====
Run  Command                                                                    Start and end (UTC)   Exit
===  =========================================================================  ====================  ====
MS8  ``make -j3 signoff-g11 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``  20:03:54 to 22:13:52  0
MS9  ``make -j3 signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``      20:03:54 to 21:54:55  0
===  =========================================================================  ====================  ====

They ran side by side on 2026-12-28, MS9 at a ``nice`` level of 10, and
CI20 (section 4) ran beside them for its first 25 minutes; after MS9 had
ended, DRC seeds ran beside MS8 (record DRC2, section 5). Neither clone had
a changed or new tracked file at the end. The sign-off lines and the own
checks' verdict lines are in ``runs/excerpts/release_ms8_ms9.txt``.

3.1 The grade: MS8
------------------

==========================  ============================================================
Step                        Result
==========================  ============================================================
``signoff_nxu_bank_g11``    W53: SIGNOFF PASS, 30 checks; lock, rebuilt, goals and record passed (672 s)
``signoff_nxu_top_g11``     W54: SIGNOFF PASS, 31 checks; lock, rebuilt, levels, goals and record passed (794 s)
``checks_g11``              O30: every own check of the grade passes, the access bound included (380 s)
``check_views_g11``         V19: PASS, 252 arcs at SS, TT and FF (181 s)
==========================  ============================================================

MS8 took 2 hours 10 minutes and MS9 1 hour 51 minutes. Every figure in
the two sign-off reports (95 and 103 figures) equals MS6's, but for the
time that the RTL simulation took, so the grade column of the README holds
for MS8 as for MS6. The own checks' and views checks' logs hold the same
lines as MS6's (O27, V16), in another order.

3.2 Release 1.0: MS9
--------------------

==========================  ============================================================
Step                        Result
==========================  ============================================================
``signoff_nxu_bank``        W55: SIGNOFF PASS, 30 checks; lock, rebuilt and record passed
``signoff_nxu_top``         W56: SIGNOFF PASS, 31 checks; lock, rebuilt and record passed
``signoff_nxu_top_eco``     W57: SIGNOFF PASS, 32 checks; lock, rebuilt and record passed
``checks``                  O31: every own check of the base passes
``checks_eco``              O32: every own check of the ECO passes
``check_views_base``        V20: PASS, 236 arcs at SS, TT and FF
``check_views_eco``         V21: PASS, 252 arcs at SS, TT and FF
==========================  ============================================================

Every figure in the three sign-off reports (``report.json``; 95, 103 and
109 figures) equals MS7's, but for the time that the RTL simulation took.
The own checks' and views checks' logs hold the same lines as MS7's, in
another order, since make ran them side by side.

3.3 Layouts and hand-off sets
-----------------------------

``scripts/compare_builds.sh`` compares two build folders level by level:
the final DEF and netlist byte for byte, and each file of the level's
hand-off set, the LEF, Liberty, netlist and SDC byte for byte, the SPEF but
for its ``*DATE`` line, and the GDS by cells and shapes
(``scripts/gds_compare.py``). It exits 1 when a file differs and 2 when one
is missing. It was seen to fail on a copy of MS7's bank set with one
changed LEF line (exit 1), one changed SPEF value (exit 1, for all three
corners, which link to one file), one shape of layer 50/0 erased from the
GDS (exit 1), and the func SDC removed (exit 2); a changed ``*DATE`` line
alone passed.

==========================  ==================================  ===================================
Comparison                  Levels                              Result
==========================  ==================================  ===================================
MS9 against MS7             bank, base top, ECO top, and the    52 files the same, none different
                            bank of the ECO set
MS8 against MS6             grade bank, grade top               26 files the same, none different
==========================  ==================================  ===================================

``rebuilt`` in every sign-off run found the committed views equal to the
ones built. The layouts of both releases therefore rebuild unchanged with
the merged helpers.

4. CI20
=======

``.ci/run`` on a clean clone of commit 6ce602f, with an empty ``HOME``, at
three jobs a stream (``CI_JOBS=3``) beside MS8 and MS9, passed 11 of 11
checks in 1,504 s (20:04:17 to 20:29:21). The new check,
``ci-access-bound``, runs ``tests/faults/access_bound.sh short`` on the
base, the ECO revision and the grade: the bench's ``reset_phases`` run with
seed 9 through ``signoff run --only bench``, with the access probe, must
pass at the 7-cycle bound and fail at a bound of 2. All three did so, each
with at most 6 cycles at the bound of 7, in about 80 s each. ``make checks``,
``checks-eco`` and ``checks-g11`` still run every bench run of each
revision.

5. Not done
===========

* The stage times of MS8 and MS9 are not listed: the runs shared the
  machine with each other, with CI20 and with DRC seeds.
* The two hold-chain rules of the fix and ECO stages stay apart, since they
  differ; merging them would change the layouts.
