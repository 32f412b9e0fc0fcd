.. ============================================================================
.. spec.rst
.. Suining-NXU specification
.. ============================================================================

=================================
Suining-NXU net-exchange unit
=================================

1. Overview
===========

Suining-NXU is the hypercube net-exchange unit of the emulator compute chip.
Each compute chip carries one unit, and its four cube links join the boards of
a 16-board system. In every cycle of a schedule the unit gathers 16 bits from
each of its four value banks, sends the 64-bit word on the cube link of the
active dimension, and scatters a 64-bit word received on that link back into
the banks. A schedule of 256 steps therefore moves 16,384 bits each way per
emulated cycle.

The unit is built in ASAP7 and runs at 1.0 GHz on the exchange clock
``xclk``. Software reaches it through an AHB-Lite slave on the fabric clock
``hclk`` (400 MHz, asynchronous to ``xclk``). The neighbouring processor
clusters load and unload the value banks through four 64-bit cluster ports
while the schedule is idle.

The design has two levels. The top level ``nxu_top`` holds the step
sequencer, the address lists, the dimension switch and the AHB-Lite slave.
The value bank ``nxu_bank`` is a hardened partition, placed four times as
``u_bank0`` to ``u_bank3`` from west to east. The ports and registers are
given in the interface specification (``doc/interface.rst``).

2. Parameters
=============

The design is sized by the parameters in the next table. They stand in the
package ``nxu_pkg``.

=================  =======  ==================================================
Parameter          Value    Meaning
=================  =======  ==================================================
``DIMS``           4        Cube dimensions, one link each
``MAX_STEPS``      64       Steps per dimension
``BANKS``          4        Value banks
``VALUE_MACROS``   4        Value macros per bank (2 to 4 are accepted)
``WINDOW``         256      Value bits visible per step in a bank (64 x VALUE_MACROS)
``ROWS``           128      Value-memory rows
``LANES``          16       Gathered and scattered bits per bank and step
``ALIGN_DEPTH``    4        Words held by each alignment buffer
=================  =======  ==================================================

``VALUE_MACROS`` is 4. The first synthesis gave the cell counts recorded in
the run table, and 4 is the value that comes nearest to 96,000 placed cells
with the 32 macros that the requirements plan (section 9).

3. Schedule
===========

3.1 Steps and pointers
----------------------

A schedule has ``steps[d]`` steps in dimension ``d`` (0 to 64 each), run in
dimension order 0 to 3. A dimension of 0 steps is skipped. The steps of one
schedule are numbered ``k = 0 .. K-1`` in that order, where ``K`` is the sum of
the four counts. Step ``k`` belongs to dimension ``d(k)`` and has the index
``s(k)`` inside it. The 8-bit step address ``a(k) = 64 * d(k) + s(k)`` selects
the entries of the gather and scatter lists.

The transmit pointer ``tx_ptr`` advances once a cycle while the schedule runs.
The receive pointer ``rx_ptr`` follows it at a fixed programmed distance, so
the time of every value write is set by the schedule alone and never by the
cable (section 3.4).

3.2 Start
---------

A schedule is started in two steps. Software first writes the ``OPEN``
command in the idle state, and the unit enters the ready state. Every board of the system is then started in
one exchange cycle by the ``xclk``-synchronous input ``lnk_start``, which the
system drives to all boards together.

Edges are the rising edges of ``xclk``. When ``lnk_start`` is sampled high at
edge ``S`` in the ready state, the transmit pointer holds step 0 from edge
``t0 = S + 1`` on, and the unit is running. ``lnk_start`` in any other state is
ignored. A schedule with ``K = 0`` returns to idle at ``t0`` and sets
``DONE``.

An AHB write alone never starts a schedule, because writes to different
boards cross unrelated fabric clocks and synchronisers and would start the
boards several cycles apart, which uses up the alignment buffers.

3.3 Send path
-------------

The send path has a fixed latency of 4 cycles from the transmit pointer to
the link port. The stages are numbered by the edge that closes them, counted
from the edge ``t0 + k`` that loads step ``k`` into the transmit pointer.

=====  ==========================================================  ==========
Edge   Stage                                                       Unit
=====  ==========================================================  ==========
0      Transmit pointer and breakpoint flag registered             nxu_seq
1      Send list of ``d(k)`` read at ``s(k)``; pointer copied      nxu_alist, nxu_bank
2      Value macros read at the send row; gather list read         nxu_bank
3      Gather crossbar output (16 bits) registered                 nxu_bank
4      Link output register loaded; word on ``lnk{d}_tx_data``      nxu_dsw
=====  ==========================================================  ==========

Word ``k`` is therefore on ``lnk{d(k)}_tx_data`` with ``lnk{d(k)}_tx_vld`` high
in the cycle after edge ``t0 + k + 4``. Bits ``16b+15 .. 16b`` come from bank
``b``. Bit ``j`` of bank ``b``'s slice is bit ``g`` of the bank's 256-bit window
at the send row, where ``g`` is select ``j`` (bits ``8j+7 .. 8j``) of the gather
list entry ``a(k)`` of that bank. The send row of bank ``b`` is field ``b``
(bits ``7b+6 .. 7b``) of the send-list entry ``s(k)`` of dimension ``d(k)``.

3.4 Receive path and alignment buffers
--------------------------------------

Each link has an input register and an alignment buffer of four words. A
word is taken from a link only while its input is open, which is when the
unit was running or frozen in the cycle before the edge that samples the
word, and that edge does not complete or abort the schedule. In the idle and
ready states and in reset, link words are discarded. No word of a schedule can arrive before edge ``S + 6``, so a ready
unit loses nothing, and a stray word that arrives while it waits for
``lnk_start`` never becomes word 0. The word in a link's input register is written into that link's
buffer at the next edge, unless it is read at that edge. When the buffer holds
four words and no word is read at that edge, the arriving word is dropped and
the sticky bit ``RX_OVERFLOW[d]`` is set. This holds at a completion or abort
edge too.

The receive side reads word ``k`` at edge ``t0 + RD + k``, where the read
delay ``RD = 6 + RX_WAIT`` and ``RX_WAIT`` is a field of the control register
(0 to 15). A read takes the head of the buffer of link ``d(k)``, or, when that
buffer is empty, the word in the link's input register (fall-through). The
word is loaded into the aligned-word register ``aw_data`` with ``aw_vld`` set,
and the receive pointer loads ``(d(k), s(k))`` at the same edge. If neither
holds a word, ``aw_vld`` is cleared, nothing is written for that step, and the
sticky bit ``RX_MISSING[d(k)]`` is set. ``aw_vld`` is loaded at every edge that
is not frozen, and is set only when a word enters ``aw_data``.

The receive path has a fixed latency of 3 cycles from the aligned-word
register to the value write.

=====  ==========================================================  ==========
Edge   Stage                                                       Unit
=====  ==========================================================  ==========
0      Aligned word, receive pointer and trigger flag registered   nxu_dsw, nxu_seq
1      Bank registers its 16 bits; scatter list and receive list   nxu_bank, nxu_alist
       read at the receive pointer
2      Scatter crossbar output (256 data, 256 mask) and write row  nxu_bank
       registered
3      Value macros written at the receive row                     nxu_bank
=====  ==========================================================  ==========

For bank ``b``, lane ``j`` (bit ``16b + j`` of the word) is written to window
position ``p`` given by select ``j`` of scatter-list entry ``a(k)``. The row is
field ``b`` of receive-list entry ``s(k)`` of dimension ``d(k)``. Positions
that no lane selects keep their value. When two lanes select one position, the
higher lane's bit is written.

3.5 Cable length
----------------

A peer's word ``k`` leaves its port after edge ``t0 + k + 4`` and reaches the
input register at edge ``t0 + k + 5 + L``, where ``L`` is the link's cable
latency in whole cycles. The word can be read from edge ``t0 + k + 6 + L`` on,
and waits ``RX_WAIT - L`` cycles in the buffer. Software sets ``RX_WAIT`` to
the largest ``L`` of the four links. Every link whose ``L`` lies within four
cycles of that value is absorbed with no error and no effect on the result.
A longer link sets ``RX_MISSING``. A link more than four cycles shorter
sets ``RX_OVERFLOW``, and also ``RX_MISSING``, because every dropped word
leaves one read empty.

3.6 Completion
--------------

The last value write of a schedule is at edge ``t0 + RD + K + 2``. At that edge
the unit returns to idle, both pointers return to ``{0, 0}``, the link inputs
close and the input registers and alignment buffers are emptied, and the
sticky bit ``DONE`` is set. A word left over by a wrong ``RX_WAIT`` therefore
never enters the next schedule. The transmit pointer is idle from
edge ``t0 + K`` on.

3.7 Memory ordering
-------------------

A value row read and written at one edge returns the old data. A send step
``k`` therefore sees every value write made at an edge before ``t0 + k + 2``.

4. Freeze
=========

4.1 Freeze term
---------------

The unit freezes on a trigger word or a step breakpoint. The freeze term is
an OR of registered flags.

.. code-block:: text

   frz    = run_q & ((trig_en & trig_hit_q) | (bp_en & bp_hit_q))
   freeze = frz | frozen_q

``trig_hit_q`` is loaded at every edge that is not frozen. It is 1 when a
valid word enters ``aw_data`` at that edge and matches the trigger in every
bit that the trigger mask selects, and 0 otherwise. ``bp_hit_q`` is loaded at
every edge that is not frozen. It is 1 when the transmit pointer loaded at
that edge is a valid step that equals the breakpoint, and 0 otherwise. Both
compares are made in the cycle before the edge, so that each flag is true in
exactly the cycle in which ``aw_data`` or ``tx_ptr`` holds the match. A stale
word in ``aw_data`` never sets the flag, and a breakpoint at ``{0, 0}`` never
matches an idle pointer.

4.2 What holds
--------------

At the first edge after a cycle in which ``freeze`` is high (the freeze edge),
every list read, bank access, clock-gate enable and pipeline register of the
top and of all four banks holds, including the flags and pointers that made
the decision. ``frozen_q`` loads 1 at that edge and stays set until an abort
or a reset. Later register writes cannot release the unit.

While frozen, the following keep running: the link input registers, the
write side of the alignment buffers with ``RX_OVERFLOW``, ``frozen_q``, the
link output valid bits (which fall at the freeze edge, so a held word is
never sent twice), the command and status registers, the AHB slave, the
clock crossing and the readback path.

4.3 Examples
------------

A breakpoint at step ``k`` loads the pointer at edge ``t0 + k``, and the freeze
edge is ``t0 + k + 1``. Words up to ``k - 4`` have been sent, and reads of
words up to ``k - RD`` have been made.

A trigger on word ``i``, read at edge ``R = t0 + RD + i``, gives the freeze edge
``R + 1``. ``aw_data`` holds the matching word, and writes of words up to
``i - 3`` have been made.

4.4 Abort and no resume
-----------------------

A freeze is for readback and ends with the ``ABORT`` command or a reset.
There is no resume, because the cube links have no flow control. While one
board is frozen its peers keep sending, the alignment buffers overflow, and
the receive side would never complete.

``ABORT`` returns the unit to idle in any state. It clears the schedule
state, ``frozen_q``, both pointers, the pipeline valid bits, the flags and
``aw_vld``, and empties and closes the alignment buffers. It keeps the lists,
the value memory, the configuration registers, ``aw_data`` and the sticky
status bits. A value write of the schedule due at the abort edge is made
unless the unit is frozen. One due at the edge at which the ``xclk`` reset
acts is not made. After an abort, software waits until every peer has stopped
sending, then writes ``OPEN`` on every board. Words that arrive before the
next start edge are discarded and never taken as words of the next schedule.
Because a word still in a cable arrives after its sender has stopped, the
system drives ``lnk_start`` no earlier than the largest cable latency plus 5
cycles after the last word was sent by any board. The links carry no tag that
would let the hardware discard a word that arrives later than that.

5. Configuration and readback
=============================

Lists, trigger, breakpoint, step counts and the control register are written
only in the idle state. Memories are read back in the idle, ready and frozen
states. Other such accesses end with an AHB ERROR response and change
nothing. The status, command and interrupt registers are accessible in every
state. The register map is in the interface specification.

A 32-bit write to a gather or scatter list entry is a read-modify-write of the
128-bit entry inside the bank. A 32-bit write to the value memory uses the
macro's write mask.

6. Clocks and resets
====================

6.1 Clocks
----------

======  =========  ====================================================
Clock   Period     Domain
======  =========  ====================================================
xclk    1.000 ns   Everything except the AHB slave and the hclk half of
                   the crossing
hclk    2.500 ns   AHB-Lite slave, asynchronous to xclk
======  =========  ====================================================

Data from ``hclk`` enter ``xclk`` only through a four-phase
request/acknowledge handshake, with two-stage synchronisers on the request,
the acknowledge, the interrupt and the reset status. The request's address and
direction are loaded when the transfer is accepted and its write data in the
first data-phase cycle, both before the request rises, and no reset loads
them. They are therefore stable when ``xclk`` takes them at the edge that the
synchronised request allows, also when an ``hclk`` reset abandons the
request. The answer is loaded one ``xclk`` cycle before the acknowledge rises
and held, through an ``xclk`` reset too, until the next request is taken, so
an acknowledge that the ``hclk`` side still sees after the ``xclk`` reset
comes with its own answer.

6.2 Resets
----------

``xrst_n`` resets the ``xclk`` domain and ``hrst_n`` the ``hclk`` domain. Both
are active low. Each is synchronised in its own domain by two flip-flops and
then used synchronously, because the kit's scan flip-flops have no
asynchronous reset. The ``xclk`` reset passes one more register after its
synchroniser, so that the register which closes the cluster ports can be
loaded from the synchroniser and placed beside the ports, at the same edge as
the rest of the ``xclk`` side. The synchronised reset is active from the
third ``xclk`` edge after ``xrst_n`` falls to the third edge after it rises, so
registers take their reset values at the fourth edge after the fall and run
again from the fourth edge after the rise. The cluster ports close at the
third edge after the fall, so that edge is the last at which a word moves
and an unload word offered after it is withdrawn. A load word taken at that
edge is written at the fourth, also when a configuration write of the same
bank's value memory reaches the bank in that cycle. That write is dropped,
and its AHB transfer ends with ERROR. The ports open again after the fourth edge
after the rise. While the synchronised ``xclk`` reset is active every
clock gate in the top and the banks is open and ``frz`` is forced low, so a
reset always clears a freeze.

Each reset must stay low for at least 16 ns (16 ``xclk`` cycles, 6.4 ``hclk``
cycles). This covers the three ``xclk`` stages, one edge with every gate
open, and the two ``hclk`` cycles in which the AHB side learns that the
``xclk`` side is in reset.

The outcome of each reset alone is given in the next table.

===========================  =====================================================
Reset                        Outcome
===========================  =====================================================
``xrst_n`` alone             Sequencer, pointers, pipeline, alignment buffers,
                             link registers, configuration and status registers
                             and cluster ports return to their reset values. Lists
                             and value memory keep their contents. AHB transfers
                             end with ERROR while the ``xclk`` side is in reset.
                             A transfer in flight ends with ERROR, unless the
                             ``xclk`` side answered it before its reset acted;
                             it then ends with that answer. A write may have
                             been performed in either case. Cluster
                             ports hold ``ld_rdy`` and ``ul_vld`` low and link
                             words are ignored.
``hrst_n`` alone             The AHB slave and the ``hclk`` half of the crossing
                             return to idle. An access that had reached the
                             ``xclk`` side completes there, and its acknowledge is
                             discarded. The schedule is not disturbed.
Both                         Both of the above.
===========================  =====================================================

After ``xrst_n`` rises, an AHB transfer can still end with ERROR for up to
five ``hclk`` cycles, until the AHB side sees the ``xclk`` side out of reset.

The minimum reset length holds only because every access is bounded in
``xclk``. The ``xclk`` side acknowledges an access within 7 ``xclk`` cycles
of taking its request, a list read-modify-write in a bank included. A longer
access would let an acknowledge from before an ``hclk`` reset complete the
first transfer after it.

6.3 Test
--------

Every flip-flop is a scan flip-flop. Chains are split by clock domain and
hold at most 400 flip-flops. ``scan_en`` shifts the chains and opens every
clock gate through its test enable. ``test_mode`` makes each reset
synchroniser pass its reset pin straight through, so the resets are
controlled from the pins during test.

7. Memories
===========

The design uses 32 macros. Each is behind a wrapper and has its own
simulation model, because the kit's models for these macros are empty or have
other ports.

======================  =============  =====  =================================
Macro                   Size (um)      Count  Use
======================  =============  =====  =================================
``fakeregfile_128x64``  8.36 x 33.60   16     Value memory, masked 1R1W
``fakeram_256x128``     16.72 x 84.00  8      Gather list and scatter list
``fakeram7_64x28``      14.63 x 6.00   8      Send and receive lists
======================  =============  =====  =================================

A macro's read data hold while the macro is not enabled, so a frozen read
keeps its output until a configuration read uses that macro. The registers
that the output feeds are held, so such a readback changes no frozen state. Each macro has only a typical view and is timed with a 10%
derate. Figures that rest on it are estimates.

8. Floorplan
============

8.1 Die
-------

The die is a rectangle of about 2:1 with the partitions in a row along the
south edge, separated by channels of at most 8 um. The top's own logic sits
in a strip along the north edge. The link ports are on the north edge in
dimension order from west to east, the cluster ports on the south edge under
their banks, and AHB-Lite, the clocks other than ``xclk``, the resets and the
test ports on the west edge beside the strip. ``xclk`` enters at the north
edge centre. No row lies beside a partition on the west edge, so a port
there would reach its logic only across a partition.

8.2 Partition
-------------

In each bank the four value macros sit in the north half, two on each side
with their pins facing the centre, and the two list macros in the south half,
the gather list on the west side and the scatter list on the east side.
Macros on the west side are mirrored (MY) because the pins of every macro are
on its left edge. The crossbars lie in the centre column. The cluster-port
logic lies at the south edge above its pins, and the freeze input, the clock,
the received bits, the gathered bits and the rows enter at the north edge.
All four banks are placed R0 with the same pin order. The partition routes on
M1 to M6, with its supply pins on M6, and starts at 48% utilization.

The routed partition of the mended RTL (layout R6, rebuilt unchanged in
runs MS22, MS27 and MS29) is shown
in the next figure, with its six macros, the gather and scatter crossbars,
the clock gates and the cluster-port logic.

.. figure:: img/bank_routed.png
   :width: 60%

   Routed partition ``nxu_bank``, drawn by ``make bank-picture``.

8.3 Strip
---------

Each link's pins, registers and alignment buffer lie under its section of
the north edge. The sequencer, the flags and the address lists lie at the
centre, and the AHB slave, the crossing and the command registers at the west
end. The top routes on M1 to M7 and joins the banks' M6 supply pins with M7
straps.

Under the address lists the strip keeps 11 um of rows between the banks
and the lists, and every net from one half of the strip to the other
passes there or over the lists on M6. Global placement holds the cells in
that corridor to 30% of its area, since at the strip's 45% the cut under
the lists overflowed by one track.

9. Budgets
==========

9.1 Freeze path
---------------

The freeze path runs from the flag registers through the OR to every clock
gate and macro enable in the top and in the four banks, and must close in one
period. Its budget at the slow corner (SS, 0.63 V, 100 C, 5% derate) is shown
in the next table.

====================================================  ======
Item                                                  ps
====================================================  ======
Period less setup uncertainty                         970
Flag launch and three-input OR                        130
Top distribution to the four ``frz`` pins             130
Bank distribution to about 60 enables, merge gate     220
Clock-gate setup and derate                           110
Early clock arrival of gates and macros               110
Slack target at placement                             270
====================================================  ======

The base revision keeps at least 40 ps of this slack for the ECO.

9.2 Power
---------

The power estimate counts 2.0 mW for each value macro, 3.0 mW for each list
macro of the bank and 0.5 mW for each address-list macro, added to the macros'
own clock-pin energy, and about 12 mW of logic in each bank and 8 mW in the
top. The total of about 230 mW is an upper estimate. The static IR-drop limit
of 3% per rail is shared, with 1.5% at the top up to the bank pins and 1.5%
inside the bank.

10. ECO revision
================

The base revision reserves the enable bit ``INV_EN`` in the control register
and the sticky status register ``INV_STATUS``, which read as zero, and leaves
the link inputs ``lnk{d}_rx_inv`` unread. The ECO revision uses them. Its RTL
is the base RTL with the patch in ``eco/``, and its layout is the routed base
layout with the cells of section 10.6 added. Partitions, macros, pins and the
top's clock tree are unchanged.

10.1 Invalid words
------------------

During lane repair the link layer marks a received word as invalid with
``lnk{d}_rx_inv``, sampled with the word. The flag travels with its word
through the link's input register and alignment buffer. A word that is
discarded (link closed, or dropped at a full buffer) is discarded with its
flag. ``lnk{d}_rx_inv`` is ignored in every cycle in which ``lnk{d}_rx_vld``
is low.

10.2 Freeze term
----------------

With ``INV_EN`` set, the unit also freezes on an invalid word of the active
dimension. A third flag, ``inv_hit_q``, is registered beside ``trig_hit_q``,
and the freeze term gains a third input.

.. code-block:: text

   frz    = run_q & ((trig_en & trig_hit_q) | (bp_en & bp_hit_q) | (inv_en & inv_hit_q))
   freeze = frz | frozen_q

``inv_hit_q`` is loaded at every edge that is not frozen. It is 1 when a
valid word whose flag is set enters ``aw_data`` at that edge, and 0 otherwise,
so it is true in exactly the cycle in which ``aw_data`` holds an invalid word.
The term freezes the unit with the timing of the trigger. An invalid word
``i``, read at edge ``R = t0 + RD + i``, gives the freeze edge ``R + 1``, with
the word in ``aw_data`` and writes of words up to ``i - 3`` made. Section 4.2
gives what holds.

A stale flag never freezes a later schedule, for the reason given for the
trigger flag in section 4.1. ``inv_hit_q`` falls at the edge after the last
read of a schedule and at every abort, ``frz`` is qualified by ``run_q``, and
the alignment buffers are emptied at completion and abort, so a flag left in
a buffer entry is never taken with a word of the next schedule.

10.3 Status register
--------------------

``INV_STATUS`` records the first freeze on an invalid word. Its fields are
given in the next table.

======  ======  ===============================================================
Bits    Field   Function
======  ======  ===============================================================
5:0     STEP    Step of the read that took the invalid word
7:6     DIM     Dimension of that read
8       VALID   The unit froze on an invalid word. W1C.
======  ======  ===============================================================

``VALID`` is set at the edge at which ``frozen_q`` loads 1 while
``inv_en & inv_hit_q`` is true, and at no later edge of that freeze. If
``VALID`` was clear, or is cleared at that edge, ``STEP`` and ``DIM`` load the
receive pointer, and otherwise they keep the step of the earlier freeze. The
receive pointer is the step of the read that took the word. That is the
word's own step unless the word arrived late (``RX_MISSING``), in which case
it was taken by the next read of its link, one step later. Writing 1 to
``VALID`` clears the register to zero in any state, while frozen too. A set
and a clear at one edge leave ``VALID`` set, with the new step. An abort keeps
the register, and a reset of the ``xclk`` side clears it.

``STATUS`` bit 13 (``CAUSE_INV``) reads as ``frozen_q & inv_en & inv_hit_q``,
as ``CAUSE_TRIG`` does for the trigger, and ``FLAGS`` bit 2 reads
``inv_hit_q``. They tell the cause of the present freeze when ``VALID`` is
still set from an earlier one.

10.4 Cases
----------

The outcome of each case that meets the new term is given in the next table.

========================================================  ==========================================================
Case                                                      Outcome
========================================================  ==========================================================
Invalid word of the active dimension, ``INV_EN`` set      Freeze at the next edge. ``VALID`` set, step recorded.
Invalid word, ``INV_EN`` clear                            No freeze. The word is written as a valid one.
Invalid word on a link that is not being read             Waits in its buffer. It freezes the unit when it is read
                                                          as a word of the active dimension, and is discarded at
                                                          completion or abort if it never is.
Invalid word that arrives one cycle late                  ``RX_MISSING`` at its own read. Taken by the next read
                                                          of its link, which freezes the unit. ``STEP`` is that
                                                          read's step.
Invalid word while idle or ready                          Discarded with its word (link closed).
Invalid word while frozen                                 Written into the buffer, never read. No change to
                                                          ``INV_STATUS``.
``VALID`` cleared while frozen                            The register reads zero until the next freeze.
Invalid word in ``aw_data`` at an abort edge              Abort wins. No freeze, and ``INV_STATUS`` is unchanged.
Invalid word during ``xclk`` reset, or its first cycle    Discarded. Reset clears ``INV_EN`` and ``INV_STATUS``.
after
Invalid word, trigger match and breakpoint in one cycle   One freeze edge. ``CAUSE_TRIG``, ``CAUSE_BP``,
                                                          ``CAUSE_INV`` and ``VALID`` are set, each under its own
                                                          enable.
Invalid word after a freeze by another cause              None. The registers that would read it are held.
Missing word (``RX_MISSING``)                             ``inv_hit_q`` is low, so no freeze on that step.
========================================================  ==========================================================

10.5 Software use
-----------------

Software sets ``INV_EN`` with the rest of ``CTRL`` while idle. After a freeze
it reads ``STATUS`` and ``INV_STATUS`` to find the cause and the step, reads
the state back, writes ``ABORT``, and clears ``VALID``. A base revision reads
``INV_EN`` back as 0 after writing 1, which identifies it.

10.6 Implementation
-------------------

The ECO adds the flip-flops listed in the next table, each on an existing
clock gate that was sized for it in the base revision.

===============================  =====  ==================================  ========  =========
Flip-flops                       Count  Clock gate                          Size      Flops on
                                                                                      the gate
===============================  =====  ==================================  ========  =========
Input register flag, per link    4      ``u_gate_input_high`` of the link   ICGx5     33
Buffer entry flags, per link     16     ``u_gate_high`` of the entry        ICGx5     33
``inv_hit_q``                    1      ``u_gate_flag``                     ICGx1     3
``inv_en``                       1      ``u_gate_small``                    ICGx3     18
``INV_STATUS``                   9      ``u_gate_status``                   ICGx3     19
===============================  =====  ==================================  ========  =========

The status gate's enable gains the set and clear of ``INV_STATUS``, which are
ORed into it. The freeze gate gains ``inv_en & inv_hit_q & run_q``, ORed
into its output, and each response flop that an ECO field reaches gains an
OR gate at its input, in place of the buffer that drove the input where
there was one. Logic that the base netlist builds from the freeze term's
inputs rather than from the freeze gate's output (the address lists' read
enables, ``~freeze & tx_vld`` and ``~freeze & rx_vld``) takes the new term
through an AND gate with its complement, ahead of those loads only, so that
the freeze gate's own path is unchanged. Each new flip-flop is a scan flip-flop and is stitched
into the chain of a flip-flop on the same clock gate, directly after it, so
chain count, scan ports and clock domains are unchanged. The longest chain of
the base revision holds 286 flip-flops, well under the limit of 400. The flag
inputs ``lnk{d}_rx_inv`` get input buffers like every other port.

The freeze path keeps the budget of section 9.1. The new term launches from
a flag beside ``trig_hit_q``, as the other two do, and adds one OR stage at
the freeze gate, which the 40 ps kept in the base revision covers.

The planned cells are given in the next table. The ECO may add or move at
most 150 top cells in all. A cell counts as added when it is not in the base
layout and as moved when it is in the base layout at another place. Base
cells are not moved, a base buffer that an OR gate replaces counts as
removed, and fill cells are not counted. The ECO stage reports the counts.

A base cell may change its threshold voltage in place, keeping its
footprint, place and wires, and then counts as neither added nor moved.
After the last route the ECO stage moves to SLVT each base driver whose own
net a gate of the freeze path taps, and the driver of each net that the ECO
changed or made whose slew at SS exceeds 300 ps, 20 ps under the limit of
320 ps, and then the gates of each path that still misses setup at SS. The
ECO stage lists these cells with the counts.

=============================================  =====
Item                                           Cells
=============================================  =====
Flip-flops                                     31
Port buffers                                   4
Flag select in the links and across them       about 20
``inv_hit_q`` and the freeze term              about 4
``INV_EN`` write and ``INV_STATUS`` update     about 30
Readback terms and their OR gates              about 20
Status gate enable                             about 4
Total before timing and hold repair            about 113
=============================================  =====

11. RTL freeze
==============

The RTL of the base revision was frozen at commit a8a1b85, from which the
layouts of releases 1.0 and 1.1 were built (runs R4 and T6 to MS9).
Commits f76d878, 75985cd and 3eadb03 changed it to mend four faults of the
reset and crossing logic (sections 6.1 and 6.2; ``nxu_ahb``, ``nxu_csr``,
``nxu_bank`` and ``nxu_bank_cluster``). The layouts R6, T19, E20, GB8 and GT8
(records MS18, MS22 and MS27) are built from the RTL of commit 3eadb03. A
later change to ``rtl/`` needs a reason
from a report, a review finding or a failing test, named in its commit,
and the ECO changes the frozen RTL only through the patch in ``eco/``.

The frozen floorplan is given in the next table.

===========================  =============================================
Item                         Value
===========================  =============================================
Die                          362.83 x 184.95 um (1.96:1)
Top core                     360.67 x 182.79 um, margin 1.08 um
Partition outline            87.16 x 156.33 um, core 85.00 x 154.17 um
Partitions                   four in a row, R0, 4.00 um channels, 3.24 um
                             above the south edge
Top strip                    90 rows (24.3 um) along the north edge
Port band                    8 rows under the partitions
Address lists                two rows at the strip centre, 1.06 um apart
Top rows kept from macros    2.00 um in x, 0.54 um in y
West edge ports              AHB-Lite, ``hclk`` and ``hrst_n``, then the
                             test ports and ``xrst_n``, every 0.144 um from
                             the strip's north end
===========================  =============================================

The last three rows date from layout T7. With the lists abutting, no
keep-out in y and the test ports beside bank 0, layout T6 had spacing
markers at the lists, supply shorts at the partitions' top edge and slew
faults on the test nets.

12. Speed grade 1.1 GHz
=======================

12.1 Function and sources
-------------------------

The 1.1 GHz grade implements the function of the ECO revision, cycle for
cycle, with ``xclk`` at 909 ps. Ports, pin positions, outline, macros,
register map and latencies are those of the ECO revision, so the chip takes
the grade in the place of release 1.0. Its sources are the frozen RTL with
the ECO's patch and any patch in ``g11/``, which ``make g11-sources`` applies
to a copy in ``build/g11/src``. A patch in ``g11/`` changes timing only and
keeps every port and readback value cycle-identical.

The bench of the ECO revision and of the grade is ``tb/nxu_tb.sv`` and
``tb/nxu_model.sv`` with ``eco/tb.patch`` and then ``eco/tb_crossing.patch``.
``eco/eco.mk`` applies every ``eco/*.patch`` in sorted order (``rtl.patch``,
``tb.patch``, ``tb_crossing.patch``), and no patch in ``g11/`` touches the
bench. The second bench patch places the requests of
``invalid_edges`` by the phase of both clocks, so the same bench runs at
909 ps and at 1.0 ns.

The levels of the grade are named in the next table.

=================  ===================  =====================  ========================
Level              Module               Settings               Build folder
=================  ===================  =====================  ========================
Partition          ``nxu_bank``         ``nxu_bank_g11.tcl``   ``build/nxu_bank_g11``
Top                ``nxu_top``          ``nxu_top_g11.tcl``    ``build/nxu_top_g11``
=================  ===================  =====================  ========================

12.2 Constraints
----------------

The port budgets of the top keep their absolute values (400 ps on the
links, 500 ps on the cluster ports, 1.25 ns on AHB-Lite), and the crossing
bound is one ``xclk`` period, 909 ps. The partition's budgets at the grade
are given in the next table.

==============================================  =======  =======  ===============================================
Pins                                            Max      Min      Derivation
==============================================  =======  =======  ===============================================
Schedule, configuration and reset inputs        250 ps   0        Top register, 200 um of wire, 50 ps margin
``frz``                                         250 ps   0        Flag and OR 100 ps, distribution 110 ps, 40 ps
``tx_row``, ``rx_row``                          450 ps   60 ps    List clock to output 240 ps, 150 ps of strip
Gathered bits and readback (outputs)            500 ps   0        As in release 1.0
Cluster port                                    525 ps   0        Top budget 500 ps and the port buffer
Scan ports                                      550 ps   0        As in release 1.0
==============================================  =======  =======  ===============================================

A list macro's clock to output at FF is at least 196 ps with the 10% early
derate, and the top clocks its lists at most 80 ps ahead of its registers,
so a row changes no earlier than 116 ps after the edge. The rows' minimum
delay takes about half of that.

12.3 Freeze path
----------------

The freeze path closes in one period of 909 ps with its wire to every
partition, and no register enters it. Its budget at SS is given in the next
table.

====================================================  ======
Item                                                  ps
====================================================  ======
Period less setup uncertainty                         879
Flag launch and four-input OR                         100
Top distribution to the four ``frz`` pins             110
Bank distribution to about 60 enables, merge gate     200
Clock-gate setup and derate                           110
Early clock arrival of gates and macros               110
Slack target at placement                             249
====================================================  ======

12.4 Implementation
-------------------

Both levels are placed, clocked and routed afresh with the flow of release
1.0 and settings of their own. The grade differs from release 1.0 in these
settings:

* Flip-flops and clock gates are LVT, as the tree buffers were in release
  1.0. SLVT is left to timing repair, within the limit of 25% of the cells
  at each level.
* The partition keeps its release 1.0 core of 84.996 x 154.17 um (1,574
  sites) instead of sizing it from the cell area.
* The cluster port's registers and clock gates, and the read-row registers
  that share the unload gate, are held to a band at the partition's south
  edge, between the list macros and over the cluster pins (19.80 to 67.35 um
  in x, up to 16.20 um in y).
* The partition's tree feeds its four value macros from the second-level
  net in the north half and its two list macros from the one in the south
  half, and clusters at most 8 sinks within 20 um a leaf.
* The top balances its partitions' clock pins again after the delays that
  it adds for its port registers.
* The grade's RTL patch gives each partition's cluster ports their own copy
  of the open enable, kept apart in synthesis, and folds the invalid-word
  term into the OR of the other freeze flags. Neither changes a port or a
  readback value in any cycle.
* The partition's timing views carry its derates and the slew at each
  input (section 12.5).
* The top keeps 5 ps of setup and hold margin over sign-off's uncertainty
  on every path into a partition.
* No clock pin is named in any stage. The last violations of both levels
  are mended by their closing ECO stage, which finds them in its own
  reports.
* With both corners in one session, the port budgets count from the one
  register nearest the mean clock arrival at both corners, and at SS it
  can sit ahead of the SS mean that sign-off counts from (19.4 ps in the
  partition of layout GB6). The partition's closing ECO adds that
  difference to every path from an input, and holds those paths to 5 ps of
  setup at SS and the cluster inputs to 30 ps, which the top's port buffer
  and margin take.
* The top's tree does not balance the partitions' copies of the cluster
  enable with the strip's port registers. The top's closing ECO gives a port
  register whose clock arrives at SS more than 35 ps ahead of the mean
  clock arrival delay cells of its own in front of its clock pin, one
  BUFx2 for each 15 ps ahead of 20 ps, so that port skew stays within 5% of
  the period.
* The rows keep their 60 ps of minimum delay in shift mode, since the list
  macros drive them in both modes.

12.5 Partition timing views
---------------------------

``write_timing_model`` sets the SDC's derates aside and takes each setup
and hold value at the slew of the SDC's BUFx2. The grade's partition views
are written by it and then have every setup and hold value measured again
in the same session, with the derates in force and each input driven only
by its input transition, and written as tables over the input's slew (5 to
320 ps) and the clock's slew (5 to 60 ps). Clock-to-output arcs and the
clock latency stay as written. On the release 1.0 layouts, views written
this way agreed with flat timing within 1.1 ps on every partition input at
SS setup and FF hold, where the release 1.0 views read up to 59 ps better.
