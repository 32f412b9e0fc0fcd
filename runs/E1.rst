.. ============================================================================
.. E1.rst
.. ECO stage on the routed base top
.. ============================================================================

====================================
E1 to E8: the ECO on the routed base
====================================

The ECO stage (``flow/eco.tcl``) adds the patch's cells to the routed base
top of layout T10, which run MS1 rebuilt unchanged as T11. Eight runs of the
stage were made before the ECO layout was judged, each on the same base
database and with the same patched RTL. Each run took in the fixes that the
one before called for.

Patch and cell count
====================

``flow/eco_patch.py`` takes the patch from the two synthesised netlists. The
registers keep their names in both, so every register of the base is found
in the new netlist, and 31 are new. The data cone of each new register and of
each kept term of the patched RTL is copied, and a cone ends at a register, a
port or a macro pin. A copied net that has the same function as a net of the
base, over every value of its sources (at most 20 sources a cone), is taken
from the base instead of copied. Random patterns alone matched the rare
register-read terms to a constant, so each match is checked exactly.

==========================================  ======
Cells                                       Count
==========================================  ======
Flip-flops, scan, on their gates' leaves    31
Gates copied from the new netlist           68
Port buffers of ``lnk{d}_rx_inv``           4
OR gates at the freeze gate, the status     12
gate's enable and ten response flops
Delay cells for hold                        14
Total added, base cells moved (E8)          129, 0
Base buffers replaced by OR gates (E8)      10
==========================================  ======

Without the functional matching the cones held 213 gates, 96 of them
buffers that synthesis had put on register outputs.

Runs
====

The runs are listed in the next table. Slack is the flow's own figure at SS
after extraction, with the flow's extra 20 ps at the banks' clock pins and
the freeze paths held to the period less 30 ps.

=====  ==========================================================  ===============================================
Run    Change                                                      Result
=====  ==========================================================  ===============================================
E1     Cells added at the centre of their loads, base signals      Setup -111.6 ps: a register's output took three
       taken from their drivers' own nets                          new loads and 158 ps at SS
E2     Base signals tapped at the nearest buffer of their tree     Setup -122.4 ps: the freeze term took the reset
                                                                   from a leaf buffer with 26 loads, 120 ps late
E3     Tapped where the signal arrives earliest; a crash in the    Setup -94.5 ps: three registers' own outputs
       hold step (paths that went stale after an edit)             took loads of up to 16 fF
E4     Registers' own outputs kept out                             Setup -69.1 ps: the reset's first inverter took
                                                                   thirteen loads (banks' reset pins)
E5     Drivers' own nets kept out, nearest buffer with 60 ps of    Setup -31.3 ps at one new status flop; hold met
       slack; freeze-path cells at the strongest LVT drive; hold   with 6 delay cells; sign-off found port loops,
       chains of delay cells after extraction                      7,543 minimum-area markers and -31.3 ps
E6     New gates short of 40 ps of setup at a stronger drive       Stopped once W13 showed E5's faults
E7     Port buffers left out of the tap search; the buffer with    129 cells added, hold met with 14 delay cells;
       most slack when none has 60 ps; extraction in a session     setup -13.0 ps at a response flop, whose OR
       of its own                                                  gate had been sized up behind a buffer
E8     At a pin driven by a buffer of its own, the OR gate takes   129 cells added, 10 base buffers replaced, none
       the buffer's place; OR gates not sized up                   moved; setup +7.1 ps and hold met on the
                                                                   ECO's paths (sign-off run W14)
=====  ==========================================================  ===============================================

Causes
======

The ECO's gates read base signals that the base layout had buffered for
its own loads. Connected to the driver's own net, a register's single-drive
output or the reset's first inverter took the new loads through long wires,
and the base paths behind them lost 60 to 190 ps. Tapped at the nearest
buffer, a signal could come from a late, heavily loaded leaf. The stage now
taps each base signal at the nearest buffer of its tree that has 60 ps of
setup slack, and never on the driver's own net when a tree is there. The
five cells of the freeze term instead take the point where their inputs
arrive earliest, and the strongest LVT drive of their function.

The resizer could not repair the new logic. The base database keeps no
global routes, so its estimates from global routing stopped (RSZ-0074), and
with the base cells held it tried to swap pins of a held cell (ODB-0370).
Hold is therefore repaired by the stage itself: after extraction each hold
miss on a path that the ECO made or changed gets a chain of the kit's hold
buffers in front of its endpoint, where setup allows twice their delay.

E5's sign-off run (W13, partial) found three faults of the stage. The tap
search moved each port buffer's input onto its own output, which made four
loops and left the ports unread, so the four input flags differed in
equivalence. Extraction in the stage's own session dropped the router's
patches before the database was written (7,543 minimum-area markers on M2),
as the finish stage's comment warns. And one new status flop missed setup
by 31.3 ps behind x1 gates that drove up to 18 fF. E7 took in all three.

Result
======

Layout E8 was judged by the whole sign-off run W14 of ``nxu_top_eco``. Every
check passed but ``record``, which had no row yet for the new configuration:
31 checks. Run W15 (lock, bench, size, placement, routing, power, slack,
exceptions, constrained, goals and record, with ``--record``) wrote the row,
the whole run W16 then passed the same 31 checks and found only the figure
``eco_cells`` missing from it, and W17 (frozen and goals, with ``--record``)
wrote that figure. The whole run W18 then ended in SIGNOFF PASS for
``nxu_top_eco``, 32 checks. The main figures are given in the next table, against those of the
base top (W12).

============================  ===============  ===============
Figure                        Base (W12)       ECO (W14)
============================  ===============  ===============
Setup at SS, both modes       +12.2 ps         +7.5 ps
Hold at FF, both modes        +2.1 ps          +3.3 ps
Port skew at SS               46.6 ps          47.3 ps
Static IR drop                1.13%            1.13%
Power with the banks          197.5 mW         197.5 mW
Mutants, all and control      90% and 95%      93.3% and 95%
Cells added, moved, removed   \-               129, 0, 10
Nets rerouted                 \-               651
Placed cells, top             13,205           13,324
============================  ===============  ===============

``frozen`` held ports, pins, pin order, outline, clock tree and placement
against the base database, with the 31 new flops (new sinks of the tree)
and the ten replaced buffers listed under ``except``. Equivalence with the
resynthesised patched RTL and the comparison with the RTL both passed, as did
DRC, LVS, the testbench on RTL and both netlists, and the comparison of the
ECO top's LEF and Liberty with ``views/eco``.

The own checks on E8 (run O5) gave these results.

=============================  ==========================================================
Check                          Result
=============================  ==========================================================
Floorplan and scan targets     PASS, 14 items
Vt mix                         PASS, SLVT 2.90% of 13,324 cells
Four-state, RTL and netlists   PASS, none of 432 samples unknown
Scan shift                     PASS, 24 chains, the longest 301 flops
IR split                       PASS, 1.86% and 1.79% in all
Clock slew at TT               53.3 ps worst over 3,597 clock pins, the 31 new flops'
                               pins on their five gates' leaves included
Flat timing, func at SS        FAIL, setup -16.2 ps (base -12.7 ps), hold +7.0 ps
Flat timing, func at FF        PASS, setup +173.6 ps, hold +3.0 ps
Flat timing, shift             PASS at SS and FF, hold +7.0 ps and +3.0 ps
Freeze path, flat at SS        49.4 ps into ``u_bank3`` (base 70.3 ps), with the new term
=============================  ==========================================================

The flat setup miss at SS is the base revision's (record MS1), 3.5 ps worse,
and stands in ``signoff/pending``. The ECO spent 20.9 ps of the 70.3 ps that
the base kept on the freeze path.

Layout E10, made by ``make eco-final`` from the base database alone, is
byte-identical to E8 in its final DEF and netlist (record MS2).
