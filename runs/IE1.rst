.. ============================================================================
.. IE1.rst
.. Testbench requests across the clock crossing
.. ============================================================================

=====================================================================
IE1 to IE4: requests that cross from hclk to xclk in invalid_edges
=====================================================================

1. Cause
========

The ECO testbench's ``invalid_edges`` test lands an ABORT and a VALID clear
at offsets of -2 to 2 and -1 to 1 edges from the freeze edge of an invalid
word. It measures once per run how many ``xclk`` edges an OPEN and a STATUS
clear take from their request (``measure_command_delay`` and
``measure_register_delay``) and then relies on every later request taking
as many. The locked bench placed every request as follows::

    task automatic align_bus(output longint posted);
      ahb_drain();
      wait_xclk(6);
      while (xedge % 5 != 0) begin
        @(negedge xclk);
      end
      posted = xedge;
    endtask

An ``xclk`` edge whose count is a multiple of five is one phase of ``hclk``
only when five ``xclk`` periods equal two ``hclk`` periods, as at 1.0 ns.
At other periods each request meets ``hclk`` at another phase, crosses in
another count of ``xclk`` edges, and lands an edge away from the bench's
expectation. Run GF3 showed this on one RTL: the run passes at 1.0 ns and
fails at 0.5, 0.909, 0.95 and 0.98 ns (at 0.909 ns, AHB read 0040 returned
00000000 where the model held 00000102). The RTL takes a request as
interface section 4.3 now states: the request rises at ``hclk`` edge A + 2
after the address phase that ends at edge A, and with x the first rising
``xclk`` edge after it, a register write takes effect at edge x + 4 and a
command at edge x + 5.

2. Correction
=============

The correction is ``eco/tb_crossing.patch``, applied after the ECO's
``eco/tb.patch``. It changes only how the requests of ``invalid_edges`` are
placed. Sign-off refuses a pending row on the lock ("the lock can't be left
open"), so the locked ``eco/tb.patch`` is kept byte-equal to its locked copy
and the correction stands at a path of its own, for the lock to take as a
new file, which it has since done (SHA-256
bb89600adba94bb4b3188a64d0fcdc956f2ab0f82d665f63f9866624cf6f550d). Commit d41917d held the same bench as one changed ``eco/tb.patch``;
the combined file of 9abaae4 is byte-equal to it.

The bench now plans each placement from the measured periods of both
clocks. A placement at a falling ``xclk`` edge is taken when the crossing
edge lies at least 50 ps from the rising ``xclk`` edges that sample it and
the falling ``hclk`` edge at which the master takes the request lies at
least 50 ps from the placement edge::

    pickup   = hclk_fall_ns + HCLK_PERIOD * ($floor((place - hclk_fall_ns) / HCLK_PERIOD) + 1.0);
    crossing = pickup + HCLK_PERIOD / 2.0 + 2.0 * HCLK_PERIOD;
    lead     = int'($floor((crossing - rise) / xclk_seen_ns));
    phase    = crossing - rise - lead * xclk_seen_ns;
    return (pickup - place >= CROSSING_GUARD) && (place - (pickup - HCLK_PERIOD) >= CROSSING_GUARD) &&
           (phase >= CROSSING_GUARD) && (xclk_seen_ns - phase >= CROSSING_GUARD);

Each request's reference edge is its placement edge less the difference
between its count of edges to the crossing and the first request's
(``posted = at + lead - crossing_lead``), so the delays measured on the
first requests hold to the edge for every later one. The ABORT and the
VALID clear are placed together with the schedule's start, which is called
before or after the write as the crossing's length requires, so that they
land at words 2 and 5 plus the offset at every period, the words that the
locked bench used at 1.0 ns::

    start_at = posted + delay - base - word - 2;
    if ((start_at >= xedge && (start_at >= at || start_at <= at - 2)) || at > xedge + ALIGN_LIMIT) begin

``measure_register_delay`` waits from the reference edge instead of the
placement edge. Every test, offset, seed, run and model comparison is
kept, every expectation is exact to the edge, and no request is checked
against its own landing. A placement that cannot be found within 2,500
``xclk`` edges ends the run with a ``bench:`` failure. The model is
unchanged, as are ``tb/nxu_tb.sv`` and ``tb/nxu_model.sv``.

3. Runs
=======

The runs are given in the next table.

====  ====================================================  =====================================================
Run   What                                                  Result
====  ====================================================  =====================================================
IE1   The corrected bench's ``invalid_edges`` on the ECO    714 of 714 pass: 0.40 to 1.40 ns in steps of 10 ps,
      RTL, built once by sign-off, at 119 settings, seeds   0.905 to 0.915 ns in steps of 1 ps (0.91 ns twice),
      1 to 3, alone and after ``invalid``                   0.455, 0.975, 0.985, 0.995, 1.6, 2.0 and 2.5 ns
IE2   ``signoff run signoff/nxu_top_eco.toml --only         bench 9 of 9, gatesim 10 of 10 (synthesised and final
      design,bench,gatesim,coverage,mutants`` on E14,       netlists), lines 100%, branches 100%, mutants 28 of
      at 1.0 ns                                             30 (93.3%) and 19 of 20 (95%), as in W33
IE3   ``make check-invalid-edges``: ECO and grade RTL at    66 of 66 pass on each, after the first ECO run's
      0.5, 0.6, 0.7, 0.8, 0.9, 0.909, 0.95, 0.98, 1.0,      verdict was mended (below)
      1.1 and 1.2 ns, seeds 1 to 3, alone and after
      ``invalid``
IE4   ``make check-invalid-edges-faults``: two fault        Each case fails every run on both RTLs at 1.0 ns and
      cases on the ECO and the grade RTL                    909 ps (section 4)
====  ====================================================  =====================================================

Before the correction, the placement rules were tried in three earlier
forms on the same grid. With one fixed count of edges to the crossing, the
wait for that count could run past the schedule (0.5 ns, and 0.909 ns with
seed 2). With the ABORT and clear placed after the start alone, the words
moved with the period and fell outside the schedule at 0.69 to 0.84, 0.97
and 0.99 ns. With the phase kept clear of the falling ``xclk`` edge as
well, periods near a whole fraction of 2.5 ns (0.82, 0.99 and 1.24 ns)
waited several ``hclk`` periods for a placement. No run of any form missed
an expected edge, and every failure was a ``bench:`` placement message.
The first ``make`` run of the ECO sweep read the last line of each log,
which is sign-off's probe output, and so called 66 passing runs errors;
the verdict now reads the ``BENCH PASS`` line, and the runs pass.

4. Fault cases
==============

``tests/cases/invalid_edges_abort_sets_valid.patch`` lets an invalid word
set VALID at the edge of an ABORT (``inv_set = inv_freeze``), and
``tests/cases/invalid_edges_clear_wins.patch`` lets a VALID clear win over
a set at the same edge. The fault cases are applied to copies of the ECO's
and the grade's sources. Each fails every run at 1.0 ns and 909 ps, as in
these lines of IE4::

    1.0    seed 3 invalid_edges  fail BENCH FAIL: AHB read 0040 returned 00000102, the model held value/known 00000000/ffffffff
    0.909  seed 3 invalid_edges  fail BENCH FAIL: AHB read 0040 returned 00000042, the model held value/known 00000142/ffffffff

The locked bench's run is the sweep's own bad input: GF3 ran it at 0.5,
0.909, 0.95 and 0.98 ns, where it fails. No configuration lists a
``[[fault]]``, and the formal fault cases in ``tests/cases`` damage the RTL
alone, which this change does not touch.

5. The grade with the corrected bench
=====================================

Run MG2 was ``make -j3 signoff-g11 THREADS=8 SIGNOFF_JOBS=6`` at commit
40ec60e in the working folder, which held GB7 and GT6 as ``make g11-final``
had rebuilt them on this machine. The new bench patch made the grade's
sources newer, so synthesis, floorplan and placement ran again. Each
placed database equalled the old one, and every later stage reported
"inputs unchanged". MG2 ended with exit 0 after 55 minutes, and each step's
result is given in the next table.

==========================  =========================================================
Step                        Result
==========================  =========================================================
``signoff_nxu_bank_g11``    W46: SIGNOFF PASS, 30 checks, record passed (1,074 s)
``signoff_nxu_top_g11``     W47: SIGNOFF PASS, 31 checks, record and levels passed (1,564 s)
``checks_g11``              O26: every own check of the grade passes (400 s)
``check_views_g11``         V15: PASS, 252 arcs at SS, TT and FF (163 s)
==========================  =========================================================

W46 and W47 read the slack, power and IR figures of W38 and W40 (setup
+9.2 and +10.6 ps at SS, hold +2.5 and +3.7 ps at FF, 45.1 and 211.0 mW),
and their ``rebuilt`` checks found the committed views equal to the built
ones. The function checks that the locked bench had stopped now pass:

==============================  ===================  ===================
Check                           Bank (W46)           Top (W47)
==============================  ===================  ===================
Bench, 5 runs                   5 of 5               5 of 5
Gatesim, both netlists          10 of 10             10 of 10
Coverage, lines and branches    100% and 100%        99.26% and 99.40%
Mutants, all and control        100% and 90%         93.3% and 95%
==============================  ===================  ===================

O26 measured at most 6 cycles for every access in all five runs, and its
run at a bound of 2 failed as it must. W46 and W47 were not ``--release``
runs. Their ``lock`` check passed because ``eco/tb.patch`` equals its
locked copy, while the bench that they ran also holds
``eco/tb_crossing.patch``, which the lock did not then hold; it holds it
since, and the release runs of record MS6 check it.

6. Not done
===========

The grade's bench, gatesim, coverage, mutants and access bound were run
within the whole sign-off runs of MG2 (section 5), not as separate
``--only`` runs. The sweep of IE1 ran on the ECO RTL alone; IE3 ran both
RTLs. ``make signoff`` of release 1.0 was not repeated at this
commit. Its ECO configuration now runs the corrected bench, whose function
checks IE2 gives. Release 1.0 itself stays commit f8fc6bb with the locked
bench.
