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

=======================================  =====
Cells                                    Count
=======================================  =====
Flip-flops (scan, on their gates' leaves) 31
Gates copied from the new netlist        68
Port buffers of ``lnk{d}_rx_inv``        4
OR gates at the freeze gate, the status  12
gate's enable and ten response flops
Delay cells for hold (E5)                6
Total added (E5), base cells moved       121, 0
=======================================  =====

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
E8     At a pin driven by a buffer of its own, the OR gate takes   See below
       the buffer's place; OR gates not sized up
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
