.. ============================================================================
.. design_review.rst
.. Review findings of the Suining-NXU plan
.. ============================================================================

==========================
Suining-NXU design review
==========================

1. Findings
===========

The plan was reviewed against the requirements alone, by reviewers who had
no part in it and were given only the requirements and the plan. Each finding below is a case that failed on
the plan, with its severity, the change that the specification now carries,
and the test or run that covers it. Run names are those of the top-level
testbench (``+test=NAME``) and of the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A resume replayed the macro reads at addresses that already belonged to
       the next step, so a breakpoint at {1,10} sent step 9 in the slot of step
       8 and then a word mixed from two steps.
     - high
     - Resume is removed. A freeze ends by abort or reset (spec 4.4).
     - ``freeze`` (breakpoint runs end with abort and a fresh schedule)
   * - DR-02
     - A word could leave the alignment buffer only one edge after it was
       written, so it absorbed three words of skew and the fifth early word of
       a link 4 cycles shorter overflowed.
     - medium
     - The buffer falls through when empty (spec 3.4).
     - ``skew`` (four words absorbed, five set ``RX_OVERFLOW``)
   * - DR-03
     - With no running qualifier, a breakpoint at {0,0} froze the idle unit
       before it started.
     - medium
     - ``frz`` is qualified by ``run_q`` and ``bp_hit_q`` by a valid pointer
       (spec 4.1).
     - ``freeze`` (breakpoints at {0,0} and {3,63})
   * - DR-04
     - Command and status registers behind gates that took ``frz`` lost a
       command written while frozen and an overflow during a freeze.
     - medium
     - Command, status and sticky registers run while frozen (spec 4.2).
     - ``freeze`` (overflow during a freeze read back, abort while frozen)
   * - DR-05
     - The receive side waited for a word of a dimension with 0 steps.
     - medium
     - The pointers skip empty dimensions, and the receive side reads at a
       fixed delay (spec 3.1, 3.4).
     - ``workload`` (schedules {64, 0, 64, 64} and five other shapes with empty dimensions)
   * - DR-06
     - As DR-01, seen from the receive side, where a replayed same-row read and
       write returned the new data.
     - high
     - As DR-01.
     - ``freeze``
   * - DR-07
     - Writing a new breakpoint while frozen made ``frz`` fall and released
       every gate with no replay.
     - high
     - ``freeze = frz | frozen_q``, and configuration is written only while
       idle (interface 4.1).
     - ``access`` (writes while running and frozen get ERROR)
   * - DR-08
     - A synchronous reset could not reach registers behind gates held by
       ``frz``, so from an all-ones start the unit stayed frozen through reset.
     - high
     - The synchronised reset opens every clock gate and forces ``frz`` low
       (spec 6.2).
     - ``resets`` and ``reset_phases`` (reset while frozen, each reset alone and together), gate-level runs from all ones
   * - DR-09
     - As DR-03.
     - high
     - As DR-03.
     - ``freeze``
   * - DR-10
     - While frozen, peers keep sending with no flow control, so a resume would
       find words dropped.
     - high
     - No resume (spec 4.4).
     - ``freeze`` (peers keep sending during the freeze)
   * - DR-11
     - A combinational 64-bit compare after ``aw_data`` left about 0 ps on the
       freeze path in LVT.
     - high
     - The flags are computed one cycle early and registered beside
       ``aw_data`` and ``tx_ptr`` (spec 4.1).
     - Formal proof of the freeze flags (F1), flat freeze path 70.2 ps against the 40 ps kept (O14, record MS3; the same in the release run, O18, record MS4)
   * - DR-12
     - ICGx1 cannot drive 32 flip-flops within the 60 ps clock slew limit.
     - medium
     - The gate size follows its group's load (spec 6.3, 10).
     - Own clock slew check at TT: bank 58.9 ps and top 53.3 ps against 60 ps (MS1; the same in the release run MS4)
   * - DR-13
     - A grid sized for 116 mW would drop twice its budget at the 230 mW upper
       estimate.
     - high
     - The grid is sized for 230 mW, and the drop is split 1.5% per level
       (spec 9.2).
     - Sign-off IR runs of MS1, and W31 and W32 of the release run MS4: bank 0.69% at 42.3 mW, top 1.13% at 197.5 mW with the banks, 1.86% in all (O18)
   * - DR-14
     - About 460 nets crossed the strip's busiest cut against about 570 usable
       tracks.
     - high
     - The trigger, breakpoint and step registers sit at the centre, and one
       configuration bus serves all banks.
     - Global route of T10 with no overflow and busiest strip cut 809 nets at x = 178 um, rebuilt unchanged by MS1
   * - DR-15
     - Hold buffers, scan and clock trees add 5,000 to 15,000 cells after
       synthesis.
     - medium
     - ``VALUE_MACROS`` stays 4, and the placed count is compared with 96,000.
     - 99,645 placed cells in all, 13,233 top and 4 x 21,603 bank, in the release run MS4 (99,617 in MS1, before the fix stage)

2. Second review
================

A second review worked five more cases through the plan. Each held, and the
specification was changed as the next table shows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A fall-through buffer passed the cable length on to the time of the value
       write, so one schedule gave different results on cables of 1 and 2
       cycles.
     - high
     - Each word is read at a fixed delay ``RD = 6 + RX_WAIT`` after its send,
       and a missing word sets ``RX_MISSING`` (spec 3.4, 3.5).
     - ``skew`` (one schedule on two cable sets gives equal results)
   * - 2
     - Boards started by AHB writes through unrelated fabric clocks could not
       start within the four cycles that the buffers absorb.
     - high
     - ``OPEN`` only readies the unit, and the system input ``lnk_start``
       starts every board in one cycle (spec 3.2).
     - ``start_stale``
   * - 3
     - A trigger flag not qualified by a valid word froze the next schedule on
       the stale last word of the previous one.
     - high
     - ``trig_hit_q`` is loaded at every unfrozen edge and is 1 only when a
       valid word enters ``aw_data`` and matches (spec 4.1).
     - ``start_stale`` and the formal proof of the freeze flags
   * - 4
     - Link words that arrived after an abort or reset were taken as the first
       words of the next schedule.
     - high
     - Link inputs are closed in idle, so such words are discarded until
       ``OPEN`` (spec 3.4, 4.4).
     - ``abort_words``
   * - 5
     - Clock gates sized for the base load were overloaded by the ECO's
       flip-flops on a frozen clock tree.
     - medium
     - Every gate that an ECO flip-flop joins is sized for its load after the
       ECO (spec 10).
     - Own clock slew check at TT on the ECO layout: 53.3 ps worst over every clock pin, the 31 new flops' included (E8)

3. ECO review
=============

The specification of the ECO (spec 10) was reviewed before its patch was
written, against the requirements alone, by a reviewer who had no part in
it. The review worked freeze timing, stale flags, meeting events, clock-gate
load, scan order and the cell count through the specification, and found the
faults in the next table. The cases that held are listed after it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - A write of 1 to ``VALID`` while the unit stayed frozen on an invalid
       word met a set at the same edge, because every frozen edge was a
       freeze edge, so the bit could not be cleared while frozen.
     - medium
     - ``VALID`` is set only at the edge at which ``frozen_q`` loads 1, and a
       clear while frozen leaves the register zero (spec 10.3, 10.4).
     - ``invalid`` (clear while frozen)
   * - E-2
     - An invalid word that arrived one cycle late was taken by the next read
       of its link, so ``STEP`` held the next step while the specification
       called it the word's own step.
     - medium
     - ``STEP`` and ``DIM`` are defined as the step of the read that took the
       word, with the late-word case in the table (spec 10.3, 10.4).
     - ``invalid`` (late invalid word)
   * - E-3
     - The term ``aw_vld & aw_inv_q`` launched from ``aw_vld``, which also
       drives the four banks' receive valid, and added a gate level ahead of
       the OR, about 40 ps on the freeze path at SS.
     - medium
     - A flag ``inv_hit_q`` is registered beside ``trig_hit_q``, and the term
       is ``inv_en & inv_hit_q`` (spec 10.2).
     - Flat freeze path on the ECO layout, 49.4 ps (O5), and the ECO freeze flag proof (F2)
   * - E-4
     - The cell count of about 100 had no breakdown and no definition of an
       added or a moved cell, so the limit of 150 could not be checked.
     - low
     - The count is itemised and both terms are defined, and the ECO stage
       reports them (spec 10.6).
     - ``[frozen]`` figures and the goal on added and moved cells: 129 added, 0 moved (W14)
   * - E-5
     - With ``VALID`` left set from an earlier freeze, a later freeze on a
       trigger word that was also invalid could not be told from one on the
       trigger alone.
     - low
     - ``STATUS`` bit 13 ``CAUSE_INV`` and ``FLAGS`` bit 2 ``INV_HIT`` are
       read like the trigger's bits (spec 10.3, interface 3.2).
     - ``invalid`` (three causes in one cycle, sticky status across abort)

The cases that held were the freeze edge and the readback after it, an
invalid last word of a schedule, a next schedule after an invalid word, a
flag left in a buffer at completion or abort, ``INV_EN`` written outside the
idle state, an invalid word with a trigger match and a breakpoint, an invalid
word at an abort edge, a set and a clear at one edge, invalid words while
frozen, idle, ready or in reset, each reset alone, the four-state start, the
load of every clock gate after the ECO, and the scan chains' length.

4. Protocol models
==================

The Murphi models of the link exchange and of the clock crossing were run on
the specification before the RTL. Their seven findings and the changes that
followed are in run record D1. The ones that changed behaviour at the ports
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A board took a word in the ready state and read it as word 0.
     - high
     - Link inputs open only while running or frozen (spec 3.4).
     - ``abort_words``, ``start_stale``
   * - L3
     - A word left over by a short ``RX_WAIT`` entered the next schedule.
     - medium
     - Completion empties the buffers (spec 3.6).
     - ``skew``
   * - C2
     - An access of 8 cycles let a stale acknowledge complete the first
       transfer after a 16 ns fabric-clock reset.
     - high
     - Accesses are bounded at 7 ``xclk`` cycles (spec 6.2).
     - Crossing model, and ``make check-access-bound``, which reads at
       most 6 cycles in every bench run.
