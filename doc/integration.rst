.. ============================================================================
.. integration.rst
.. Notes for integrating Suining-NXU on the compute chip
.. ============================================================================

==============================
Suining-NXU integration notes
==============================

1. System connections
=====================

Each compute chip carries one unit. Link ``d`` of a board is joined to link
``d`` of the board whose number differs in bit ``d``, in both directions. The
system input ``lnk_start`` must reach every board in the same exchange cycle,
from one source and with matched delay, because the alignment buffers absorb
only four cycles of difference between the cables of a board. ``xclk`` must be
frequency-locked across the boards. The link layer's invalid-word flags
``lnk{d}_rx_inv`` are connected now and used only by the ECO revision.

2. Software sequence
====================

A schedule is run in the steps below.

1. Load the send and receive lists, the gather and scatter lists, the step
   counts, ``RX_WAIT`` and, if wanted, the trigger and the breakpoint, while the
   unit is idle.
2. Load the value banks through the cluster ports, or over AHB.
3. Write ``OPEN`` on every board, then drive ``lnk_start`` once for all boards.
4. Wait for ``DONE``, or for ``FROZEN`` when a trigger or breakpoint is armed.
5. While frozen, read back the status, the pointers, ``aw_data`` and the
   memories, then write ``ABORT``.

``RX_WAIT`` is set to the largest cable latency of the board's four links, in
whole ``xclk`` cycles beyond a direct connection. After an abort or a reset,
``lnk_start`` is not driven until every board has stopped sending and the
cables have drained, as the specification (section 4.4) requires.

3. Physical views
=================

The partition ``nxu_bank`` is placed four times, R0, in a row along the south
edge of the top, with its supply pins on M6 and its signal pins on the north
and south edges. The top routes on M1 to M7 and joins the banks' supply pins
with M7 straps. The chip grid above feeds the top's M7 straps.

4. Hand-off
===========

4.1 Views
---------

``make handoff`` builds the views of each level and revision into
``build/handoff/REV/LEVEL/`` (``REV`` is ``base`` or ``eco``). The partition
does not change in the ECO, so both revisions share its one set. The views
are listed in the next table, and ``views/handoff.txt`` lists their files.

==============  ==========================  =====================================================
View            Corners or modes            Notes
==============  ==========================  =====================================================
GDS             \-                          The level's final layout, banks merged into the top
LEF abstract    \-                          ``write_abstract_lef``, kept in ``views/``
Liberty         SS, TT, FF                  ``write_timing_model``, one corner a session, from
                                            constraints without a driving cell on the clocks,
                                            kept in ``views/``
Netlist         \-                          Final netlist of the level
SPEF            SS, TT, FF                  One extraction; ASAP7 has one rule set, so TT and FF
                                            link to the SS file
SDC             func, shift                 The sign-off constraints as written by the timer
==============  ==========================  =====================================================

The timing models leave out derates and clock uncertainty. The top's model
times each bank by the bank's model of the same corner. Sign-off compares the
kept LEF and Liberty with each new build, and ``make check-views`` compares
the top's Liberty with flat timing of its port paths. The bank's models were
written with the SDC's 5 fF on every output and a BUFx2 at every input, so
their clock-to-output arcs carry about 18 ps at SS for that load, which a
parent must not add again.

4.2 Clocks and latency
----------------------

``xclk`` enters at the north edge centre and ``hclk`` on the west edge. The
port budgets refer to the mean clock arrival at the port registers, which
sign-off measured (run W12) as given in the next table, together with the
mean arrival at the bank's registers from its ``xclk`` pin, to which the
top's tree is balanced.

======  ======================  ======================
Corner  Top, mean ``xclk``      Bank, from its pin
        arrival (ps)            (ps)
======  ======================  ======================
SS      640.6                   342.2
TT      473.6                   255.8
FF      378.2                   206.3
======  ======================  ======================

Each bank clocks its value macros from an earlier branch than its
flip-flops, so a top register that launches into a value macro has less
than a period. Two clock gates of the top are therefore clocked one buffer
earlier than the balanced tree, by the top's fix stage: ``capture_data``
(the configuration write data, about 25 ps at SS) and ``capture_address``
(the captured list addresses, about 33 ps at SS). Neither drives a port
register, so the port budgets above are unchanged (record MS3).

4.3 Port budgets
----------------

The ports are timed against external delays of 400 ps on the link ports,
500 ps on the cluster ports and 1.25 ns on AHB-Lite, with 0 ps as the least
delay, a BUFx2 driving each input and 5 fF on each output. In shift mode
every port has 3.0 ns.

4.4 Supplies
------------

``VDD`` and ``VSS`` are the only supplies, on M7 straps every 2.7 um at the
top. The IR runs assume that the chip grid feeds those straps every 50 um
along each strap (532 points on ``VDD`` and 536 on ``VSS``, listed in
``signoff/nxu_top.power.toml``, made by ``make power-sources``). With those
feeds the static drop was 1.13% at the top and 0.69% in the bank (runs W12
and W11), against 1.5% for each level.

4.5 Typical-only macros
-----------------------

The three macros have a typical view only and are timed with a 10% derate at
every corner. Their power is the specification's figure added to their
Liberty's clock-pin energy. Timing of macro pins, the power estimate and the
IR drop rest on these views and are estimates.

4.6 Software use of the ECO revision
------------------------------------

In the ECO revision ``CTRL.INV_EN`` enables a freeze on an invalid word of
the active dimension, and ``INV_STATUS`` records the step of the first such
freeze (specification, section 10). Software sets ``INV_EN`` with the rest of
``CTRL`` while idle. After a freeze it reads ``STATUS`` (``CAUSE_INV``) and
``INV_STATUS``, reads the frozen state back, writes ``ABORT``, and clears
``INV_STATUS.VALID`` by writing 1. A base revision reads ``INV_EN`` back as 0
after writing 1.

5. Power
========

The upper power estimate is about 230 mW, of which about 41 mW of macros and
12 mW of logic are in each bank and 9 mW of macros and 8 mW of logic in the
top. The estimate rests on the macros' typical views and is an upper bound.

6. The 1.1 GHz grade
====================

The grade is a drop-in part for the ECO revision. Ports, pin positions,
outline, macros, register map and software use are unchanged, and the send
and receive latencies stay 4 and 3 cycles. What changes for the chip is
listed in the next table.

==========================  ==================================================
Item                        Grade
==========================  ==================================================
``xclk``                    909 ps in ``func`` (1.0 ns in the ECO revision);
                            ``hclk`` 2.5 ns and both clocks at 10 ns in
                            ``shift`` as before
Outline and pins            Unchanged: 362.83 x 184.95 um, the same pin
                            positions and order, and LEF abstracts that
                            equal release 1.0's pin for pin (292 pins on the
                            partition, 1,208 on the top)
Latencies                   Unchanged in cycles: send 4, receive 3, and every
                            command, status and pointer edge of interface
                            section 4.3; in time they shrink with the period
Crossing latency            By phase, as in the ECO revision (interface,
                            section 4.3): a write whose address phase ends at
                            ``hclk`` edge A requests at edge A + 2; with x the
                            first rising ``xclk`` edge after it, a register
                            write takes effect at ``xclk`` edge x + 4 and a
                            command at x + 5. Software waits for status
                            and counts no ``xclk`` edges, as before
Crossing bound              909 ps, one ``xclk`` period
Port budgets                Unchanged in absolute terms: 400 ps on the links,
                            500 ps on the cluster ports, 1.25 ns on AHB-Lite
Views                       ``build/handoff/g11/LEVEL/``, kept in
                            ``views/g11``; the partition's Liberty carries
                            its derates and input slew in its setup and hold
                            tables (specification, section 12.5)
Cluster port enable         One register a partition in place of one for all
                            four; the ports behave exactly as before
Vt mix                      LVT flip-flops, clock gates and tree buffers;
                            SLVT within 25% of the cells at each level
==========================  ==================================================

A parent that reads the grade's partition views times paths into a
partition with the partition's own derates, so it must not derate the
partition's setup and hold values again. The clock-to-output arcs are
written as in release 1.0. Power rises with the clock and with the leakage
of the LVT and SLVT cells; the measured figures of the grade are in the
README and in the run records.
