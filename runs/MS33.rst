.. ============================================================================
.. MS33.rst
.. The bound on STEPS in the bench, and release runs of its commit
.. ============================================================================

==========================================================================
BF1 to BF4 and MS33 to MS35: the bound on STEPS in the bench
==========================================================================

1. The fault
============

A write of STEPS with a step count above 64 in any field ends in ERROR and
changes nothing (interface, section 3.2). The register block judges each
field by its bit 6 and the six bits below it, in ``rtl/top/nxu_csr.sv``::

    assign steps_too_large = (offset == REG_STEPS)
                           & ((wdata_q[6]  & (wdata_q[5:0]   != '0))
                            | (wdata_q[14] & (wdata_q[13:8]  != '0))
                            | (wdata_q[22] & (wdata_q[21:16] != '0))
                            | (wdata_q[30] & (wdata_q[29:24] != '0)));

With ``wdata_q[14]`` replaced by ``wdata_q[13]`` at line 198 (field 1
judged by its bit 5), every check of CI passed at commit 68a364b. The
``access`` test wrote a count above 64 only into fields 2 and 3
(``32'h0041_0000``, ``32'h4100_0000``, ``32'h7F00_0000``); field 1 was
written with 64 and with small counts, which the fault takes as it should,
and field 0 with 64 and with ``32'h0000_0085`` (a count of 5 with the
unused eighth bit set). The same fault in field 0 (``wdata_q[6]`` replaced
by ``wdata_q[5]``) is found by the same reasoning to pass as well; run BF2
confirms it.

2. The test and its check (commit 8f75944)
==========================================

The ``access`` test now writes each field of STEPS at all 128 values of
its seven bits, with the field's eighth bit and the other three fields (0
to 64) at random, and reads STEPS after each write. The model judges the
response of each write (ERROR when any field is above 64) and the value
read (unchanged after an ERROR). The sweep adds 512 writes and 512 reads;
the run ``test=start_stale,access,cluster,resets,seed=6`` of the base
ends at 49 us of simulated time, where with the bench of 68a364b (BF1)
it ended at 27 us.

``tests/faults/bench_faults.sh`` (``make check-bench-faults``, and
``ci-bench-faults`` in CI) applies each fault case
``tests/cases/bench_*.patch`` to a copy of a revision's RTL, builds the
bench through ``signoff run --only bench`` and passes only when the bench
builds, every run has a log, and some run ends in ``BENCH FAIL``. The two
cases are the fault of section 1 (``bench_steps_bound_field1``, the same
change as at line 198) and its twin in field 0
(``bench_steps_bound_field0``). The ECO's bench patches move by the 18
added lines and apply without offsets.

====  ==============================================  ==========================================================
Run   What ran                                        Result
====  ==============================================  ==========================================================
BF1   ``signoff run signoff/nxu_top.toml --only       PASS, 9 of 9 bench runs (136 s): the fault passes the
      bench``, RTL and bench of 68a364b with the      bench
      fault at line 198
BF2   ``tests/faults/bench_faults.sh base``, bench    FAIL: "every bench run passed with the fault in" for both
      of 68a364b, both cases                          cases
BF3   ``tests/faults/bench_faults.sh base`` at        PASS: both caught by the ``access`` run
      8f75944
BF4   ``make check-bench-fault-eco-*`` and            PASS: all four caught by the ``access`` run
      ``check-bench-fault-g11-*`` at 8f75944
====  ==============================================  ==========================================================

BF3 and BF4 logged, for the base::

    bench_steps_bound_field0: caught by test=start_stale,access,cluster,resets,seed=6: BENCH FAIL: AHB write 0014 (size 2, trans 2, data 2a012ea0) answered ERROR, expected  OKAY (state 0) (test access, xclk edge 9800, 9800.100 ns)
    bench_steps_bound_field1: caught by test=start_stale,access,cluster,resets,seed=6: BENCH FAIL: AHB write 0014 (size 2, trans 2, data bd923984) answered ERROR, expected  OKAY (state 0) (test access, xclk edge 8680, 8680.100 ns)

and for the grade::

    bench_steps_bound_field0: caught by test=start_stale,access,cluster,resets,seed=6: BENCH FAIL: AHB write 0014 (size 2, trans 2, data 0016a120) answered ERROR, expected  OKAY (state 0) (test access, xclk edge 9778, 8897.600 ns)
    bench_steps_bound_field1: caught by test=start_stale,access,cluster,resets,seed=6: BENCH FAIL: AHB write 0014 (size 2, trans 2, data 87aabb80) answered ERROR, expected  OKAY (state 0) (test access, xclk edge 8387, 7632.600 ns)

In each, the faulty field holds a count of 32 to 63 (32 in field 0; 57
and 59 in field 1), which the fault refuses.

3. CI28
=======

CI28 ran ``.ci/run`` on a clean clone of 8f75944 with an empty
environment, at nice 19 beside the release runs below, from 18:46:27 to
19:39:52 UTC (53 minutes), and passed 12 of 12 checks, ``bench-faults``
among them. Its function checks gave:

==============  ================  ===========================  ==============================
Configuration   Bench runs        Mutants, all and control     Lines and branches
==============  ================  ===========================  ==============================
nxu_bank        8 of 8            100% and 95%                 100% and 96%
nxu_top         9 of 9            90% and 95%                  100% and 98.8%
nxu_top_eco     10 of 10          93.3% and 95%                100% and 100%
nxu_bank_g11    9 of 9            100% and 95%                 100% and 100%
nxu_top_g11     10 of 10          93.3% and 95%                100% and 100%
==============  ================  ===========================  ==============================

Sign-off noted that the bench runs took 57 to 64 s in all under that load,
over the 40 s it asks for (section 5).

4. Release runs of 8f75944
==========================

Each run is the release command of its release in a fresh clone of
8f75944, with an empty build folder (a link into ``/var/cache``), an empty
``HOME`` and ``TMPDIR=/tmp``, at eight threads, all three side by side
with CI28 (times in UTC, 2027-01-01)::

    make -j3 signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
    make -j3 signoff-g11 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

======  ==============================================  =====================
Run     Release                                         Time
======  ==============================================  =====================
MS33    release 1.0                                     18:46:27 to 22:27:57,
                                                        exit 0
MS34    release 1.0                                     18:46:27, stopped by
                                                        hand at 20:15:11
MS35    the grade                                       18:46:27 to 22:28:38,
                                                        exit 2
======  ==============================================  =====================

MS33's base top placement mirrored 3874 instances (HPWL 157846.2 um), as
MS29's and MS32's did; MS34's mirrored 3873 (HPWL 157846.1 um), as MS31's
did, and MS34 was stopped in the base top's clock tree stage, since its
views could not equal the committed ones (record MS27, section 4). So the
base top's placement has now repeated MS29's in three of six fresh runs.

MS33 built every view of release 1.0 again equal to the committed ones
(``rebuilt``) and gave, with the bench of 8f75944 in ``bench``,
``gatesim``, ``mutants`` and ``coverage``:

=====  ========================  ==========================================================  =========  ========
Run    Level (layout)            Verdict                                                     Setup, SS  Hold, FF
=====  ========================  ==========================================================  =========  ========
W102   bank (R6)                 SIGNOFF PASS, 30 checks, ``rebuilt`` and ``record``         +13.0 ps   +7.3 ps
W103   base top (T19)            SIGNOFF PASS, 31 checks, ``rebuilt``, ``levels`` and        +11.1 ps   +5.2 ps
                                 ``record``
W104   ECO top (E20)             SIGNOFF PASS, 32 checks, ``rebuilt``, ``levels``,           +7.1 ps    +5.5 ps
                                 ``record``, ``equiv`` and ``frozen``
=====  ========================  ==========================================================  =========  ========

Gate-level simulation passed every run on the synthesised and the final
netlists: 10 of 10 at the bank and the base top, 12 of 12 at the ECO top.
Mutants and coverage equal CI28's (section 3). Own checks O42
(``make checks``, ``make checks-eco``) and views checks V31 passed with the
figures of O41 and V30: flat timing at SS +9.2 ps (base) and +7.1 ps
(ECO), at FF +5.2 and +5.5 ps, the freeze path at least 108.3 ps and
82.2 ps, SLVT 1.18%, 4.43% and 4.50%.

MS35 built both grade levels' views again equal to the committed ones and
gave:

=====  ========================  ==========================================================  =========  ========
Run    Level (layout)            Verdict                                                     Setup, SS  Hold, FF
=====  ========================  ==========================================================  =========  ========
W105   grade bank (GB8)          SIGNOFF PASS, 30 checks, ``rebuilt`` and ``record``         +5.9 ps    +11.7 ps
W106   grade top (GT8)           SIGNOFF PASS, 31 checks, ``rebuilt``, ``levels`` and        +5.7 ps    +5.1 ps
                                 ``record``
=====  ========================  ==========================================================  =========  ========

Gate-level simulation passed 12 of 12 at each grade level; the grade top's
lines and branches are now 100% and 100% (99.3% and 99.4% in W98), its
mutants 93.3% and 95%. W106's port skew at SS is 45.0 ps of 45.5 ps (at
``lnk3_tx_vld_reg``), as in W98. Own checks O43 (``make checks-g11``) gave
the result of O40: ``check-g11-flat-sta-ss-func`` fails, flat setup into
the banks +2.9 ps at SS from ``clu0_ul_rdy`` to
``u_bank0/clu_read_row[4]_reg``, under 5 ps; flat hold into the banks
6.9 ps at FF; every other check passed (freeze path 32.8 ps, 107,059
cells). Views checks V32 passed at SS, TT and FF.

5. What stays open
==================

* The grade's flat setup into its banks, +2.9 ps of 5 ps at SS (O43), as
  before (record MS27, section 3); the grade is not signed off.
* The base top's placement repeats MS29's only in some runs (three of six
  fresh runs, section 4).
* The bench runs take more than the 40 s in all that sign-off asks for,
  so that gate-level simulation and mutants run longer. Under the load of
  these runs they took 47 to 64 s. Timed one after the other alone on the
  machine from 22:34, the top's nine runs took 50.2 s at 8f75944 and
  49.9 s at 68a364b (the ``access`` run 6.8 s against 3.6 s); BF1, the
  runs of 68a364b on the faulty RTL, took 35.9 s alone at 18:24 to 18:26. The
  machine's speed moves the total by more than the sweep does.
