.. ============================================================================
.. MS2.rst
.. Trial base tops T12 to T14, the fix stage, and the ECO layout by make
.. ============================================================================

=======================================================
MS2: the flat setup miss, two trial tops, ECO by make
=======================================================

1. The gap between flat timing and the banks' views
===================================================

The corrected flat timing check (O4, record MS1) read setup -12.7 ps at SS
on ten value-macro inputs of ``u_bank3``, while sign-off of the top, which
sees each bank through its timing view, read +30.5 ps on the same path. The
gap was measured on every bank input of the MS1 layouts, as the worst
setup slack through the pin in flat timing against the worst slack to the
pin at the top:

* The banks' views are written as ``write_timing_model`` writes them: without
  the SDC's derates, with scalar setup values taken at the slew of a BUFx2
  driving each input. Flat timing derates the bank's inside (5% on its data
  path and on its clock path to the capturing register) and sees the slew
  that the top's wire brings.
* The gap was 6 to 43 ps on the inputs with less than 60 ps of flat slack
  (43.3 ps on ``u_bank3/cfg_wdata[13]``: 42.6 ps of the bank's input
  buffer became 56.6 ps), and up to 65 ps on inputs with 450 ps of slack.
  The flow had given the banks' clock pins 20 ps more setup uncertainty than
  sign-off, which was too little.

The first trial gave the banks' clock pins 50 ps more setup uncertainty
than sign-off (``block_pin_uncertainty`` at ``{setup 80 hold 18}`` in
``flow/nxu_top.tcl``), which covers the largest measured gap on a critical
input with 7 ps to spare, and built the top again from its floorplan with
``make top-final``, eight threads, with the bank R5 of MS1 unchanged.

2. Trial layout T12 and what it missed
======================================

T12 met flat setup: the flow's own flat run on its final netlist and
extraction read +11.8 ps at SS in func mode, and the freeze path into
``u_bank3`` had 136.0 ps. It missed three other things, each found in its
report and traced to its cause:

* Hold -3.2 ps at FF into ``aw_data[34]`` (same in flat timing). Hold repair
  at global route had stopped 3 ps short of its 10 ps margin where setup had
  no room (RSZ-0064, 196 endpoints found, one buffer added), and detailed
  routing took the rest.
* Clock slew 62.3 ps at TT, against the 60 ps limit, at ``resp_rdata[28]``
  and ``resp_rdata[29]``: both registers sat at x = 105 um while their gated
  clock's four leaf buffers stood at x = 34 um beside the other 30 registers
  of the gate.
* The net of the ``clu3_ld_vld`` input buffer was open at the buffer's
  output pin, so its extraction had no driver and the flat check stopped on a
  partly annotated net. The repair stage runs the resizer with the Vt
  sequence alone, but the resizer sized up four cells as well, and the
  swapped BUFx12f no longer met the wire that had been routed to the
  BUFx6f's pin.

3. Fixes in the flow
====================

The first two stay in the flow; the fix stage is kept for a level that
names its settings, and no level does at present (section 6).


* The repair stage keeps only changes of Vt, which keep footprint and pins,
  undoes the others in its session, and stops with an error if one is left
  in its list of swaps (two were undone on T12).
* A fix stage, ``flow/fix.tcl`` with its settings in
  ``flow/nxu_top.fix.tcl``, runs on the top's repaired database before the
  finish stage. It routes again any net left open at a pin, gives clock pins
  over 55 ps at TT a clock buffer of their own at their centre, driven from
  the level above their leaf, and puts a chain of the kit's delay cells in
  front of each endpoint under 5 ps of hold at FF or SS where setup keeps
  four times the chain's FF delay. New cells are placed with every other
  cell locked, only the changed nets are routed again, and extraction runs
  in a session of its own.

The first fix of T12 placed each delay cell at its endpoint's instance
origin, which for a bank pin is the bank's corner: one HB1 then drove
100 um of wire and took 166 ps at SS, and flat setup fell to -56.0 ps on
``u_bank2/clu_write_data[57]_reg``. The cells are now placed at the
endpoint's pin.

4. Trial layout T13
===================

T13 is T12 after the fix stage: one clock buffer (``fix_clkbuf_0``, BUFx4,
for the two far response registers) and 99 HB1 delay cells, 71 of them in
front of bank pins, where the flow's hold uncertainty is 8 ps above
sign-off's. Flow figures at the end of the stage, with the flow's
uncertainties: setup -7.9 ps at SS, hold +5.0 ps at FF and +16.0 ps at SS,
13,606 cells. Clock slew at TT is 51.1 ps at ``resp_rdata[31]_reg``.

The flow's own flat run on T13's final netlist and extraction (run O6, not
the sign-off extraction) passed every corner and mode:

=========================  ==========
Flat run, T13              Figure
=========================  ==========
Setup at SS, func          +11.8 ps
Hold at FF, func           +5.2 ps
Hold at SS, func           +15.4 ps
Setup at SS, shift         +518.7 ps
Hold at FF, shift          +5.2 ps
Freeze path, ``u_bank3``   136.0 ps
=========================  ==========

Sign-off of T13 (run W19, whole, with ``--record``) failed one check,
``clocks``, and passed 28: the port skew at SS was 74.0 ps against 50 ps
(``clu_open_q_reg`` 74 ps before the mean of the 524 xclk port registers,
26 of them over). The new placement had moved the port registers' clock
arrivals apart; MS1's tree had 46.6 ps. The ECO stage on T13 (E9) stopped
in detailed routing on a scan input of a link entry register that it had
not changed, whose neighbours were all base cells (DRT-1231). T13 was not
taken further.

5. Trial layout T14
===================

T14 kept the clock tree, placement and routing of T11 (MS1) and ran the
fix stage on it, with the flow's earlier stages as before
(``block_pin_uncertainty`` back at ``{setup 50 hold 18}``) and a setup step
in the fix stage: paths into the banks' pins were timed with 80 ps of setup
uncertainty at the banks' clock pins and their cells sized up or moved to a
faster Vt. The stage sized 53 cells (flow setup at SS -19.5 ps with the
80 ps, then +4.8 ps with the flow's own 50 ps) and added 18 HB1 delay
cells for hold (+5.0 ps at FF).

The flow's flat run on T14 (O7) passed hold (+5.1 ps at FF) and shift mode
but read setup -16.7 ps at SS in func mode, 4.0 ps worse than T11, on
``cfg_wdata[12]_reg`` to ``u_bank3``'s value macro ``wdata_in[44]``. The
top's part of the path became faster, but the last top buffer (BUFx4f)
still drives a long wire to the bank pin, and the bank's input buffer took
82.5 ps where its view assumes the slew of a BUFx2 beside the pin; the
bank's own gates behind it, 390 ps, carry the 5% derate that the view
leaves out. Sizing against the views cannot see either.

6. Outcome
==========

* The base stays at layouts R5 and T11 of run MS1, which the flow still
  makes: with no fix stage named, the repair stage's new check undoes
  nothing on T11 and its repaired database is byte-identical to MS1's.
* The flat setup miss stays open (``signoff/pending``). The fix belongs in
  the banks' views: setup and hold values that carry the SDC's derates of
  the bank's inside and the slew that the top brings to each pin, measured
  pin by pin in the view session, or a slew limit at the banks' pins that
  the top's flow can meet. Either changes the top's layout, so the ECO and
  its sign-off follow.
* A first probe of that measurement (a script run by hand in the bank's
  view session at SS, not in the flow) took, for each input, the worst
  slack from the input without the SDC's derates less the slack with them.
  It read 52.8 ps on ``cfg_wdata[13]``, 53.3 ps on ``cfg_wdata[12]`` and
  47.6 ps on ``cfg_index[4]``, against flat gaps of 43.3, 40.4 and 40.8 ps,
  but 43.7 ps on ``clu_ld_vld`` and 40.9 ps on ``clu_ld_data[57]``, whose
  flat gaps are 11.1 and 13.7 ps. A plain difference over-counts: alone,
  the bank's session derates its whole clock path and the input budgets'
  reference, where flat timing credits the clock path that launch and
  capture share. The per-pin values need that credit before they can go
  into the views. Taken from the path itself, 5% of the bank's data delay
  behind the pin plus 5% of the bank's clock latency to the capturing
  register gives about 35 ps on ``cfg_wdata[13]`` (some 450 ps and 256 ps)
  and about 15 ps on ``clu_ld_vld``, close to the flat gaps once the slew
  at the pin (14 ps on the worst path) is added to the first; this was
  worked by hand from the two reports above, not by a script.
* The settings of the fix stage used for T14 were::

      set fix_block_setup_uncertainty 80
      set fix_clock_slew    55
      set fix_clock_buffer  BUFx4_ASAP7_75t_L
      set fix_hold_target   5

7. The ECO layout by make
=========================

Two faults kept ``make eco-final`` from making the ECO layout, which E8 had
been made by running the ECO scripts by hand:

* The make rules ran the top's own repair stage (``flow/repair.tcl``) on the
  ECO stage's routed database and finished its result, although the ECO
  stage repairs within its cell budget and writes ``repair.odb`` itself.
  The ECO stage is now the one rule that makes ``repair.odb``, and the
  finish stage reads it.
* Detailed routing of the changed nets can stop on a pin of a net that was
  not changed, left with no access point (DRT-1231, met on T13's base). The
  ECO stage now reads the router's messages, takes up the wires of every
  signal net of that pin's cell, routes them again with the changed nets,
  and gives up after three rounds.

Layout E10 is ``make eco-final`` at eight threads in a clone whose build
folder held MS1's layouts: the base stages found their inputs unchanged,
and the top's finish stage, whose script changed, wrote a final DEF and
netlist byte-identical to T11's. The ECO stage's figures were those of E8
at every step (129 cells added, none moved, the same ten buffers replaced,
setup +7.1 ps and hold -4.5 ps at the end with the flow's uncertainties),
and E10's final DEF and netlist are byte-identical to E8's, made at ten
threads. Sign-off run W18 of E8 therefore holds for E10, and the
configuration's ``[frozen]`` exceptions and record row stand as they are.

8. Run S1: ``make -j3 signoff`` with the ECO
============================================

S1 ran the new ``make -j3 signoff THREADS=8 SIGNOFF_JOBS=8``, with an empty
``HOME``, on the tree of commit 988616f, in a clone whose build folder held
MS1's layouts. Every layout stage of both levels and the ECO stage found its
inputs unchanged, and the top's finish stage, whose script changed, wrote
T11's DEF and netlist again byte for byte; so S1 is not a clean-checkout
run. It built the hand-off views of both revisions, ran ``signoff run`` on
all three configurations, the bank's first and the two tops' side by side,
and every own check. It started at 18:27 and ended at 19:31 (64 minutes),
with ``make`` exiting 2 because the flat check failed, as listed.

========================  ======  ========  ===================================================
Step                      Exit    Time (s)  Result
========================  ======  ========  ===================================================
``signoff_nxu_bank``      0       962       W20: SIGNOFF PASS, 30 checks
``signoff_nxu_top``       0       1,496     W21: SIGNOFF PASS, 31 checks
``signoff_nxu_top_eco``   0       1,594     W22: SIGNOFF PASS, 32 checks
``checks``                2       304       O8: all pass but flat setup at SS, -12.7 ps
``checks_eco``            2       427       O9: all pass but flat setup at SS, -16.2 ps
``check_views_base``      0       277       V2: 236 arcs at SS, TT and FF within their terms
``check_views_eco``       0       231       V3: 252 arcs at SS, TT and FF within their terms
========================  ======  ========  ===================================================

The sign-off figures equal those of W11, W12 and W18: setup +11.8 ps and
hold +1.2 ps in the bank, +12.2 ps and +2.1 ps at the base top, +7.5 ps and
+3.3 ps at the ECO top, port skew 30.2, 46.6 and 47.3 ps, power 42.3 mW for
the bank and 197.5 mW for either top with its banks. The record check
passed at all three levels with no new row.
