.. ============================================================================
.. MS5.rst
.. Both make targets from one clean clone
.. ============================================================================

=====================================================================
MS5 and MG1: release 1.0 and the grade from one clean clone
=====================================================================

1. Runs
=======

Since release 1.0, the grade has changed flow scripts that release 1.0 also
runs (``flow/cts.tcl``, ``flow/fix.tcl``, ``flow/place.tcl``,
``flow/views.tcl`` and others), each change guarded by a setting that only
the grade's settings files give. The grade's layouts, in turn, had been
rebuilt stage by stage in the working folder, and ``make signoff-g11`` had
not yet run from a clean checkout in one command. Both targets were run on
fresh clones of commit 3452e2b, with empty build folders and empty ``HOME``
folders, side by side on one machine (15 cores), with no stage run by
hand::

    make -j3 signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release    (MS5)
    make -j3 signoff-g11 THREADS=8 SIGNOFF_JOBS=6                        (MG1)

MG1 started at 00:47 and MS5 at 01:12. CI17 ran alongside MG1 for its
first 17 minutes.

2. Release 1.0 (MS5)
====================

MS5 ended with exit 0 after 1 h 57 min. Every view that it built equals
the committed one byte for byte (``views/bank``, ``views/base`` and
``views/eco``, LEF and Liberty at SS, TT and FF), and every sign-off
figure read below equals that of release run MS4. ``make signoff`` of
release 1.0 is therefore unchanged by the grade's commits.

==========================  =========================================================
Step                        Result
==========================  =========================================================
``signoff_nxu_bank``        W43: SIGNOFF PASS, 29 checks, record passed (982 s)
``signoff_nxu_top``         W44: SIGNOFF PASS, 30 checks, record passed (1,677 s)
``signoff_nxu_top_eco``     W45: SIGNOFF PASS, 31 checks, record passed (1,984 s)
``checks``                  O24: every own check of the base passes (297 s)
``checks_eco``              O25: every own check of the ECO passes (281 s)
``check_views_base``        V13: PASS, 236 arcs at SS, TT and FF (154 s)
``check_views_eco``         V14: PASS, 252 arcs at SS, TT and FF (151 s)
==========================  =========================================================

Each sign-off run passes one check fewer than in MS4, because ``lock`` is
not applicable in a clone that has no lock folder beside it. In the
working folder, ``signoff lock`` passed on the same commit (none of the 7
locked files missing or changed).

The figures read from the three reports and the own checks are given in
the next table.

==================================  ===============  ===============  ===============
Figure                              Bank (W43)       Top (W44)        ECO top (W45)
==================================  ===============  ===============  ===============
Setup at SS, func                   +11.8 ps         +12.3 ps         +4.8 ps
Hold at FF                          +1.2 ps          +4.5 ps          +4.1 ps
Port skew at SS                     30.2 ps          46.8 ps          47.5 ps
Static IR drop                      0.69%            1.13%            1.13%
Power on the workload               42.3 mW          197.5 mW         197.5 mW
DRC stock markers                   14,661           98,214           98,731
Flat setup at SS, hold at FF        \-               +6.5, +4.5 ps    +6.3, +4.1 ps
Flat freeze path                    \-               70.2 ps          48.2 ps
==================================  ===============  ===============  ===============

3. The grade (MG1)
==================

MG1 ended after 2 h 20 min with make's exit status 2, because the step
``checks_g11`` fails on the access-time check, whose run of the locked
bench's ``invalid_edges`` test fails at 909 ps (pending). Every other step
exited 0. The grade's LEF and Liberty views that MG1 built equal the
committed ``views/g11`` byte for byte at both levels, so GB7 and GT6 are
what the checkout builds.

==========================  =========================================================
Step                        Result
==========================  =========================================================
``signoff_nxu_bank_g11``    W41: SIGNOFF OPEN, 25 pass; open bench, coverage, mutants,
                            gatesim (732 s)
``signoff_nxu_top_g11``     W42: SIGNOFF OPEN, 25 pass; open bench, coverage, mutants,
                            gatesim, levels (1,235 s)
``checks_g11``              O23: every own check passes but the access bound (386 s)
``check_views_g11``         V12: PASS, 252 arcs at SS, TT and FF (244 s)
==========================  =========================================================

W41 and W42 read the figures of W38 and W40: setup +9.2 and +10.6 ps at SS,
hold +2.5 and +3.7 ps at FF, port skew 36.4 and 28.2 ps, IR drop 0.76% and
1.21%, 45.1 and 211.0 mW, 14,515 and 99,035 stock markers, no marker. O23
reads those of O22: flat setup +7.8 ps at SS, hold +2.5 ps at FF and
+6.6 ps at FF into the banks (``clu3_ul_rdy``), freeze path +39.7 ps, macro paths
+48.4 ps at the least at SS, SLVT 5.64% and 3.74%, clock slew 49.9 and
57.9 ps at TT, 106,424 cells, 4 and 24 chains of at most 191 and 291
flops, and both LEFs equal to release 1.0's.

The access-time check printed, from the grade's sources::

    test=reset_phases,seed=9,access_bound=2: fail, access_cycles_max none
    test=reset_phases,seed=9: pass, access_cycles_max 6
    test=workload,seed=1: pass, access_cycles_max 6
    test=freeze,skew,abort_words,seed=2: pass, access_cycles_max 6
    test=start_stale,access,cluster,resets,seed=6: pass, access_cycles_max 6
    test=invalid,invalid_edges,seed=3: fail, access_cycles_max none
    fault access_bound: FAIL, the run test=invalid,invalid_edges,seed=3 did not pass at the default bound

4. Not run
==========

* MG1 was not a release run: ``--release`` cannot pass while the locked
  bench's ``invalid_edges`` run is pending.
* The GDS files of both runs differ from earlier builds in their SHA-256
  only, since each GDS carries the date it was written; the layouts were
  compared through their views, not shape by shape.
