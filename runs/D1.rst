.. ============================================================================
.. D1.rst
.. Murphi checks of the link and crossing protocols
.. ============================================================================

=====================================
D1: protocol model findings
=====================================

The link-exchange model (two boards, one link each way, buffers of depth 2
and 4) and the crossing model (AHB request and acknowledge with independent
resets) were run against the specification as first written. They failed in
four ways and three ways, with two gaps. The specification was changed as
the next table shows, and the three checks then passed.

.. list-table::
   :header-rows: 1
   :widths: 6 60 34

   * - Item
     - Counterexample
     - Change
   * - L1
     - A board whose OPEN met lnk_start stayed ready, took a word in the ready state and read it as word 0.
     - Link inputs open only while running or frozen.
   * - L2
     - A word still in a cable after an abort entered the next schedule.
     - lnk_start waits for the cables to drain.
   * - L3
     - A word left over by a short RX_WAIT entered the next schedule.
     - Completion empties the buffers.
   * - L4
     - An early link set RX_MISSING as well as RX_OVERFLOW.
     - The specification says both are set.
   * - C1
     - The error window after an xclk reset was five hclk cycles, not four.
     - The window is stated as five cycles.
   * - C2
     - An access of 8 cycles let a stale acknowledge complete the first transfer after a 16 ns hclk reset.
     - Accesses are bounded at 7 xclk cycles.
   * - C3
     - A write that met an xclk reset was done but answered with ERROR.
     - Stated in the interface.

=================  ==========  ===========  ==========
Check              States      Rules        Time
=================  ==========  ===========  ==========
link, depth 2      111,366     1,320,146    33 s
link, depth 4      638,371     7,424,122    171 s
crossing           1,987,564   2,652,397    41 s
=================  ==========  ===========  ==========

The models leave out the other three dimensions, schedules of 0 steps, word
data and the interrupt synchroniser, as their headers say. A read at the
freeze edge is not observed by the link model, because nothing is read after
a freeze.
