.. ============================================================================
.. MS3.rst
.. The flat setup miss closed by the top's fix stage, and the clean run MS3
.. ============================================================================

========================================================================
MS3: two clock gates moved up their tree, and one clean ``make signoff``
========================================================================

1. Where the flat miss came from
================================

The flat timing check of layout T11 (run O4, record MS2) read setup
-12.7 ps at SS in func mode on ten value-macro inputs of ``u_bank3``. The
worst path, read again on T11's final netlists with the flow's extraction
(a probe run by hand in ``sta``, not a check of the flow), was:

=============================================  ==========
Segment of ``cfg_wdata[13]_reg`` to            Time at SS
``u_bank3`` value macro ``wdata_in[13]``
=============================================  ==========
Launch clock at the register                   641.6 ps
Clock to output and top's buffers to the pin   383.9 ps
Bank's input buffer and gates to the macro     452.4 ps
Capture clock at the macro's ``wclk``          532.8 ps
Uncertainty 30, setup 50, pessimism credit     -67.6 ps
Slack                                          -12.7 ps
=============================================  ==========

The top's registers are clocked about 100 ps after the banks' value macros:
the top's tree is balanced to the banks' flip-flops (the integration notes,
section 4.2), and each bank clocks its macros from an earlier branch than
its flip-flops. The 32 registers of ``cfg_wdata`` sit behind the
``capture_data`` clock gate, whose clock the tree builder had delayed by a
chain of 13 buffers (``delaybuf_30_xclk`` to ``delaybuf_42_xclk``, 23 to
25 ps each at SS) to meet that balance. The banks' views carry the early
macro clock in their setup values, but not the 5% derates of the bank's
inside nor the slew of the top's wire at the pin, so the top read this path
43.3 ps better than flat timing (+30.5 ps at sign-off, record MS2) and its
repair left it.

From the same probe, the paths from these 32 registers had, at the fast end,
hold slack of +1.8 ps at FF (``trig_value[44]_reg``, a top register) and at
least +8.7 ps elsewhere, and the paths into them had over 800 ps of setup
slack: an earlier launch costs hold only, which delay cells can pay.

2. The fix
==========

The fix stage (``flow/fix.tcl``), which the flow runs on a level that names
its settings, gained a first step: each clock pin listed in
``fix_clock_advance`` is joined to the net that many buffers higher in its
tree, and a buffer left without a load is removed with its net. The top's
settings (``flow/nxu_top.fix.tcl``) list two clock gates, each one buffer
up:

* ``u_csr.u_gate_capture_data`` (the 32 ``cfg_wdata`` registers):
  ``delaybuf_30_xclk`` removed, about 25 ps earlier at SS.
* ``u_csr.u_gate_capture_address`` (``list_dim``, ``list_step`` and the
  other captured address fields): ``clkbuf_branch_19`` removed, about 33 ps
  earlier at SS. With only the first gate moved (an intermediate layout,
  not kept), flat setup at SS was -8.1 ps on ``list_dim[1]_reg`` into
  ``u_bank3``'s read addresses ``raddr_in[4]``, the next paths of the same
  kind.

The stage's hold step then put 30 delay cells (one HB4, 29 HB1) in front of
the endpoints under 5 ps of hold at FF with the flow's uncertainties:
``trig_value[44]_reg`` (-10.3 ps), 14 scan inputs of top registers, and 12
``clu_ld_data`` pins of ``u_bank0`` that were at 4.4 to 5.0 ps before the
fix. Only the two changed clock nets and the nets of the new cells were
routed again. The clock tree of every other sink, the placement of every
other cell and the port registers' clocks are those of T11.

3. Layout T15 and its flat timing
=================================

Layout T15 is T11 with this fix stage, made by ``make top-final`` at eight
threads in a folder that held MS1's layouts, so that every earlier stage of
both levels found its inputs unchanged. The fix stage ended at setup
+12.3 ps at SS and hold +4.5 ps at FF with the flow's uncertainties, 13,233
cells; clock slew at TT is 53.3 ps (``resp_rdata[31]_reg``).

The flow's own flat run on T15's final netlists and extraction (run O10,
``scripts/flat_sta.tcl`` on the flow's extraction rather than sign-off's)
passed every corner and mode:

=========================  ==========  ==========
Flat run                   T11 (O4)    T15 (O10)
=========================  ==========  ==========
Setup at SS, func          -12.7 ps    +6.5 ps
Hold at FF, func           +1.8 ps     +4.5 ps
Hold at SS, func           \-          +21.4 ps
Setup at SS, shift         \-          +523.4 ps
Hold at FF, shift          \-          +4.5 ps
Freeze path, ``u_bank3``   70.3 ps     70.2 ps
=========================  ==========  ==========

The worst setup path at SS is now ``list_dim[1]_reg`` to ``u_bank3``'s
value macro ``raddr_in[4]`` (+6.5 ps), then ``cfg_wdata[13]_reg`` to
``wdata_in[13]`` (+10.0 ps) and ``u_alist.send_dim_q[0]_reg`` into
``u_bank0`` (+10.4 ps).

4. The ECO on the fixed base
============================

Layout E11 is ``make eco-final`` on T15 at eight threads. The ECO stage made
the same changes as on T11 (129 cells added, none moved, the same ten
buffers replaced by the OR gates of the new read terms), so the ``[frozen]``
exceptions of ``signoff/nxu_top_eco.toml`` stand. Its flow figures were
setup +4.8 ps at SS and hold +4.1 ps at FF, with the flow's uncertainties.

The flow's flat run on E11 (run O11) read setup -4.7 ps at SS in func mode,
on a path that the base has at +6.6 ps: from the reset synchroniser's last
stage (``u_xrst_sync.g_retime.stage3_n_reg``) through the inverter
``_5445_`` into ``u_bank3``'s gather-list macro ``ce_in``. The freeze gate
of the ECO (``eco_8887``, an AND3x4) takes its reset-enable input from
``_5445_``'s own net, where it arrives earliest; that one more load made
the inverter (INVx1, RVT) 6.7 ps slower and the BUFx5 after it 4.5 ps. On
T11 the same path was hidden behind the -16.2 ps of the ECO's flat run O5.

The ECO stage now moves each base driver that a gate of the freeze path
taps at its own net to the SLVT cell of its footprint. The first version
swapped them before routing (layout E12): the changed nets were then routed
otherwise than in E11, the output net of ``rx_ptr[6]_reg`` carried 23.3 fF
of wire, and the flow read setup -26.5 ps at SS into ``u_bank0/rx_ptr[6]``.
The swap now comes after the last route (layout E13), so that E13 has E11's
routes, with ``_5445_`` and ``_5515_`` in SLVT.

The flow's flat runs on the three ECO layouts:

=========================  ==========  ==========  ==========
Flat run                   E11 (O11)   E12 (O12)   E13 (O13)
=========================  ==========  ==========  ==========
Setup at SS, func          -4.7 ps     -43.2 ps    +6.3 ps
Hold at FF, func           +4.1 ps     +4.1 ps     +4.1 ps
Setup at SS, shift         +523.2 ps   +523.5 ps   +523.2 ps
Hold at FF, shift          +4.1 ps     +4.1 ps     +4.1 ps
Freeze path, ``u_bank3``   48.2 ps     49.3 ps     48.2 ps
=========================  ==========  ==========  ==========

E13's flow figures equal E11's (setup +4.8 ps at SS, hold +4.1 ps at FF,
13,352 cells), and its ECO stage again added 129 cells, moved none and
replaced the same ten buffers. The freeze path into ``u_bank3`` keeps
48.2 ps in the ECO.

5. Preview of the top's sign-off
================================

Run W23 was ``signoff run signoff/nxu_top.toml`` on T15 in the working
folder, whose build held no sign-off report of the bank. The 27 checks
that could run passed, ``clocks`` (port skew) and ``slack`` among them;
``power``, ``ir`` and ``levels`` stopped on the missing
``build/signoff/nxu_bank/report.json``, and ``record`` failed only because
power was not measured. Its figures were setup +12.3 ps and hold +4.5 ps
(W12: +12.2 and +2.1 ps), cell area 1,898.7 um2 and wire length
172,470 um, all within the record's tolerance of T11's row.

6. Run MS3: one ``make signoff`` from a clean checkout
=======================================================

MS3 rebuilt every level of both revisions from a fresh clone of commit
ffa7ffc, with an empty build folder and an empty ``HOME``, in one command
started at 22:07:49::

    make -j3 signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

No stage was run by hand, and every ``signoff run`` in it was a release run.
Two earlier starts of the same command, on commits 597715b and c011cac,
were stopped during the bank's routing when the ECO stage changed (sections
4 and 5); nothing of theirs is used. The layouts that MS3 made are
byte-identical to those of the working folder: the bank's final DEF to R5's,
the top's final DEF and netlist to T15's, and the ECO's to E13's, so
the flow repeats exactly at eight threads.

==========================  ========================================================
Step                        Result
==========================  ========================================================
``signoff_nxu_bank``        W24: SIGNOFF PASS, 30 checks, record passed (839 s)
``signoff_nxu_top``         W25: SIGNOFF FAIL, 30 checks pass; ``rebuilt`` failed (1,737 s)
``signoff_nxu_top_eco``     W26: SIGNOFF FAIL, 30 checks pass; ``rebuilt`` and ``electrical`` failed (2,786 s)
``checks``                  O14: every own check of the base passes
``checks_eco``              O15: All pass: flat setup +6.3 ps at SS, hold +4.1 ps at FF, SLVT 2.91%, scan 24 chains
``check_views_base``        V4: PASS, 236 arcs at SS, TT and FF
``check_views_eco``         V5: PASS, 252 arcs at SS, TT and FF
==========================  ========================================================

W25 failed one check: the top's committed Liberty views (``views/base``)
were those of T11, and the fix stage's delay cells in front of
``u_bank0``'s ``clu_ld_data`` pins had moved 64 to 66 arcs of the port bus
``clu0_ld_data`` by up to 26 ps (456.4 against 430.6 ps at SS). The preview
W23 had not seen it, since its folder's hand-off views were T11's too. Every
other check passed, ``record`` included: setup +12.3 ps at SS, hold +4.5 ps
at FF, port skew 46.8 ps at SS (46.6 ps on T11), clock slew 53.3 ps at TT,
static drop 1.12% and 1.13%, power 197.5 mW, no router marker, DRC and LVS
clean. The ECO top's views were stale in the same way.

The own checks of the base (O14) read, on sign-off's extraction:

=========================  ==========
Flat run, T15              Figure
=========================  ==========
Setup at SS, func          +6.5 ps
Hold at SS, func           +21.4 ps
Setup at FF, func          +173.8 ps
Hold at FF, func           +4.5 ps
Setup at SS, shift         +523.4 ps
Hold at FF, shift          +4.5 ps
Freeze path, worst bank    70.2 ps
=========================  ==========

with SLVT at 1.15% of the bank's cells and 2.83% of the top's, the IR split
within 1.5% a level and 3.0% in all, the four-state run clean on RTL and
routed netlists, scan shift through all 4 and 24 chains, every access
within 6 cycles, and the floorplan and scan targets met.

7. The views brought to the release layouts, and the release runs
=================================================================

Commit 1b9356e puts the views that MS3 built for both tops into
``views/base`` and ``views/eco``; it changes no file that a build reads.
The release runs W27 (``nxu_top``) and W28 (``nxu_top_eco``) ran
``signoff run --release`` on a clone of 1b9356e whose build folder was a
copy of MS3's (the sign-off folders of the tops excepted), so they judge
MS3's layouts against the new views. W24 stands for the bank, whose views
did not change.

* W27: SIGNOFF PASS, 31 checks, record passed
* W28: SIGNOFF FAIL: 31 pass, rebuilt among them; electrical failed (section 8)

W26 passed the other 30 checks, ``frozen``, ``goals`` (129 cells added,
none moved) and ``record`` among them: setup +4.8 ps at SS, hold +4.1 ps at
FF, port skew 47.5 ps at SS, static drop 1.12% and 1.13%, power 197.5 mW.

8. The ECO's slew miss
======================

W26 and W28 fail ``electrical``: seven pins of the output net of
``rx_ptr[6]_reg`` (SDFHx1, RVT) see 398.5 ps of slew at SS, against the
320 ps limit, among them ``eco_8892/A1``, the new gate of the ECO that taps
that register's own net, and the base gate ``_5925_/B2``. On T15 the ECO
stage routed the net with 19.5 fF of wire (13.8 fF in the ECO of the
intermediate base with one gate advanced). A probe in OpenROAD on MS3's ECO
database and sign-off's SS extraction (by hand, not a check of the flow)
read 398.5 ps at ``eco_8892/A1`` as it is and 287.0 ps with the register in
SLVT. The next step is an ECO stage that moves the driver of each net it
changed to SLVT where that net's slew at SS exceeds the limit after the last
route, as it already does for the freeze gate's drivers, then the ECO's
sign-off. The miss stands in ``signoff/pending``.

9. Stage times
==============

The run time of each stage of MS3, from the logs of its build folder, in
seconds. Routing and the top's sign-off run dominate; the top's fix stage
takes 16 minutes and the ECO stage 28, both with the sign-off runs beside
them.

===========  ========  ========  ========
Stage        Bank      Top       ECO
===========  ========  ========  ========
synthesis    34        10        11
floorplan    23        30        \-
placement    414       168       \-
clock tree   114       669       \-
routing      1,960     1,586     \-
repair       67        82        \-
fix          \-        959       \-
ECO stage    \-        \-        1,707
finish       76        56        73
clock slew   25        17        25
sign-off     839       1,737     2,786
===========  ========  ========  ========

The command ended at 01:27:44 with exit 2 (3 hours and 20 minutes), since two sign-off steps had failed; every other step exited 0.
