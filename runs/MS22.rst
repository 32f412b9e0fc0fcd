.. ============================================================================
.. MS22.rst
.. Release runs of the mended RTL
.. ============================================================================

==========================================================================
MS22 to MS26: release runs of the mended RTL
==========================================================================

1. Runs
=======

Each run is the release command of its release in a clone of this
repository, with an empty build folder (a link into ``/var/cache``), an
empty ``HOME`` and ``TMPDIR=/tmp``, at eight threads:

::

    make -j3 signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
    make -j3 signoff-g11 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

======  ==============================================  =====================
Run     Clone and commit                                Time (UTC)
======  ==============================================  =====================
MS22    release 1.0, fresh clone of 70e7994             2026-12-31 22:32:45,
                                                        stopped by hand at
                                                        00:25 in the base
                                                        top's fix stage
MS23    the grade, fresh clone of 70e7994               22:32:45 to 02:08:39,
                                                        exit 2
MS24    MS22's clone and build folder at 08f3f83, the   00:26:27 to 02:18:24,
        same command; every stage ahead of the base     exit 2
        top's fix stage found its inputs unchanged
MS25    the grade, fresh clone of 374d3ff               01:04:14; its grade
                                                        top's sign-off W86,
                                                        begun at 03:58:43,
                                                        ended with the
                                                        landing
MS26    release 1.0, fresh clone of 745c0ba             02:07:45, stopped by
                                                        hand at 02:41 in the
                                                        bank's routing
======  ==============================================  =====================

MS22 to MS25 ran side by side, with CI run CI25 at the lowest priority
beside them until 02:24, so the load was up to 25 on 15 cores. MS26
started after the views of MS24 were committed; it could not end before
this session's landing, and was stopped so that the sign-off runs W87 and
W88 of MS24's layouts at that commit, and MS25, could use the machine.

2. Flow changes ahead of MS22 and MS23 (commit 70e7994)
=======================================================

Freeze path
-----------

The base top held its freeze-path margin of 70 ps
(``freeze_path_margin``, over the 50 ps of setup uncertainty that the flow
keeps at the banks' clock pins) only on the paths from ``trig_hit_reg``
and ``bp_hit_reg``. The own flat check, and the ECO's OR stage, which lies
behind the freeze gate, take in every path through the banks' ``frz``
pins: from the enables ``trig_en_reg`` and ``bp_en_reg``, from
``run_reg`` and ``frozen_reg`` and from the reset's retime register as
well. Run MS20's base top kept 5.2 ps of the 40 ps reserve into
``u_bank1`` in flat timing (O33). Commit 70e7994 holds every
edge-triggered register's path into the ``frz`` pins to the margin.

After MS22's fix stage, a probe of the flow's own timing (the banks'
views, the flow's constraints and the stage's extraction) read the worst
of these paths 34.5 ps above the flow's target, from
``u_xrst_sync.g_retime.stage3_n_reg`` into ``u_bank3/frz``; every path
into ``u_bank1/frz`` kept at least 114.6 ps above it.

Cluster inputs of the grade bank
--------------------------------

Flat timing of MS21's grade top read ``clu0_ul_rdy`` into
``u_bank0/clu_read_row[4]_reg`` at +2.9 ps at SS, under the 5 ps that the
grade keeps on paths into its banks (O34), and the top's fix stage could
not raise that port path by sizing. The grade bank's fix stage now holds
its cluster inputs 45 ps above sign-off's SS reference, where it held 30.
In MS23 it logged::

    fix input: reference xclk,u_cluster.load_pointer[3]_reg/CLK, 17.4 ps ahead of the SS mean
    fix input: clu_ld_vld to u_cluster.u_load_control_gate.g_x1.u_icg/ENA, 61.7 ps, target 62.4 ps
    fix input: clu_ul_rdy to clu_read_row[4]_reg/D, 54.3 ps, target 62.4 ps
    fix input: clu_ul_rdy to clu_read_row[6]_reg/D, 57.5 ps, target 62.4 ps
    fix setup: 13 cells sized or moved to a faster Vt

and its second scan, after the sizing, found no input short of its target.
The path that O34 named held 36.9 ps over the reference in that bank
before the change.

3. The reset's retime register (commit 08f3f83)
===============================================

MS22's base top read -31.2 ps at SS after routing (flow timing, 50 ps of
setup uncertainty at the bank pins), -31.0 ps after the repair's Vt moves,
on the paths from ``u_xrst_sync.g_retime.stage3_n_reg`` into the banks'
``xrst_n`` pins (``u_bank1`` -29.9 ps, ``u_bank3`` -16.9 ps, ``u_bank2``
-4.6 ps). The register sits in the strip, clocked at 637.8 ps at SS behind
the port registers' delay chain, and the banks' views take 281 ps of setup
at ``xrst_n``. The fix stage's setup repair found no cell to size. MS22
was stopped by hand in the fix stage's hold step.

Commit 08f3f83 adds the register's clock pin to the fix stage's clock
advance of the base top (``flow/nxu_top.fix.tcl``), two buffers up. MS24
ran the same command again in MS22's clone at that commit. Its fix stage
logged::

    fix advance: u_xrst_sync.g_retime.stage3_n_reg/CLK joined to clknet_0_clknet_port_regs, 2 buffers up (clkbuf_1_0__f_clknet_port_regs, delaybuf_port_0)
    Stage fix_clock, setup_ss 11.0/0.0, hold_ss 8.7/0.0, setup_ff 168.3/0.0, hold_ff -8.1/-23.9, cells 12795, area 1907
    fix hold: 13 chains, 13 delay cells
    Stage fix, setup_ss 10.9/0.0, hold_ss 18.6/0.0, setup_ff 168.3/0.0, hold_ff 5.2/0.0, cells 12808, area 1908

4. Sign-off of MS22 to MS24
===========================

===  =================  ====================================================  =========  ========
Run  Level (layout)     Verdict                                               Setup, SS  Hold, FF
===  =================  ====================================================  =========  ========
W79  ``nxu_bank`` (R6)  SIGNOFF PASS, 30 checks                               +13.0 ps   +7.3 ps
W80  grade bank (GB9)   FAIL on ``rebuilt`` only, 29 pass                     +6.6 ps    +11.7 ps
W81  ``nxu_bank`` (R6)  SIGNOFF PASS, 30 checks                               +13.0 ps   +7.3 ps
W82  base top (T17)     FAIL on ``rebuilt`` only, 30 pass                     +10.9 ps   +5.2 ps
W83  grade top (GT9)    FAIL on ``clocks``, ``rebuilt``, ``levels``; 28 pass  +2.1 ps    +4.2 ps
W84  ECO top (E18)      FAIL on ``rebuilt``, ``record``; 30 pass              +8.3 ps    +5.4 ps
===  =================  ====================================================  =========  ========

MS22 built the bank anew from the fresh clone, and W79 found its views
equal to the committed ones: the bank is layout R6 again. W82 and W84
failed ``rebuilt`` (and W84 ``record``, on its 129 cells against the 132
recorded) because the views and figures of T17 and E18 were not yet
committed; commits 982be25 and 745c0ba commit them. The ECO stage on T17
replaced ten response buffers whose names differ from those of T16, and
commit bc5e77c names them in the ECO's frozen exceptions; W84's ``frozen``
passed with them.

W83 failed the port skew of the grade top: 88.9 ps at SS against 45.5 ps,
at ``lnk1_tx_data[60]_reg``, 32 of 532 port registers over (66.8 ps at TT,
54.5 ps at FF). GT9's tree differs from GT8's, whose port skew passed
(W71), because the grade bank's views changed. ``levels`` failed because
W80 did.

5. Own checks and views checks
==============================

Release 1.0, base (O35, ``make checks`` in MS24): every check passed.
Flat setup at SS is +0.1 ps, from ``u_xrst_sync.g_retime.stage3_n_reg``
through ``u_bank1/xrst_n`` to the write data of ``u_bank1``'s value macro
``g_value[2]``; flat hold at FF +5.2 ps. The freeze path keeps at least
108.5 ps at SS in flat timing (into ``u_bank3``'s macro pins; ``u_bank1``
193.8 ps), where MS20's base top kept 5.2 ps.

Release 1.0, ECO (O35, ``make checks-eco`` in MS24):
``check-eco-flat-sta-ss-func`` fails: flat setup at SS is -8.7 ps on the
same path into ``u_bank1``'s value macro. On E18 the retime register's
clock arrives 1.7 ps later than on T17 and its first two gates are 5.7 ps
slower, since the ECO taps the reset's tree. The freeze path keeps at
least 79.5 ps in flat timing. Sign-off, which reads the bank through its
views, gives +8.3 ps (W84). V24, ``make check-views`` in MS24, passed at SS, TT and FF on the base
(236 arcs) and the ECO (252 arcs).

The grade with its cluster inputs held 45 ps (O36, ``make checks-g11`` in
MS23): flat setup into the banks is +9.6 ps at SS (from ``scan_in[15]``),
so the cluster paths now keep more than the 5 ps, but
``check-g11-flat-sta-ff-func`` fails: flat hold into the banks is 4.4 ps
at FF, from ``clu0_ul_rdy`` to ``u_bank0/u_cluster.unload_pointer[0]_reg``,
under the 5 ps that the grade keeps. Every other own check of the grade
passed. Its grade top's Liberty matched flat timing at SS, TT and FF on
252 arcs (V25).

6. The grade's cluster inputs
=============================

MS23 measured the second attempt on the flat setup into the grade's banks
(the first was the grade top's own input timing of commit 43d869d, run
MS21). Holding the bank's cluster inputs 45 ps above the reference moved
the flat setup from +2.9 to at least +9.6 ps, but took the flat hold at
FF from above 5 ps to 4.4 ps, left hold into ``u_bank0/clu_ul_rdy`` at
-7.7 ps at FF in the grade top's flow (15 ps of hold uncertainty at the
bank pins, 5 ps above sign-off's; sign-off's ``slack`` passed), and gave a
top whose port skew failed. The cluster inputs arrive 500 ps after the
reference at the top's ports and may change at the same edge, so the
bank's paths from them have a window of a few ps between the setup that
flat timing keeps and the hold at FF. Commit 374d3ff returns the setting
to 30 ps, with which the committed grade views were made, and MS25 built
the grade from it.

7. Sign-off of the committed views, and MS25
============================================

W87 and W88 ran ``signoff run signoff/nxu_top.toml -j 4 --release`` and
``signoff run signoff/nxu_top_eco.toml -j 4 --release`` in MS24's clone
brought to commit 745c0ba, which holds the views and figures of T17 and
E18, on MS24's build folder. W87 (02:41:41 to 03:37:54) gave SIGNOFF PASS for
the base top, 31 checks, ``rebuilt``, ``levels`` and ``record`` included,
with MS24's figures (+10.9 ps at SS, +5.2 ps at FF).
W88 (02:41:41 to 03:42:26) gave SIGNOFF PASS for the ECO top, 32 checks,
``rebuilt``, ``levels``, ``record``, ``equiv`` and ``frozen`` included:
+8.3 ps at SS, +5.4 ps at FF, 129 cells added.

MS25 built the grade bank again from a fresh clone. Its fix stage logged
the lines of GB8 (8 cells sized, one further net routed again), its final
stage read +14.6 ps at SS and +9.3 ps at FF with 23,027 cells and
2,651 um2, as GB8 did, and its LEF and Liberty views equal the committed
``views/g11`` byte for byte. W85 gave SIGNOFF PASS, 30 checks, with
``rebuilt`` and ``record``: setup +5.9 ps at SS, hold +11.7 ps at FF, IR
drop 0.76%, 45.1 mW.

MS25's grade top repeated GT8: its fix stage sized the same three cells
(``_5501_``, ``_9088_``, ``place2168``), ended with 14,951 cells and
2,088 um2 as GT8 did, and its LEF and Liberty views equal the committed
``views/g11`` byte for byte (``cmp``). Its sign-off W86 began at 03:58:43
and had not ended when this session landed, so no verdict of the grade top
with its committed views exists. By 04:12 its first 24 checks had passed,
``rebuilt``, ``slack``, ``clocks`` and ``crossings`` among them; ``drc``,
``gatesim``, ``mutants``, ``ir``, ``levels``, ``goals`` and ``record`` had
not reported; W71 (MS21) passed every check but
``rebuilt`` and ``record`` on the same layout before the views were
committed.

8. What stays open
==================

* The ECO's flat setup at SS, -8.7 ps (O35). The base top's fix stage
  launches the reset's retime register two buffers early, which leaves
  the base +0.1 ps flat on that path; the ECO's taps on the reset's tree
  take the rest. A third buffer, or a flow margin on the banks' ``xrst_n``
  pins drawn from flat timing, is the next layout of the base top.
* The grade's flat setup into its banks, +2.9 ps of 5 ps at SS (O34).
  Two attempts missed it: the grade top's input timing against sign-off's
  reference (MS21) and the bank's cluster inputs held 45 ps (MS23, section
  6). A target between the two, judged on flat setup and flat hold
  together, is the next.
* A release command run whole on a fresh clone of one commit with these
  layouts: the base top and the ECO come from MS24, which continued MS22
  from the top's fix stage at a later commit, and the grade top GT8 from
  the incremental run MS21. MS26 was stopped, and MS25's grade top sign-off
  had not ended at the landing.
