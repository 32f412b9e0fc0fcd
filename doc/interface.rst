.. ============================================================================
.. interface.rst
.. Suining-NXU ports, registers and access rules
.. ============================================================================

==========================
Suining-NXU interfaces
==========================

1. Conventions
==============

Edges are the rising edges of the clock named. An input is sampled at an
edge and an output changes just after an edge. All buses are little-endian,
and bit 0 is the least significant. The schedule terms (``t0``, ``RD``,
``d(k)``, ``s(k)``, ``a(k)``) are those of the specification.

2. Top-level ports
==================

2.1 Cube links
--------------

Each of the four links has the ports below (``d`` = 0 to 3). All are
synchronous to ``xclk``.

=======================  ====  =====  ==================================================
Port                     Dir   Width  Function
=======================  ====  =====  ==================================================
``lnk{d}_tx_data``       out   64     Word sent on link ``d``. Loaded only when a word is
                                      sent on this link, and held otherwise. Reset 0.
``lnk{d}_tx_vld``        out   1      High in each cycle in which a new word is on
                                      ``lnk{d}_tx_data``. Low in reset, idle and frozen.
``lnk{d}_rx_data``       in    64     Word received on link ``d``.
``lnk{d}_rx_vld``        in    1      ``lnk{d}_rx_data`` holds a word at this edge.
``lnk{d}_rx_inv``        in    1      Invalid-word flag of the link layer, sampled
                                      with ``lnk{d}_rx_vld``. Unread in the base
                                      revision (spec 10.1).
``lnk_start``            in    1      Starts the schedule of every board in one cycle.
=======================  ====  =====  ==================================================

A word sampled with ``lnk{d}_rx_vld`` high while the link is open (from edge
``S + 2`` until completion or abort) enters the link's
input register at that edge. Word ``k`` of a schedule is on
``lnk{d(k)}_tx_data`` in the cycle after edge ``t0 + k + 4``, where
``t0 = S + 1`` and ``S`` is the edge at which ``lnk_start`` is sampled high in
the ready state.

2.2 Cluster ports
-----------------

Each bank ``b`` has one cluster port, synchronous to ``xclk``.

=======================  ====  =====  ==================================================
Port                     Dir   Width  Function
=======================  ====  =====  ==================================================
``clu{b}_ld_data``       in    64     Load word
``clu{b}_ld_vld``        in    1      Load word valid
``clu{b}_ld_rdy``        out   1      Bank accepts a load word
``clu{b}_ul_data``       out   64     Unload word, meaningful while ``ul_vld`` is high
``clu{b}_ul_vld``        out   1      Unload word valid
``clu{b}_ul_rdy``        in    1      Cluster accepts the unload word
=======================  ====  =====  ==================================================

A word moves at an edge at which both valid and ready are high. Load word
``n`` is written to row ``n / 4``, bits ``64 (n mod 4) + 63 .. 64 (n mod 4)`` of
the bank's window, and unload word ``n`` is read from the same place. Each
direction has its own word pointer, which counts 0 to 511 and wraps. Both
pointers are cleared by the ``xclk`` reset and by the ``CLU_RESET`` command.
``CLU_RESET`` also discards an offered unload word, and a load handshake at
the same edge is written at the old pointer. The number of cycles between
transfers is not specified.

The ports move words only in the idle state. ``ld_rdy`` and ``ul_vld`` follow
a registered copy of the state, so they fall one edge after the unit leaves
the idle state and rise no earlier than one edge after it returns. A
handshake at that first edge completes, and its word is written before any
schedule access. Both are low while the ``xclk`` side is in reset (spec 6.2
gives the edges), and a load word taken at the last edge before is written.

Once ``ul_vld`` is high it stays high with the same data until the word
moves, unless the unit leaves the idle state or ``CLU_RESET`` is written. The
unload word is then discarded without a transfer, the pointer keeps its
value, and the word is read again from the value memory when the unit is
next idle.

2.3 AHB-Lite slave
------------------

The slave follows AHB-Lite and runs on ``hclk``. Only 32-bit transfers
(``ahb_hsize`` = 2) at word-aligned addresses are accepted.

=======================  ====  =====  ==================================================
Port                     Dir   Width  Function
=======================  ====  =====  ==================================================
``ahb_hsel``             in    1      Slave select
``ahb_haddr``            in    16     Byte address
``ahb_htrans``           in    2      Transfer type. IDLE and BUSY get a zero-wait OKAY.
``ahb_hwrite``           in    1      Write transfer
``ahb_hsize``            in    3      Transfer size. Other than 2 gives ERROR.
``ahb_hburst``           in    3      Ignored. Bursts are served beat by beat.
``ahb_hprot``            in    4      Ignored
``ahb_hmastlock``        in    1      Ignored
``ahb_hready``           in    1      Previous transfer complete
``ahb_hwdata``           in    32     Write data
``ahb_hrdata``           out   32     Read data, valid in the last cycle of an OKAY read
``ahb_hreadyout``        out   1      Transfer complete
``ahb_hresp``            out   1      ERROR response (two cycles)
``ahb_irq``              out   1      Interrupt, level, high while an enabled cause is set
=======================  ====  =====  ==================================================

Every accepted transfer to a register or memory is carried into ``xclk``
and completes with wait states (``ahb_hreadyout`` low) until the ``xclk``
side answers. An ERROR is given in two cycles as AHB-Lite requires. A
transfer gets ERROR when its size or alignment is wrong, its address is not
mapped, it is not allowed in the present state (section 4), or the ``xclk``
side is in reset. Write data are sampled at the end of the first
data-phase cycle.

From the third ``hclk`` edge after ``hrst_n`` falls, ``ahb_hreadyout`` is
high and ``ahb_hresp`` low until a transfer is accepted. A transfer whose
address phase ends at any ``hclk`` edge after ``hrst_n`` rises is served. A
transfer in progress when ``hrst_n`` falls is carried out with its own
address and data, or not at all, and the master must not count on its
outcome.

2.4 Clocks, resets and test
---------------------------

=======================  ====  =====  ==================================================
Port                     Dir   Width  Function
=======================  ====  =====  ==================================================
``xclk``                 in    1      Exchange clock, 1.0 GHz
``hclk``                 in    1      Fabric clock, 400 MHz
``xrst_n``               in    1      ``xclk`` domain reset, active low, at least 16 ns
``hrst_n``               in    1      ``hclk`` domain reset, active low, at least 16 ns
``scan_en``              in    1      Scan shift enable; opens every clock gate
``test_mode``            in    1      Reset pins pass straight through the synchronisers
``scan_in``              in    24     Scan chain inputs
``scan_out``             out   24     Scan chain outputs
=======================  ====  =====  ==================================================

Chains 0 to 15 are those of the banks (chain ``4b + c`` is chain ``c`` of bank
``b``). Chains 16 to 22 are the top's ``xclk`` chains and chain 23 its
``hclk`` chain.

3. Register map
===============

3.1 Address space
-----------------

The 16-bit AHB address space is divided as the next table shows. Unmapped
addresses give ERROR.

===============  ==========================  ===========================================
Address          Region                      Word address
===============  ==========================  ===========================================
0x0000 - 0x0043  Registers (section 3.2)     offset
0x0400 - 0x07FF  Send lists                  ``0x0400 + 256 d + 4 s``, bits 27:0
0x0800 - 0x0BFF  Receive lists               ``0x0800 + 256 d + 4 s``, bits 27:0
0x4000 - 0x7FFF  Value memory                ``0x4000 + 4096 b + 32 r + 4 w``
0x8000 - 0xBFFF  Gather lists                ``0x8000 + 4096 b + 16 e + 4 w``
0xC000 - 0xFFFF  Scatter lists               ``0xC000 + 4096 b + 16 e + 4 w``
===============  ==========================  ===========================================

In the list regions ``d`` is the dimension and ``s`` the step. An entry holds
the rows of banks 0 to 3 in bits 6:0, 13:7, 20:14 and 27:21, and bits 31:28
read as zero. In the value memory ``b`` is the bank, ``r`` the row (0 to 127)
and ``w`` the word (0 to 7), which holds window bits ``32w+31 .. 32w``. In the
gather and scatter lists ``e`` is the step address ``a(k)`` (0 to 255) and
``w`` the word (0 to 3), which holds selects ``4w`` to ``4w+3``, select ``j``
in bits ``8 (j mod 4) + 7 .. 8 (j mod 4)``.

3.2 Registers
-------------

The registers are listed in the next table. RW fields keep their value
until written, RO fields follow the hardware, W1C bits are cleared by writing
1, and WO fields read as zero. Reset values are those after ``xrst_n``.

======  ===========  ======  =============  ======  =============================================
Offset  Name         Bits    Field          Access  Function
======  ===========  ======  =============  ======  =============================================
0x00    ID           31:0    ID             RO      0x4E58_0104 (revision 1, VALUE_MACROS 4)
0x04    CTRL         0       TRIG_EN        RW      Freeze on a trigger word
\                    1       BP_EN          RW      Freeze at the breakpoint
\                    2       INV_EN         RW      Freeze on an invalid word (ECO revision;
                                                    reads 0 in the base revision)
\                    11:8    RX_WAIT        RW      Read delay ``RD = 6 + RX_WAIT``
0x08    CMD          0       OPEN           WO      Idle to ready
\                    1       ABORT          WO      Any state to idle
\                    2       CLU_RESET      WO      Clears both cluster pointers of every bank
0x0C    STATUS       1:0     STATE          RO      0 idle, 1 ready, 2 running, 3 frozen
\                    2       CAUSE_TRIG     RO      Frozen by the trigger
\                    3       CAUSE_BP       RO      Frozen by the breakpoint
\                    7:4     RX_OVERFLOW    W1C     Word dropped at a full buffer, per link
\                    11:8    RX_MISSING     W1C     No word at a read, per link
\                    12      DONE           W1C     A schedule completed
\                    13      CAUSE_INV      RO      Frozen by an invalid word (ECO revision)
0x10    IRQ_EN       0       FROZEN         RW      Interrupt while frozen
\                    1       DONE           RW      Interrupt while DONE is set
\                    2       ERROR          RW      Interrupt while any RX_OVERFLOW or RX_MISSING
0x14    STEPS        6:0     STEPS0         RW      Steps of dimension 0 (0 to 64)
\                    14:8    STEPS1         RW      Steps of dimension 1
\                    22:16   STEPS2         RW      Steps of dimension 2
\                    30:24   STEPS3         RW      Steps of dimension 3
0x18    BREAK        5:0     STEP           RW      Breakpoint step
\                    9:8     DIM            RW      Breakpoint dimension
0x1C    TX_PTR       5:0     STEP           RO      Transmit pointer
\                    9:8     DIM            RO
\                    16      VALID          RO      The pointer holds a step
0x20    RX_PTR       5:0     STEP           RO      Receive pointer (of ``aw_data``)
\                    9:8     DIM            RO
\                    16      VALID          RO      ``aw_vld``
0x24    TRIG_LO      31:0    VALUE          RW      Trigger word, bits 31:0
0x28    TRIG_HI      31:0    VALUE          RW      Trigger word, bits 63:32
0x2C    MASK_LO      31:0    MASK           RW      Compared bits of the trigger, bits 31:0
0x30    MASK_HI      31:0    MASK           RW      Compared bits of the trigger, bits 63:32
0x34    AW_LO        31:0    DATA           RO      ``aw_data`` bits 31:0
0x38    AW_HI        31:0    DATA           RO      ``aw_data`` bits 63:32
0x3C    FLAGS        0       TRIG_HIT       RO      ``trig_hit_q``
\                    1       BP_HIT         RO      ``bp_hit_q``
\                    2       INV_HIT        RO      ``inv_hit_q`` (ECO revision)
0x40    INV_STATUS   5:0     STEP           RO      Step of the read that took the first
                                                    invalid word that froze the unit (ECO
                                                    revision, spec 10.3)
\                    7:6     DIM            RO      Its dimension
\                    8       VALID          W1C     A freeze on an invalid word happened.
                                                    Writing 1 clears the whole register.
\                    8:0     \-             RO      Base revision: reserved, reads 0
======  ===========  ======  =============  ======  =============================================

All fields not listed read as zero and ignore writes. After ``xrst_n``
every field except ID reads zero. A write of a step count above 64 gives ERROR and changes nothing. The
registers have no side effect on read.

4. Access rules
===============

4.1 By state
------------

The next table gives the outcome of each access in each state. ERROR
accesses change nothing.

============================================  =======  =======  =======  =======
Access                                        Idle     Ready    Running  Frozen
============================================  =======  =======  =======  =======
Read of any register                          OKAY     OKAY     OKAY     OKAY
Write of CTRL, STEPS, BREAK, TRIG, MASK       OKAY     ERROR    ERROR    ERROR
Write of STATUS or INV_STATUS (W1C), IRQ_EN   OKAY     OKAY     OKAY     OKAY
Write of ID, TX_PTR, RX_PTR, AW, FLAGS        OKAY     OKAY     OKAY     OKAY
CMD with OPEN (and no ABORT)                  OKAY     ERROR    ERROR    ERROR
CMD with ABORT                                OKAY     OKAY     OKAY     OKAY
CMD with CLU_RESET alone                      OKAY     ERROR    ERROR    ERROR
CMD of zero                                   OKAY     OKAY     OKAY     OKAY
Read of a list or the value memory            OKAY     OKAY     ERROR    OKAY
Write of a list or the value memory           OKAY     ERROR    ERROR    ERROR
============================================  =======  =======  =======  =======

OPEN with CLU_RESET and no ABORT does both. Writes to read-only registers
are ignored with OKAY. Every access while the
``xclk`` side is in reset gives ERROR. A write that meets the start of an
``xclk`` reset can have been performed although it ends with ERROR.

4.2 Requests that meet
----------------------

The outcome of requests that meet on one address or resource is given below.

=====================================================  ======================================================
Case                                                   Outcome
=====================================================  ======================================================
Value row read and written at one edge                 The read returns the old data.
Two scatter lanes on one window position               The higher lane's bit is written.
OPEN and ABORT in one write                            ABORT; the unit is idle.
A sticky bit set and cleared at one edge               The bit stays set. ``INV_STATUS`` takes the new step.
Invalid word, trigger match and breakpoint at once     One freeze. Each cause is recorded under its enable.
``lnk_start`` outside the ready state                  Ignored.
Configuration write while running or frozen            ERROR; nothing changes (the freeze holds).
AHB access and cluster transfer on one value word      The order is free. Software must not mix them.
Cluster load and unload of one word                    The order is free.
Cluster handshake at the edge after leaving idle       The transfer completes.
Word arriving at a full buffer with no read            The word is dropped and ``RX_OVERFLOW`` is set.
AHB access in the cycles after ``xrst_n`` rises        ERROR for at most five ``hclk`` cycles, then OKAY.
Transfer in flight when ``xrst_n`` falls               ERROR, unless the ``xclk`` side answered it before
                                                       its reset acted; it then ends with that answer. A
                                                       write may have been performed in either case.
=====================================================  ======================================================

4.3 Timing of commands and status
---------------------------------

The access rules of section 4.1 use the state in the cycle before edge
x + 4 (below), for a command as for a register write. A sticky status bit is set at the edge after its
event, except ``DONE``, which is set at the completion edge, and ``VALID`` of
``INV_STATUS``, which is set at the freeze edge. ``CAUSE_TRIG`` and
``CAUSE_BP`` read as the frozen flag ANDed with the enable and the flag that
froze the unit, and ``CAUSE_INV`` likewise in the ECO revision. Size, alignment, unmapped-address and reset errors are
answered on ``hclk`` without a crossing.

A transfer whose address phase ends at ``hclk`` edge A raises its request to
the ``xclk`` side at ``hclk`` edge A + 2, once the acknowledge of the previous
transfer has fallen. If x is the first rising ``xclk`` edge after edge A + 2,
a register write (a status clear included) takes effect at ``xclk`` edge x + 4
and a command at edge x + 5. The latency from edge A is therefore two
``hclk`` periods and then between four and five ``xclk`` periods for a
register write, or between five and six for a command, according to the
phase of ``xclk`` at edge A + 2. Software and testbenches must not assume a
fixed count of ``xclk`` edges from the request.

The start and the pointers behave as follows.

* ``lnk_start`` starts the schedule only if the unit is ready at edge ``S`` and
  is not aborted at ``S`` or ``S + 1``. ``STATE`` reads running from ``t0``.
* After edge ``t0 + K`` the transmit pointer keeps its last step with
  ``VALID`` low, and both pointers return to ``{0, 0}`` at completion.
* ``RX_PTR`` loads at every read, including a read that finds no word.
* A word that arrives one cycle late sets ``RX_MISSING`` at its own read and
  is taken by the next read of that link, so the following steps of that
  dimension receive their predecessors' words. ``RX_WAIT`` must therefore
  cover the longest cable.
* At an abort edge no word is sent and ``aw_data`` keeps its value. An abort at
  the completion edge wins, and ``DONE`` is not set.
* A ``CMD`` write with both ``ABORT`` and ``CLU_RESET`` aborts and ignores
  ``CLU_RESET``.

5. Partition ports
==================

The value bank ``nxu_bank`` has the ports below. All are synchronous to
``xclk``. The top drives ``frz`` with the combined freeze (``frz`` or
``frozen_q``) and ``xrst_n`` with the synchronised ``xclk`` reset.

=======================  ====  =====  ==================================================
Port                     Dir   Width  Function
=======================  ====  =====  ==================================================
``xclk``                 in    1      Exchange clock
``xrst_n``               in    1      Synchronised reset, active low, used synchronously
``frz``                  in    1      Freeze. Holds every bank register and macro access
                                      of the schedule, combinationally.
``idle``                 in    1      The unit is idle; the cluster port may move words
``tx_vld``               in    1      A send step is in the transmit pointer (edge 0)
``tx_ptr``               in    8      Step address ``a(k)`` of that step (edge 0)
``tx_row``               in    7      Send row, from the send list output (after edge 1)
``gth_bits``             out   16     Gathered bits, registered at edge 3
``rx_vld``               in    1      ``aw_vld`` (receive edge 0)
``rx_ptr``               in    8      Step address of the received word (receive edge 0)
``rx_bits``              in    16     The bank's slice of ``aw_data`` (receive edge 0)
``rx_row``               in    7      Receive row, from the receive list output
``cfg_req``              in    1      Configuration access to this bank, one cycle
``cfg_wr``               in    1      Write access
``cfg_space``            in    2      0 value memory, 1 gather list, 2 scatter list
``cfg_index``            in    8      Row (value memory) or entry (lists)
``cfg_word``             in    3      32-bit word in the row or entry
``cfg_wdata``            in    32     Write data
``cfg_ack``              out   1      Access done, one cycle
``cfg_rdata``            out   32     Read data in the ``cfg_ack`` cycle, else zero
``clu_ld_data``          in    64     Cluster load word
``clu_ld_vld``           in    1
``clu_ld_rdy``           out   1
``clu_ul_data``          out   64     Cluster unload word
``clu_ul_vld``           out   1
``clu_ul_rdy``           in    1
``clu_reset``            in    1      Clears both cluster pointers
``scan_en``              in    1      Scan shift enable
``scan_in``              in    4      Scan chain inputs
``scan_out``             out   4      Scan chain outputs
=======================  ====  =====  ==================================================

The bank has no abort pin. It drops every step in its pipeline while
``idle`` is high, and the top keeps ``idle`` low from ``OPEN`` until completion
or abort. ``cfg_ack`` follows ``cfg_req`` after two or three cycles, and
``cfg_rdata`` is zero in a write's acknowledge.

``cfg_req`` is high for one cycle, and ``cfg_wr``, ``cfg_space``, ``cfg_index``,
``cfg_word`` and ``cfg_wdata`` stay stable from that cycle until ``cfg_ack``. The
top sends no new request to any bank before the previous one is acknowledged. The bank
serves a configuration request ahead of a cluster transfer on the same macro.

The bank's ``clu_ld_rdy`` and ``clu_ul_vld`` come from its registers alone and
are not closed by ``xrst_n``. The top closes both with the synchronised reset
at its cluster ports, so that no path runs from the bank's reset pin across
the bank to its cluster pins. A transfer that the bank sees at the edge where
the reset acts is cleared by that reset, and a word that it took at the edge
before is written at that edge. A configuration write of the value memory
that is still pending at that edge is dropped, so it never holds that word
back.
