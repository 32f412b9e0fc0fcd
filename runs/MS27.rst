.. ============================================================================
.. MS27.rst
.. Release runs of the mended RTL, second round
.. ============================================================================

==========================================================================
MS27 to MS30: release runs of the mended RTL, second round
==========================================================================

1. Runs
=======

Each run is the release command of its release in a fresh clone of this
repository, with an empty build folder (a link into ``/var/cache``), an
empty ``HOME`` and ``TMPDIR=/tmp``, at eight threads:

::

    make -j3 signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
    make -j3 signoff-g11 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

The machine was a new one, with no build folder of earlier runs.

======  ==============================================  =====================
Run     Clone and commit                                Time (UTC, 2027-01-01)
======  ==============================================  =====================
MS27    release 1.0, fresh clone of 3a21395             06:30:36 to 07:57:24,
                                                        exit 2
MS28    the grade, fresh clone of d8979c3, then the     06:29:31 to 08:33:51,
        same clone at 82f0841 and 763a848; every stage  exit 2
        ahead of the grade bank's fix stage found its
        inputs unchanged
MS29    release 1.0, fresh clone of b220df8             07:52:56 to 09:30:18,
                                                        exit 2
MS30    the grade, fresh clone of 8f75ba5               08:29:57 to 10:13:56,
                                                        exit 2
MS31    release 1.0, fresh clone of ae20123             09:26:47, stopped by
                                                        hand at 10:09
MS32    release 1.0, fresh clone of ae20123             09:26:47 to 11:02:48,
                                                        exit 0
======  ==============================================  =====================

CI run CI26 (``.ci/run`` on a clean clone of 8f75ba5, empty ``HOME``, at
nice 19) ran beside MS29 and MS30 from 08:40:36 to 09:03:03 and passed 11
of 11 checks. CI27 (a clean clone of 80c2465, the records of these runs,
with an empty environment) passed 11 of 11 from 11:05:27 to 11:22:33, alone
on the machine.

2. The reset's retime register (commit 3a21395)
===============================================

On layout T17 the path from ``u_xrst_sync.g_retime.stage3_n_reg`` through
``u_bank1/xrst_n`` to the write data of ``u_bank1``'s value macro
``g_value[2]`` kept +10.9 ps in the flow but +0.1 ps in flat timing at SS,
and the ECO layout E18 read -8.7 ps there (O35). Commit 3a21395 joins the
register's clock pin three buffers higher in the base top's fix stage
(``flow/nxu_top.fix.tcl``), past the port subtree's root buffer as well.
MS27's fix stage logged::

    fix advance: u_xrst_sync.g_retime.stage3_n_reg/CLK joined to clknet_port_regs, 3 buffers up (clkbuf_1_0__f_clknet_port_regs, delaybuf_port_0, clkbuf_0_clknet_port_regs)
    Stage fix_clock, setup_ss 9.6/0.0, hold_ss -11.1/-12.8, setup_ff 168.4/0.0, hold_ff -19.8/-22.7, cells 12795, area 1907
    fix hold: 11 chains, 11 delay cells
    Stage fix, setup_ss 9.0/0.0, hold_ss 25.0/0.0, setup_ff 168.4/0.0, hold_ff 5.1/0.0, cells 12806, area 1908

The result is base top T18 (12,806 cells) and, from the ECO stage on it,
ECO top E19: 129 cells added, the same ten response buffers replaced
(``place1603``, ``wire3805`` to ``wire3812``, ``wire3821``) and the same
base driver moved to SLVT (``_5433_``) as on T17, so the ECO's frozen
exceptions stand as they are. The worst setup paths of both are now inside
the top (``trig_hit_reg``, +9.0 ps at SS in flat timing on T18, +7.0 ps on
E19). A query on MS27's flat timing at SS (``scripts/flat_sta.tcl`` with
``report_checks -from`` the register's clock pin, signoff's netlists and
extraction) read the reset path into ``u_bank1``'s value macro at
+20.7 ps on T18 and +13.6 ps on E19, where T17 and E18 read +0.1 and
-8.7 ps.

MS27's sign-off and own checks:

====  ==========================  ==============================================  =========  ========
Run   Level (layout)              Verdict                                         Setup, SS  Hold, FF
====  ==========================  ==============================================  =========  ========
W89   ``nxu_bank`` (R6)           SIGNOFF PASS, 30 checks                         +13.0 ps   +7.3 ps
W90   base top (T18)              FAIL on ``rebuilt`` only, 30 pass               +9.0 ps    +5.1 ps
W91   ECO top (E19)               FAIL on ``rebuilt`` only, 31 pass               +7.0 ps    +5.0 ps
====  ==========================  ==============================================  =========  ========

MS27's bank views equal the committed ones after their one-line header
(``cmp``), so the bank is R6 again. W90 and W91 failed ``rebuilt`` alone,
on views that commit b220df8 then took in; ``record``, ``frozen`` and
``equiv`` passed. Own checks O37 (``make checks``, ``make checks-eco``):
every check passes. Flat timing at SS is +9.0 ps on the base and +7.0 ps
on the ECO, at FF +5.1 ps and +5.0 ps; the freeze path keeps at least
109.6 ps (base) and 80.9 ps (ECO) into the banks' macro pins. Views
checks V26: the base (236 arcs) and the ECO (252 arcs) top Liberty match
flat timing at SS, TT and FF.

Before commit b220df8 took in MS27's views, two checks showed that the fix
stage of commit 763a848 (section 3) gives the base levels the same
results: on a copy of MS27's build, the bank's fix stage wrote a
``fixed.odb`` equal to MS27's byte for byte, and the top's fix stage logged
the same lines as MS27's and gave top views equal to MS27's (``cmp``).

3. The grade's cluster inputs, third attempt (MS28)
===================================================

The first attempt (the grade top's input timing against sign-off's SS
reference, commit 43d869d, run MS21) left flat setup into the banks at
+2.9 ps; the second (the bank holding its cluster inputs 45 ps, MS23) took
it to +9.6 ps but flat hold at FF to 4.4 ps and that grade top's port skew
to 88.9 ps of 45.5 ps.

MS28 began at 38 ps (commit d8979c3). Its grade bank's one round of
sizing logged::

    fix input: clu_ul_rdy to clu_read_row[4]_reg/D, 54.3 ps, target 55.4 ps
    fix setup: 9 cells sized or moved to a faster Vt
    fix input: clu_ul_rdy to clu_read_row[4]_reg/D, 53.1 ps, target 55.4 ps

that is, the routing of the sized cells undid the repair's gain, and the
path ended slower than before. The run was stopped in the grade top's
placement, and commit 82f0841 gave the fix stage ``fix_setup_rounds``
(the input setup repair repeats while a path from an input still misses
after routing) and ``fix_input_hold`` (a hold target at FF for the paths
from named inputs, met by delay cells in front of the endpoints, so that
the setup paths from the same input keep their speed), and the grade bank
42 ps, three rounds and 10 ps of hold. Its fix stage crashed in
``Path::vertex``: the paths of the hold search went stale when the search
for the input's worst hold ran after them. Commit 763a848 reads each path
before the next search and sets 12 ps, since the worst hold at FF from a
cluster input was 9.7 ps inside the bank. MS28's clone at 763a848 logged::

    fix setup: 11 cells sized or moved to a faster Vt
    fix input: clu_ul_rdy to clu_read_row[6]_reg/D, 58.7 ps, target 59.4 ps
    fix setup: round 2, 2 endpoints short of their input targets after routing
    fix setup: 2 cells sized or moved to a faster Vt
    fix hold input: clu_ul_rdy, worst hold at FF 13.8 ps to u_cluster.unload_pointer[0]_reg/D, target 12 ps
    fix hold: 8 chains, 8 delay cells

with no input short of its target after the second round (grade bank
GB10, 23,035 cells). The second round sized the repair stage's hold
buffer ``hold8738`` from BUFx3 to BUFx12f in SLVT. The grade top on GB10's
views (GT10) read hold at the banks' cluster pins at -17.5 ps at FF in its
own flow, with too little setup for a delay cell at any of them.

=====  ========================  ==========================================================  =========  ========
Run    Level (layout)            Verdict                                                     Setup, SS  Hold, FF
=====  ========================  ==========================================================  =========  ========
W92    grade bank (GB10)         FAIL on ``rebuilt`` only, 29 pass                           +6.6 ps    +11.7 ps
W93    grade top (GT10)          FAIL on ``slack``, ``clocks``, ``rebuilt``, ``levels``;     +6.6 ps    -0.4 ps
                                 27 pass
=====  ========================  ==========================================================  =========  ========

W93 failed hold at FF by 0.4 ps (``clu0_ul_rdy`` to ``u_bank0/clu_ul_rdy``)
and the port skew at SS (65.9 ps of 45.5 ps, at
``lnk1_tx_data[63]_reg``, 122 of 534 port registers over; 49.7 ps at TT).
Own checks O38 (``make checks-g11``): flat setup into the banks is
+0.9 ps at SS, from ``clu3_ld_data[31]`` to
``u_bank3/clu_write_data[31]_reg``, and flat hold into the banks 2.0 ps
at FF, from ``clu0_ul_rdy`` to ``u_bank0/u_cluster.unload_pointer[0]_reg``;
both under the 5 ps that the grade keeps. Views checks V27: the grade
top's Liberty matched flat timing at SS, TT and FF. The paths from the cluster
inputs to the read rows, which the first attempt missed, kept at least
15.0 ps in flat timing at SS (``clu2_ul_rdy``). Every other own check
passed.

So the third attempt also missed: with the bank's own targets met, the
grade top's port-to-bank wires of the new layout took the setup of a
cluster data path under 5 ps, the bank's hold target left the pointer
paths 2.0 ps in flat timing, where flat timing read 11.8 ps less than the
bank alone, and the grade top's tree, which follows the bank's views,
again failed port skew. Commit 8f75ba5 returns the grade bank to the
settings of the committed grade views (30 ps, one round, no input hold
target); the two settings stay in ``flow/fix.tcl``, unset by every level.

4. Release runs MS29 to MS32
============================

MS29, the release command of release 1.0 on a fresh clone of b220df8
(which held MS27's views), built the bank again byte for byte (W94,
SIGNOFF PASS), but its base top's placement differed from MS27's. The two
placement logs agree line for line up to the placer's mirroring step::

    MS27: [INFO DPL-0020] Mirrored 3873 instances
          [INFO DPL-0022] HPWL after           157845.8 u
    MS29: [INFO DPL-0020] Mirrored 3874 instances
          [INFO DPL-0022] HPWL after           157846.2 u

and the DEF written from the two placed databases differs in the
orientation of three flip-flops (``lnk2_tx_data[58]_reg`` and two entries
of ``u_dsw.g_link[2]``). From there MS29's base top follows MS22's (after
routing -31.2 ps at SS in the flow, as in MS22) and gives base top T19 and
ECO top E20, whose fix stage logged::

    fix advance: u_xrst_sync.g_retime.stage3_n_reg/CLK joined to clknet_port_regs, 3 buffers up (clkbuf_1_0__f_clknet_port_regs, delaybuf_port_0, clkbuf_0_clknet_port_regs)
    fix hold: 15 chains, 15 delay cells
    Stage fix, setup_ss 11.1/0.0, hold_ss 25.0/0.0, setup_ff 168.3/0.0, hold_ff 5.2/0.0, cells 12810, area 1908

W95 (base top) and W96 (ECO) failed ``rebuilt`` alone against MS27's
views; every own check (O39) and views check (V28) passed. Flat timing at
SS is +9.2 ps on T19 and +7.1 ps on E20, at FF +5.2 and +5.5 ps; the
freeze path keeps at least 108.3 ps and 82.2 ps; the reset path into
``u_bank1``'s value macro reads +22.9 ps and +14.2 ps (the query of
section 2). Commit ae20123 takes in MS29's views and figures.

MS31 and MS32 ran the same command side by side on two fresh clones of
ae20123. MS31's placement mirrored 3873 instances (HPWL 157846.1 um), a
third placement, whose DEF differs from MS29's in the orientation of
``lnk2_tx_data[58]_reg``; MS31 was stopped by hand at 10:09, in the base
top's clock tree stage, with its bank's sign-off unfinished. MS32's
placement log equals MS29's, and the DEF written from its placed database
equals MS29's line for line (the two databases differ as files).

MS32 then built the base top T19 and the ECO top E20 again: their LEF and
Liberty views equal ae20123's (``rebuilt``), and it gave:

=====  ========================  ==========================================================  =========  ========
Run    Level (layout)            Verdict                                                     Setup, SS  Hold, FF
=====  ========================  ==========================================================  =========  ========
W99    ``nxu_bank`` (R6)         SIGNOFF PASS, 30 checks, ``rebuilt`` and ``record``         +13.0 ps   +7.3 ps
W100   base top (T19)            SIGNOFF PASS, 31 checks, ``rebuilt``, ``levels`` and        +11.1 ps   +5.2 ps
                                 ``record``
W101   ECO top (E20)             SIGNOFF PASS, 32 checks, ``rebuilt``, ``levels``,           +7.1 ps    +5.5 ps
                                 ``record``, ``equiv`` and ``frozen``; 129 cells
=====  ========================  ==========================================================  =========  ========

Own checks O41 (``make checks``, ``make checks-eco``) and views checks V30
passed, with the figures of O39 and V28: flat timing at SS +9.2 ps (base)
and +7.1 ps (ECO), at FF +5.2 and +5.5 ps, the freeze path at least
108.3 ps and 82.2 ps. So release 1.0 of the mended RTL passed its release
command whole on a fresh clone of ae20123.

MS30, the release command of the grade on a fresh clone of 8f75ba5, built
both grade levels' views again byte for byte (the grade top's fix stage
ended with 14,951 cells and 2,088 um2, as GT8's did) and gave:

=====  ========================  ==========================================================  =========  ========
Run    Level (layout)            Verdict                                                     Setup, SS  Hold, FF
=====  ========================  ==========================================================  =========  ========
W97    grade bank (GB8)          SIGNOFF PASS, 30 checks, ``rebuilt`` and ``record``         +5.9 ps    +11.7 ps
W98    grade top (GT8)           SIGNOFF PASS, 31 checks, ``rebuilt``, ``levels`` and        +5.7 ps    +5.1 ps
                                 ``record``
=====  ========================  ==========================================================  =========  ========

W98's port skew at SS is 45.0 ps of 45.5 ps (at ``lnk3_tx_vld_reg``). Own
checks O40 (``make checks-g11``): ``check-g11-flat-sta-ss-func`` fails,
flat setup into the banks +2.9 ps at SS from ``clu0_ul_rdy`` to
``u_bank0/clu_read_row[4]_reg``, as in O34; flat hold into the banks is
6.9 ps at FF; every other check passed (freeze path 32.8 ps, SLVT 8.66%
and 5.18%, 107,059 cells). Views checks V29: the grade top's Liberty
matched flat timing at SS, TT and FF on 252 arcs.

5. What stays open
==================

* The grade's flat setup into its banks, +2.9 ps of 5 ps at SS (O40),
  after three attempts (section 3); the grade is not signed off.
* The base top's placement repeats only sometimes (section 4): three
  placements in four fresh runs, differing in the orientation of one to
  three flip-flops after ``optimize_mirroring``. A release run rebuilds
  the committed views only when its placement repeats MS29's.
