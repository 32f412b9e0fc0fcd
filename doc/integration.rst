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
with M7 straps. The chip grid above feeds the top's M7 straps. The hand-off
views of each level and revision (GDS, LEF, Liberty, netlist, SPEF and SDC)
are built by ``make signoff``, which is not yet complete from committed files.

4. Power
========

The upper power estimate is about 230 mW, of which about 41 mW of macros and
12 mW of logic are in each bank and 9 mW of macros and 8 mW of logic in the
top. The estimate rests on the macros' typical views and is an upper bound.
