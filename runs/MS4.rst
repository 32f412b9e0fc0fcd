.. ============================================================================
.. MS4.rst
.. The ECO's slew step, and the release run MS4
.. ============================================================================

=====================================================================
MS4: the ECO's slew step, and the release run of release 1.0
=====================================================================

1. The ECO's slew step
======================

Record MS3 (section 8) left one check open: on the ECO layout E13, seven
pins of the output net of ``rx_ptr[6]_reg`` (SDFHx1, RVT), which a new gate
of the ECO taps, saw 398.5 ps of slew at SS against the 320 ps limit. The
flow's own extraction reads the same figure as sign-off's on that net
(398.5 ps at ``eco_8892/A1``, a probe in OpenROAD on E13's final database
and SPEF, by hand), so the ECO stage can see the miss itself.

The ECO stage (``flow/eco.tcl``, section "Slew on the changed nets") now
takes, once every route is done and after the freeze gate's drivers have
moved to SLVT, every net that the ECO changed or made, and reads the worst
slew on its pins at SS. The driver of each net over ``eco_slew_limit``
(300 ps, 20 ps under the limit, in ``flow/nxu_top_eco.tcl``) moves to the
SLVT cell of its footprint, so that no place or wire changes; a net still
over the limit after that stops the stage with an error. The specification
(section 10.6) states the rule.

Before the swap, the same probe read the paths from ``rx_ptr[6]_reg`` at
FF with hold slack of +73.6 ps at the least (``u_alist.recv_dim_q[0]_reg``)
and +47.6 ps after it, and setup into ``u_bank0/rx_ptr[6]`` went from
+19.6 to +132.1 ps at SS: the faster clock to output costs no hold that
the design lacks.

Layout E14 is ``make eco-final`` at eight threads on T15 in the working
folder, with this stage. Its log lists::

    ECO slew: rx_ptr[2]_reg of _0338_, 312.5 ps at SS, SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL, now 224.3 ps
    ECO slew: rx_ptr[6]_reg of _0342_, 398.5 ps at SS, SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL, now 287.0 ps
    ECO slew: 2 drivers of changed nets moved to SLVT, 0 nets over 300 ps left

(the two names printed with the database's escapes before commit f8fc6bb).
The other figures of E14 equal E13's: 129 cells added, none moved, the same
ten buffers replaced, ``_5445_`` and ``_5515_`` in SLVT, setup +4.8 ps at
SS and hold +4.1 ps at FF with the flow's uncertainties, 13,352 cells. The
ECO views that ``make handoff-views-eco`` wrote from E14 are byte-identical
to the committed ``views/eco``, since neither register drives a port path.

Runs on E14 in the working folder, whose pending list still held the row of
the miss:

* O17, the flow's flat run on E14's netlists and extraction: setup +6.3 ps
  at SS and hold +4.1 ps at FF in func, +523.2 and +4.1 ps in shift, as O13.
* W29, ``signoff run --only electrical``: 13 of 14 items pass; the one
  failure is the pending row, which has nothing left to fail.
* W30, the whole release run of ``nxu_top_eco``: 31 checks pass, and
  ``electrical`` fails on the stale pending row alone. Its worst slew is
  287 ps at SS and 208 ps at TT, both at ``eco_8892/A1``; setup +4.8 ps,
  hold +4.1 ps, power 197.5 mW, record passed.

Commit 7f96a17 carries the stage and removes the row from
``signoff/pending``, which is now empty.

2. Access time on the ECO revision
==================================

The access-time check (``tests/faults/access_bound.sh``) now takes the
revision, and ``make checks-eco`` runs it on the ECO's bench with the probe
of the base's check. Run O16, in the working folder: every ``xclk`` access
of all five ECO bench runs is acknowledged within 6 cycles of the 7 allowed,
and the run at a bound of 2 fails on the first register read (3 cycles), as
it must. The base's check in its short form (the run at a bound of 2 and
one run at the default), run again with the new script, passes as before.

3. Run MS4
==========

MS4 rebuilt every level of both revisions from a fresh clone of commit
f8fc6bb, the release commit of release 1.0, with an empty build folder and
an empty ``HOME``, in one command started at 02:49:31::

    make -j3 signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

No stage was run by hand, and every ``signoff run`` in it was a release run,
with ``signoff/pending`` empty. A first start of the same command on
commit 7f96a17, at 02:37, was stopped during the bank's routing so that the
release commit would carry the ECO's access-time check (section 2) and the
log fix of f8fc6bb; nothing of it is used. The command ended at 05:55:46
with exit 0 (3 hours and 6 minutes).

The layouts that MS4 made are byte-identical to those of the working
folder: the bank's final DEF to R5's, the top's final DEF and netlist to
T15's (and so to MS3's), and the ECO's final DEF and netlist to E14's. The
top views that MS4 built equal the committed ``views/base`` and
``views/eco`` byte for byte, and the clone had no changed file at the end.

==========================  ========================================================
Step                        Result
==========================  ========================================================
``signoff_nxu_bank``        W31: SIGNOFF PASS, 30 checks, record passed (1,117 s)
``signoff_nxu_top``         W32: SIGNOFF PASS, 31 checks, record passed (1,397 s)
``signoff_nxu_top_eco``     W33: SIGNOFF PASS, 32 checks, record passed (1,569 s)
``checks``                  O18: every own check of the base passes (391 s)
``checks_eco``              O19: every own check of the ECO passes (330 s)
``check_views_base``        V6: PASS, 236 arcs at SS, TT and FF (209 s)
``check_views_eco``         V7: PASS, 252 arcs at SS, TT and FF (175 s)
==========================  ========================================================

The checks not applicable were ``frozen``, ``antenna``, ``levels`` and
``faults`` for the bank, ``frozen``, ``antenna`` and ``faults`` for the
base top, and ``antenna`` and ``faults`` for the ECO top: the kit has no
antenna rules, no configuration lists a ``[[fault]]``, only the ECO
freezes a start, and the bank has no level below it.

Figures of the sign-off runs:

==================================  ===============  ===============  ===============
Figure                              Bank (W31)       Top (W32)        ECO top (W33)
==================================  ===============  ===============  ===============
Setup at SS, func                   +11.8 ps         +12.3 ps         +4.8 ps
Hold at FF, func                    +1.2 ps          +4.5 ps          +4.1 ps
Port skew at SS, ``xclk``           30.2 ps          46.8 ps          47.5 ps
Clock slew at TT, sign-off          14.9 ps          53.3 ps          53.3 ps
Slew at SS, worst pin               317.9 ps         254.7 ps         287.0 ps
Static drop, VDD and VSS            0.69%, 0.65%     1.12%, 1.13%     1.12%, 1.13%
Power on the workload, TT           42.3 mW          197.5 mW         197.5 mW
Die area                            13,625 um2       67,105 um2       67,105 um2
ECO cells added plus moved          \-               \-               129
Mutants, all and control            \-               \-               93.3%, 95%
==================================  ===============  ===============  ===============

The ECO's worst setup path at SS runs from ``u_bank0/cfg_rdata[0]`` to
``resp_rdata[0]_reg/D``, its worst hold path at FF inside the top's link 3
(``rd_ptr_q[1]_reg`` to ``empty_reg``).

The own checks, on sign-off's extraction (excerpt
``runs/excerpts/release_ms4.txt``):

=========================  ==========  ==========
Own check                  Base (O18)  ECO (O19)
=========================  ==========  ==========
Flat setup at SS, func     +6.5 ps     +6.3 ps
Flat hold at SS, func      +21.4 ps    +23.1 ps
Flat setup at FF, func     +173.8 ps   +173.7 ps
Flat hold at FF, func      +4.5 ps     +4.1 ps
Flat setup at SS, shift    +523.4 ps   +523.2 ps
Flat hold at FF, shift     +4.5 ps     +4.1 ps
Freeze path, worst bank    70.2 ps     48.2 ps
SLVT share of the top      2.83%       2.92%
Scan chains of the top     24 pass     24 pass
Access time, every run     6 cycles    6 cycles
=========================  ==========  ==========

with SLVT at 1.15% of the bank's cells, the bank's 4 chains flushed (longest
191 flops; the top's longest 286 in the base and 301 in the ECO), the IR
split within 1.5% a level and 3.0% in all, the four-state run clean on RTL
and routed netlists, the floorplan and scan targets met, and each
access-time check failing at a bound of 2 as it must.

4. Stage times
==============

The run time of each stage of MS4, from the logs of its build folder, in
seconds. The bank's sign-off run shared the machine with CI run CI11
(1,117 s, against 839 s in MS3); the tops' runs took 1,397 and 1,569 s,
against 1,737 and 2,786 s in MS3.

===========  ========  ========  ========
Stage        Bank      Top       ECO
===========  ========  ========  ========
synthesis    48        16        15
floorplan    32        33        \-
placement    395       279       \-
clock tree   149       801       \-
routing      2,142     1,709     \-
repair       111       68        \-
fix          \-        920       \-
ECO stage    \-        \-        1,432
finish       127       55        80
clock slew   51        18        25
sign-off     1,117     1,397     1,569
===========  ========  ========  ========

5. Release 1.0
==============

Release 1.0 is commit f8fc6bb: both revisions are signed off at every
level by this one ``make signoff`` from a clean checkout, every own check
passes, the hand-off views of both revisions are built by make, and the
committed LEF and Liberty views equal those built. Later commits change
records only.

What stays open is listed in the README: the banks' views leave out the
bank's inside derates and the slew at each pin, so that flat timing closes
only through the fix stage and the ECO's SLVT steps; the fix stage repeats
helpers of the ECO stage; and the banks' views were written with the SDC's
output load and input drive.
