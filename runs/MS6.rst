.. ============================================================================
.. MS6.rst
.. Release 1.1 (run MS6) and release 1.0 rebuilt at the same commit (run MS7)
.. ============================================================================

=========================================================================
MS6 and MS7: release 1.1 of the grade, and release 1.0 at the same commit
=========================================================================

1. Runs
=======

Both runs started on fresh clones of commit dd76aa7, the release commit of
release 1.1, made beside the project's working folder so that each
``signoff run`` compared the project with the lock. Each clone's ``build``
was a link to a new, empty folder under ``/var/cache``, and ``HOME`` was a
new, empty folder. No stage was run by hand, every ``signoff run`` in them
was a ``--release`` run, and ``signoff/pending`` was empty. The thread
count was pinned at eight for every layout stage, as in MS4 and MG1.

===  =========================================================================  ====================  ====
Run  Command                                                                    Start and end (UTC)   Exit
===  =========================================================================  ====================  ====
MS6  ``make -j3 signoff-g11 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``  14:57:27 to 17:17:38  0
MS7  ``make -j3 signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``      14:57:29 to 16:53:26  0
===  =========================================================================  ====================  ====

MS6 took 2 hours 20 minutes and MS7 1 hour 56 minutes, on 2026-12-28.
They ran side by side on the machine's 15 cores and 47 GB, MS7 at a
``nice`` level of 10 so that the release run of the grade kept the cores it
asked for. Sampled four times during the layout stages, the load average
read 9 to 16 and the memory in use 7 to 16 GB. The ``nice`` level changes no result, since the layout
stages repeat exactly at a fixed thread count. Neither clone had a changed
or new tracked file at the end. Sign-off was version 1.6d.

The sign-off lines and the own checks' verdict lines of both runs are
in ``runs/excerpts/release_ms6_ms7.txt``.

2. Release 1.1: run MS6
=======================

MS6 built the grade from the grade's sources to GDS at both levels, wrote
the hand-off views one corner a session, and ran sign-off, the own checks
and the views check:

==========================  ============================================================
Step                        Result
==========================  ============================================================
``signoff_nxu_bank_g11``    W48: SIGNOFF PASS, 30 checks; lock, rebuilt, goals and record passed (716 s)
``signoff_nxu_top_g11``     W49: SIGNOFF PASS, 31 checks; lock, rebuilt, levels, goals and record passed (884 s)
``checks_g11``              O27: every own check of the grade passes, the access bound included (379 s)
``check_views_g11``         V16: PASS, 252 arcs at SS, TT and FF (192 s)
==========================  ============================================================

The checks not applicable were ``frozen``, ``antenna``, ``levels`` and
``faults`` for the bank and ``frozen``, ``antenna`` and ``faults`` for the
top: the kit has no antenna rules, no configuration lists a ``[[fault]]``,
the grade freezes no start, and the bank has no level below it. ``lock``
passed with ``eco/tb.patch`` and ``eco/tb_crossing.patch`` both locked.

Figures of the sign-off runs and the own checks:

==========================================  ====================  ====================
Figure                                      Bank (W48)            Top (W49)
==========================================  ====================  ====================
Setup at SS, worst mode                     +9.2 ps               +10.6 ps
Hold at FF, both modes                      +2.5 ps               +3.7 ps
Port skew at SS, ``xclk``                   36.4 ps               28.2 ps of 45.5
Clock slew at TT, sign-off                  18.0 ps               41.9 ps
Clock slew at TT, own check (O27)           49.9 ps               57.9 ps
Static drop, worst rail                     0.76%                 1.21%
Power on the workload, TT                   45.1 mW               211.0 mW (macros 208.9 mW)
Placed cells                                23,196                13,640 (106,424 in all)
Die area                                    13,625 um2            67,105 um2
Bench and gatesim items                     8 and 10, all pass    9 and 10, all pass
Coverage, lines and branches                100% and 100%         99.26% and 99.40%
Mutants, all and control                    100% and 90%          93.3% and 95%
Throughput, tx and rx                       64 and 64 bits        64 and 64 bits
==========================================  ====================  ====================

The own checks (O27) give flat setup at SS of +7.8 ps and flat hold at FF of
+2.5 ps in ``func`` (the hold inside a bank); on the 4,180 endpoints into
the banks, setup +7.8 ps at SS and hold +6.6 ps at FF (``clu3_ul_rdy``
into ``u_bank3``), where the sign-off run reads the same path through the
bank's views at +3.7 ps; the freeze path at 39.7 ps of slack (at least 0); SLVT at
5.64% of the bank's cells and 3.74% of the top's; the bank's 4 and the top's
24 scan chains flushed, longest 191 and 291 flops; the four-state run
clean; the IR split within 1.5% a level and 3.0% in all; the macro paths at
SS and FF at 0 ps or more; 106,424 cells; both LEF abstracts equal to
release 1.0's in outline and pins (292 and 1,208 pins); and every access of
the five ECO bench runs acknowledged within 6 cycles of the 7 allowed, with
the run at a bound of 2 failing as it must. V16's largest difference
between the top's Liberty and flat timing was 25.61 ps, on
``clu1_ul_rdy`` setup at SS, within that arc's terms.

The figures that the README's grade column gives (setup, hold, port skew
of the top, drop, power, coverage, mutants, flat and freeze slack, SLVT,
scan and clock slew) equal those of W46, W47 and O26 (run MG2) and of W38,
W40 and O22, to the 0.1 ps, 0.01% and 0.1 mW given; ``record`` passed at
both levels against ``runs/signoff.csv``.

2.1 Hand-off set
----------------

MS6's ``make handoff-g11`` wrote the hand-off set of each grade level into
``build/handoff/g11/LEVEL/``. ``rebuilt`` in W48 and W49 found each
committed view in ``views/g11`` equal to the one built, and the whole set
was compared with the one in the working folder, built from GB7 and GT6:

==============  ================================  ==================================================
View            Files                             MS6 against the committed or working-folder set
==============  ================================  ==================================================
LEF abstract    ``LEVEL.lef``                     Equal to ``views/g11`` byte for byte (W48, W49)
Liberty         ``LEVEL_ss.lib``, ``_tt``,        Equal to ``views/g11`` byte for byte (W48, W49)
                ``_ff``
Netlist         ``LEVEL.v``                       Equal to the working folder's byte for byte
SDC             ``LEVEL.func.sdc``,               Equal to the working folder's byte for byte
                ``LEVEL.shift.sdc``
SPEF            ``LEVEL_ss.spef`` (TT and FF      Equal but for the ``*DATE`` line
                link to it)
GDS             ``LEVEL.gds``                     Same cells and shapes (``scripts/gds_compare.py``);
                                                  the file differs in the date it carries
==============  ================================  ==================================================

The final DEF and netlist of each grade level are byte-identical to those of
the working folder, that is to GB7 and GT6.

``scripts/gds_compare.py`` compares two GDS files with KLayout's
``LayoutDiff`` (cells, instances, layers and shapes), since each file
carries the date it was written. It found MS6's GDS of both levels, and
the top's ``final.gds``, the same as the working folder's and as MG1's
(SHA-256 0f51a820 against 4fa2aa3b for the top). It failed, as it must, on
MS6's bank GDS against a copy with one shape of layer 50/0 erased, and on
the grade top against MS7's ECO top (exit 1), and on a file that is no GDS
(exit 2).

3. Release 1.0 at the same commit: run MS7
==========================================

MS7 rebuilt both revisions of release 1.0 at the release 1.1 commit. Its
ECO configuration runs the locked bench with ``eco/tb_crossing.patch``.

==========================  ============================================================
Step                        Result
==========================  ============================================================
``signoff_nxu_bank``        W50: SIGNOFF PASS, 30 checks, lock, rebuilt and record passed (742 s)
``signoff_nxu_top``         W51: SIGNOFF PASS, 31 checks, lock, rebuilt and record passed (958 s)
``signoff_nxu_top_eco``     W52: SIGNOFF PASS, 32 checks, lock, rebuilt and record passed (935 s)
``checks``                  O28: every own check of the base passes (283 s)
``checks_eco``              O29: every own check of the ECO passes (208 s)
``check_views_base``        V17: PASS, 236 arcs at SS, TT and FF (114 s)
``check_views_eco``         V18: PASS, 252 arcs at SS, TT and FF (106 s)
==========================  ============================================================

The figures equal MS4's (W31 to W33, O18, O19) to the 0.1 ps, 0.1 mW and
0.01% given. The ECO top's bench ran 9 items and gatesim 10, all passing,
with the corrected bench:

==================================  ===============  ===============  ===============
Figure                              Bank (W50)       Top (W51)        ECO top (W52)
==================================  ===============  ===============  ===============
Setup at SS, func                   +11.8 ps         +12.3 ps         +4.8 ps
Hold at FF, func                    +1.2 ps          +4.5 ps          +4.1 ps
Port skew at SS, ``xclk``           30.2 ps          46.8 ps          47.5 ps
Clock slew at TT, sign-off          14.9 ps          53.3 ps          53.3 ps
Static drop, worst rail             0.69%            1.13%            1.13%
Power on the workload, TT           42.3 mW          197.5 mW         197.5 mW
Coverage, lines and branches        \-               100% and 98.8%   100% and 100%
Mutants, all and control            100% and 90%     90% and 95%      93.3% and 95%
ECO cells added                     \-               \-               129 (0 moved)
==================================  ===============  ===============  ===============

================================  ===========  ===========
Own check                         Base (O28)   ECO (O29)
================================  ===========  ===========
Flat setup at SS, func            +6.5 ps      +6.3 ps
Flat hold at FF, func             +4.5 ps      +4.1 ps
Flat setup at SS, shift           +523.4 ps    +523.2 ps
Freeze path, worst bank           70.2 ps      48.2 ps
SLVT share of the top             2.83%        2.92%
Access time, every run            6 cycles     6 cycles
Clock slew at TT, own check       53.3 ps      53.3 ps
================================  ===========  ===========

The bank's own clock slew check read 58.9 ps at TT, and its SLVT share
1.15%, as in MS4.

The final DEF and netlist of the bank, the base top and the ECO top are
byte-identical to those of the working folder (R5, T15, E14), and
``rebuilt`` found the committed views of ``views/bank``, ``views/base`` and
``views/eco`` equal to the ones built. Release 1.0 itself remains commit
f8fc6bb; MS7 shows that the design released there rebuilds and signs off
at commit dd76aa7.

4. Stage times
==============

The layout stages of the grade in MS6, in seconds at eight threads, with
MS7 running beside them:

==========  ====  ======  ======  ====  ======  ======  ======  =====
Level       Syn   Place   Tree    Rep   Route   Fix     Finish  Views
==========  ====  ======  ======  ====  ======  ======  ======  =====
Bank        24    226     71      73    1,371   945     60      162
Top         9     153     545     44    2,772   370     36      40
==========  ====  ======  ======  ====  ======  ======  ======  =====

5. Not done
===========

* MS6 and MS7 ran side by side, so their stage times are longer than on an
  idle machine; MS7's are not listed here.
* The GDS files carry the date they were written, so the hand-off GDS was
  compared by geometry, not by bytes; the SPEF likewise by every line but
  its date.
* The open items of the README stand at release 1.1 unchanged; none of them
  was worked on in these runs. After them, DRC5 ran further DRC seeds on
  MS6's grade layouts (record DRC2), which changes no layout.
