.. ============================================================================
.. MS14.rst
.. Strip corridor, late cluster registers, rebuilds of both releases
.. ============================================================================

==========================================================================
MS14 and MS15: strip corridor, late cluster registers, both releases
==========================================================================

1. Overflow under the address lists
===================================

The first global route of the mended RTL's tops overflowed by one track on
one column at x = 170.4 to 171.6 um (2 gcells in the base top of MS13, 154
in the grade top of MS12, record MS10). The congestion report lists it as
horizontal congestion at capacities of 4 to 9 tracks over the dimension-1
receive list, where the list blocks M1 to M4 and only M6 runs east-west,
and of 27 tracks at y = 160.2 um, the strip's lowest row. The strip is 24.3
um high, and the two rows of address lists take 13 um of it between x =
142.2 and 220.7 um, so an east-west net there has 11 um of rows under the
lists or M6 over them. Counted on the grade top's clock-tree database,
724 nets cross x = 171 um, 356 of them driven by the strip's own logic.
``make strip-cut`` read 809 nets on the busiest cut of layout T10, which
routed clean.

Under the lists the placed cells took 35 to 61% of the area in 4 um bins
between x = 150 and 202 um (placed database of MS12), and 36 to 92% after
the clock tree and repair, against the strip's 45%, with the ``aw_data``
registers and the trigger compare among them. Their own wiring took the
tracks that the crossing nets needed.

Three ways were tried on the grade top's clock-tree database of MS12:

========================================  ==========================================================
Change                                    First global route
========================================  ==========================================================
M4 held back by 5% rather than 10%        154 gcells over, the same places (MS10)
100 rounds rather than 50                 No overflow; about twenty nets sent 400 to 800 um round
                                          through the port band (``rx_ptr[7]``: 866 um of guides
                                          for a 75 um box; ``clknet_0_u_csr.g_trigger[1].
                                          trigger_clk``: 572 um for 31 um); setup -1,864.8 ps and
                                          hold -511.2 ps at SS before repair
Region adjustment of M2 and M4 under      Not usable: the router reported 11.5 million derated
the lists                                 tracks on M2 and M4 (-2,181%), far more than the layers
                                          have
========================================  ==========================================================

The fix (commit 993db86) holds the cells in the corridor between the banks
and the lists to 30% during global placement, by a partial placement
blockage over x = 142.2 to 220.7 um, y = 159.6 to 170.8 um that is removed
before legalisation (the legaliser's check takes rows under it as
blocked). From the floorplans of MS12 and MS13, at four threads:

==========================  =====================  =====================
Figure                      Grade top              Base top
==========================  =====================  =====================
Cells under the lists       6 to 47% (placed)      \-
Setup at SS after the tree  +10.1 ps               +10.6 ps
Extra rounds needed         13                     10
Overflow                    0                      0
Wire length                 219,900 um             209,801 um
==========================  =====================  =====================

The 100 rounds of commit 5a4d1aa were taken back (commit a7967c7).

2. Late cluster registers in the bank
=====================================

W61 failed port skew by 0.1 ps: four cluster load-data registers were
clocked 50.1 ps after the mean at SS. The cluster port's low load and
unload gates lie at the bank's south edge, beside their registers, and are
fed by a branch of about 87 um from the tree above. Below each gate the
tree builder put a BUFx12 and four leaf BUFx12 for its 32 registers, so
these 64 registers are the latest of the bank (40.0 to 48.0 ps after the
mean in the fix stage's estimate).

The fix stage (commit 76a49b1) now joins a port register more than
``fix_port_late`` (40 ps) after the SS mean to the input net of its leaf
buffer, and removes a leaf buffer left without a load. On MS13's repaired
bank it moved all 64 registers to the gates' first buffers, removed the
eight leaf buffers, and read them 21.9 to 28.3 ps after the mean. Setup
stayed +3.8 ps at SS and hold +6.5 ps at FF.

3. Rebuilds
===========

MS14 ran release 1.0's command on a fresh clone of a7967c7 and MS15 the
grade's, side by side at eight threads, from 04:29 UTC on 2026-12-30:

::

    make -j3 signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
    make -j3 signoff-g11 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

The figures below were read from their logs while they ran:

=========================  ===================================  ===================================
Figure                     MS14, release 1.0                    MS15, grade
=========================  ===================================  ===================================
Bank sign-off              W63: FAIL on ``clocks``,             W64: SIGNOFF PASS, 30 checks
                           ``rebuilt`` and ``record``
Bank setup at SS           +3.8 ps                              \-
Bank hold at FF            +6.5 ps                              \-
Bank port skew at SS       41.0 ps of 50                        \-
Top, first global route    No overflow, -79.2 ps at SS          No overflow, -47.7 ps at SS
Top, global route          -30.5 ps at SS                       -51.7 ps at SS
Top after repair           +10.9 ps at SS, +2.9 ps hold at FF   \-
Stage last seen            Top's fix stage, 06:33               Top's routing, 06:33
=========================  ===================================  ===================================

W63 failed ``clocks`` only on the pending row of the old port skew, which
no longer applied, and ``rebuilt`` and ``record`` because the bank's views
and figures were not yet committed. They were committed from W63's build
(commit 0fc95bf). The worst path of the base top at global route ran from
``clu_open_q_reg`` to ``clu3_ul_vld``.

Neither run finished. Both were cut off after 06:33 with their tops
unfinished, and their build folders were lost, so no top was signed off
and no later figure exists.

4. What stays open
==================

The corridor removed the overflow in both tops, and the late registers no
longer set the bank's port skew. The top's sign-off from the mended RTL is
still open. A further fault of the bank's value port in reset was then
mended in the bank's RTL, which the views of W63 predate, so both releases
are laid out again from that RTL in runs MS16 and MS17.
