.. ============================================================================
.. runs.rst
.. Table of Suining-NXU runs
.. ============================================================================

==============
Run table
==============

1. Flow runs
============

The flow runs below are listed in the order they were made. WNS and TNS are
setup figures at SS in the func mode, hold is at FF, and area is the
standard-cell area. A dash marks a stage that the run did not reach. From T7
on, the flow's figures carry 20 ps more setup and 8 ps more hold uncertainty
at the banks' clock pins than sign-off does (50 ps more setup in T12 and
T13 only).

=====  ========  ================  =========  ========  ========  ==========  ========  =====  ======  ==========  =========================================
Run    Level     Stage reached     WNS (ps)   TNS (ps)  Hold      Overflow    DRC       Cells  Area    Util.       Note
=====  ========  ================  =========  ========  ========  ==========  ========  =====  ======  ==========  =========================================
P1     bank      synthesis         \-         \-        \-        \-          \-        20993  6099    \-          First synthesis, RVT and LVT
P2     bank      placement         -25.4      -44.1     \-        \-          \-        \-     2510    48%         Path idle pin to clu_ld_rdy (record P2)
P3     top       synthesis         \-         \-        \-        \-          \-        6374   1630    \-          Banks as hardened blocks
P4     top       placement         -361.3     -13660    \-        \-          \-        \-     \-      \-          Reset pin to ahb_hresp (record P4)
T1     top       global route      \-         \-        \-        4638        \-        \-     \-      \-          Strip of 67 rows; centre cut (record T1)
P5     bank      placement         -11.4      -15.7     \-        \-          \-        20925  \-      48.0%       After P2 fix; reset pin to cluster pins
P6     top       placement         +1.5       0.0       \-        \-          \-        6389   \-      \-          Strip of 90 rows, die 361 x 185 um
P7     bank      placement         -24.5      -42.7     \-        \-          \-        20645  \-      48.0%       Clean clone of e03918f, 479 s under load
P8     top       placement         +3.9       0.0       \-        \-          \-        8051   \-      \-          Placed bank views; die 362 x 185 um
C1     bank      global route      -24.7      \-        +5.1      0           \-        20784  \-      \-          After clock tree; detailed route open
C2     top       global route      +0.3       \-        +0.6      0           \-        10806  \-      \-          Interim bank views; cut of 757 nets
R1     bank      finish            -103.5     -9857     -3.7      0           0         20784  2383    \-          Extracted; scatter-list paths (record R1)
R2     bank      finish            +12.3      0         -3.9      0           0         21352  2449    \-          Repair after routing (record R2)
R3     bank      finish            +11.3      0         -4.0      0           0         21665  2473    \-          Hold margin 15 ps; gate far from registers (R4)
R4     bank      finish            +1.1       0         +8.4      0           0         21603  2468    49.2%       Gates moved to registers (record R4)
T3     top       detailed route    +7.5       \-        +1.3      0           4         10713  1666    \-          R2 views; stopped at 4 markers (record T6)
T4     top       global route      -77.5      -3633     +1.3      0           \-        10559  1654    \-          Address-list clocks early (record T6)
T5     top       global route      -152.1     -428      -4.2      0           \-        11216  1702    \-          Long control net (record T6)
T6     top       finish            +10.3      0         +2.2      0           4         12691  1909    \-          Frozen RTL to GDS (record T6)
T7     top       finish            +9.4       0         -4.5      0           0         12512  1848    \-          Floorplan and tree fixes (record T10)
T8     top       global route      \-         \-        \-        32          \-        \-     \-      \-          M6 over the lists (record T10)
T9     top       finish            +3.9       0         -2.9      0           0         13079  1893    \-          M5 over the lists (record T10)
T10    top       finish            +12.2      0         -3.9      0           0         13205  1897    \-          M7 every 2.7 um, clean clone (record T10)
R5     bank      finish            +1.1       0         +8.4      0           0         21603  2468    49.2%       Run MS1 from a fresh clone; equal to R4
T11    top       finish            +12.2      0         -3.9      0           0         13205  1897    \-          Run MS1 from a fresh clone; equal to T10
E5     top ECO   finish            -31.3      -36.5     -4.6      0           0         13326  1918    \-          ECO on T10, 121 cells added (record E1)
E7     top ECO   finish            -13.0      -18.7     -4.4      0           0         13334  1920    \-          Tap, sizing and extraction fixes (record E1)
E8     top ECO   finish            +7.1       0         -4.5      0           0         13324  1919    \-          OR gates in the place of buffers (record E1)
T12    top       finish            -7.9       -7.9      -3.2      0           0         13506  1919    \-          50 ps more setup at the bank pins (record MS2)
T13    top       finish            -7.9       -7.9      +5.0      0           0         13606  1925    \-          Fix stage on T12: clock buffer, 99 delay cells (MS2)
E9     top ECO   detailed route    \-         \-        \-        \-          \-        \-     \-      \-          ECO on T13; stopped at DRT-1231 (record MS2)
T14    top       finish            +4.8       0         +5.0      0           0         13223  1901    \-          Fix stage on T11: 53 sized, 18 delay cells (MS2)
E10    top ECO   finish            +7.1       0         -4.5      0           0         13324  1919    \-          ``make eco-final`` on T11; DEF equal to E8 (MS2)
T15    top       finish            +12.3      0         +4.5      0           0         13233  1899    \-          Fix stage on T11: two gates up the tree, 30 delay cells (MS3)
E11    top ECO   finish            +4.8       0         +4.1      0           0         13352  1920    \-          ``make eco-final`` on T15 (record MS3)
E12    top ECO   finish            -26.5      -26.5     +4.1      0           0         13352  1920    \-          E11, tapped base drivers in SLVT before routing (MS3)
E13    top ECO   finish            +4.8       0         +4.1      0           0         13352  1920    \-          E11, tapped base drivers in SLVT after routing (MS3)
E14    top ECO   finish            +4.8       0         +4.1      0           0         13352  1920    \-          E13, two drivers over 300 ps slew in SLVT (MS4)
R6     bank      finish            +19.0      0         +6.7      0           0         21244  2450    \-          RTL of 3eadb03, MS18; fix again in MS20
E15    top ECO   finish            -84.7      -1067.8   +3.4      0           0         13554  1970    \-          Trial on MS18's base, join at _2457_
E16    top ECO   finish            -3.4       -3.4      +4.4      0           0         13553  1969    \-          Trial, join at _4018_; equiv passes
T16    top       finish            +3.6       0         +5.1      0           0         13274  1939    \-          MS20: scan order, fix-stage setup
E17    top ECO   finish            +0.3       0         +5.3      0           0         13396  1960    \-          MS20 on T16; 26 cells in SLVT for setup
T17    top       finish            +10.9      0         +5.2      0           0         12808  1908    \-          MS22, MS24: freeze paths from every register
E18    top ECO   finish            +8.3       0         +5.4      0           0         12927  1930    \-          MS24 on T17; 129 cells, one driver in SLVT
=====  ========  ================  =========  ========  ========  ==========  ========  =====  ======  ==========  =========================================

2. Verification runs
====================

==== ============================================ ============================================================
Run  What                                         Result
==== ============================================ ============================================================
B1   ``signoff --only lock,design,bench``, top    8 of 9 runs pass (``cluster`` failed); 64.00 bits per cycle
M1   ``signoff --only mutants``, top              24 of 30 (80%), control 18 of 20 (90%); 457 s at 3 cores
B2   ``make ci`` on a clean clone, bench part     9 of 9 runs pass at both levels; 38.5 s and 36.1 s of RTL
\    ``make ci``, mutants                         bank 30 of 30 and 19 of 20; top 24 of 30 and 18 of 20
F1   ``make formal``                              Both proofs pass; each failed on a broken copy
D1   ``make model``                               Three checks pass after the specification changes (record D1)
S1   Flat STA, placed netlists, SS func           +132.5 ps setup, +11.7 ps hold, freeze path +408.4 ps (estimate)
W1   ``signoff run signoff/nxu_bank.toml`` on R1  FAIL: 25 pass; slack, electrical, record fail (excerpt in excerpts/)
W2   Whole bank run on R4, bench before a8a1b85   FAIL: 23 pass; bench, gatesim, mutants, coverage (old model), record
W3   Whole top run on T6, ``--record``            FAIL: 18 pass; routing, IR, slew, port skew, hold and others (record W3)
W4   Whole bank run on R4, ``--record``           SIGNOFF PASS, 27 checks (record W3)
W5   Top run on T6, timing, SDC, crossings only   Crossings, SDC and shift setup pass after the fixes; hold, skew, slew open
O1   Own checks on R4 and T6                      Floorplan, Vt mix, four-state, scan shift pass; flat timing misses (record W3)
W6   Whole top run on T7                          FAIL: 23 pass; drop 1.88% open, four stale pending rows, record
W7   Top run on T9, IR only                       Drop 1.71% at a bank's pins, 1.57% at a list
W8   Whole bank run on the clean-clone rebuild    SIGNOFF PASS, 28 checks; netlist and DEF identical to R4
W9   Whole top run on T10, stopped after slack    Hold -2.6 ps at FF on one scan path; repair moved two flops
W10  Whole top run on T10, ``--record``           SIGNOFF PASS (record T10)
O2   Own checks on the clean-clone R4 and T10     Every check passes, flat timing and access time included
MS1  ``make signoff`` from a fresh clone of       exit 0 in 2 h 55 min: W11 and W12 below, and O3 (record MS1)
     14b9933, eight threads
W11  Whole bank run on R5, in MS1                 SIGNOFF PASS, 29 checks, outline goal 13,625 um2
W12  Whole top run on T11, in MS1                 SIGNOFF PASS, 30 checks, outline goal 67,105 um2
O3   Own checks on R5 and T11, in MS1             Every check passes, with O2's figures
O4   Flat timing on MS1, boundary nets joined     SS func setup -12.7 ps on u_bank3's value macros (record MS1)
B3   ECO bench on the patched RTL                 9 of 9 runs pass, ``invalid`` and ``invalid_edges`` included
M2   ECO mutants and coverage                     93.3% (28/30) and 95% (19/20); lines and branches 100%
F2   ``make formal-eco``, ``formal-eco-broken``   ECO freeze proof passes; fails on three broken copies
W13  ECO top run on E5, partial                   FAIL: port loops, equivalence, markers, setup -31.3 ps (record E1)
CI7  ``.ci/run`` on a clean clone of ca2c5e6      7 of 7 checks pass in 1,103 s, two streams
CI8  ``.ci/run`` on a clean clone of ef7affb      7 of 7 checks pass in 907 s
V1   ``make check-views``, base views of T10      PASS at SS, TT and FF: 236 arcs each, every arc within its terms
W14  Whole ECO top run on E8                      31 checks pass; record failed, with no row yet (record E1)
W15  ECO top run on E8 with ``--record``          Writes the ECO configuration's row of the record
W16  Whole ECO top run on E8, after W15           31 checks pass; record failed on eco_cells, not in the row
W17  ECO top run on E8, frozen and goals,         Writes eco_cells (129) to the record
     with ``--record``
W18  Whole ECO top run on E8, after W17           SIGNOFF PASS, 32 checks
O5   Own checks on E8                             All pass but flat setup at SS, -16.2 ps (record E1)
O6   Flat timing on T13, flow's extraction        Setup +11.8 ps at SS, hold +5.2 ps at FF, freeze path 136.0 ps (record MS2)
W19  Whole top run on T13, ``--record``           FAIL: 28 pass; clocks (port skew 74.0 ps at SS) (record MS2)
O7   Flat timing on T14, flow's extraction        FAIL: setup -16.7 ps at SS into u_bank3; hold +5.1 ps at FF (record MS2)
S1   ``make -j3 signoff`` on the tree of 988616f, W20 to W22, O8, O9, V2 and V3 below (record MS2)
     in a clone holding MS1's layouts
W20  Whole bank run on R5, in S1                  SIGNOFF PASS, 30 checks, lock and record included
W21  Whole top run on T11, in S1                  SIGNOFF PASS, 31 checks, figures of W12
W22  Whole ECO top run on E10, in S1              SIGNOFF PASS, 32 checks, figures of W18
O8   Own checks on R5 and T11, in S1              All pass but flat setup at SS, -12.7 ps (pending)
O9   Own checks on E10, in S1                     All pass but flat setup at SS, -16.2 ps (pending); scan 24 chains
V2   ``make check-views``, base views, in S1      PASS at SS, TT and FF: 236 arcs each
V3   ``make check-views``, ECO views, in S1       PASS at SS, TT and FF: 252 arcs each, the first run on the ECO's views
CI9  ``.ci/run`` on a clean clone of 988616f      7 of 7 checks pass in 1,212 s, partly alongside S1
O10  Flat timing on T15, flow's extraction        PASS: setup +6.5 ps at SS, hold +4.5 ps at FF, freeze path 70.2 ps (record MS3)
O11  Flat timing on E11, flow's extraction        FAIL: setup -4.7 ps at SS, reset synchroniser into u_bank3 (record MS3)
O12  Flat timing on E12, flow's extraction        FAIL: setup -43.2 ps at SS (record MS3)
O13  Flat timing on E13, flow's extraction        PASS: setup +6.3 ps at SS, hold +4.1 ps at FF, freeze path 48.2 ps (record MS3)
W23  Whole top run on T15, in a working folder    27 checks pass; power, ir, levels and record could not run, since the
     without the bank's sign-off report           folder held no ``build/signoff/nxu_bank/report.json``; setup +12.3 ps, hold +4.5 ps
CI10 ``.ci/run`` on a clean clone of ffa7ffc      7 of 7 checks pass in 1,042 s, alongside MS3
MS3  ``make -j3 signoff`` with ``--release``,     W24 to W26, O14, O15, V4 and V5 below (record MS3)
     clean clone of ffa7ffc
W24  Whole bank release run on R5, in MS3         SIGNOFF PASS, 30 checks, record passed
W25  Whole top release run on T15, in MS3         SIGNOFF FAIL: 30 pass; rebuilt (committed views of T11)
W26  Whole ECO top release run on E13, in MS3     SIGNOFF FAIL: 30 pass; rebuilt (stale views), electrical (slew 398.5 ps)
O14  Own checks on R5 and T15, in MS3             All pass: flat setup +6.5 ps at SS, hold +4.5 ps at FF, freeze path 70.2 ps
O15  Own checks on E13, in MS3                    All pass: flat setup +6.3 ps at SS, hold +4.1 ps at FF, SLVT 2.91%, scan 24 chains
V4   ``make check-views``, base views, in MS3     PASS at SS, TT and FF: 236 arcs each
V5   ``make check-views``, ECO views, in MS3      PASS at SS, TT and FF: 252 arcs each
W27  Top release run on MS3's T15, commit         SIGNOFF PASS, 31 checks, record passed
     1b9356e (views of MS3)
W28  ECO top release run on MS3's E13, commit     SIGNOFF FAIL: 31 pass, rebuilt among them; electrical failed (section 8)
     1b9356e (views of MS3)
O16  Access-time check on the ECO revision        PASS: every access of all 5 ECO bench runs within 6 cycles; the run at a
                                                  bound of 2 fails as it must (record MS4)
O17  Flat timing on E14, flow's extraction        PASS: setup +6.3 ps at SS, hold +4.1 ps at FF (record MS4)
W29  ``--only electrical``, ECO top on E14        13 of 14 items pass; only the stale pending row of the slew miss failed
W30  Whole ECO top release run on E14, in a       SIGNOFF FAIL: 31 pass; electrical only on the stale pending row
     working folder                               (worst slew 287 ps at SS, ``eco_8892/A1``); record passed
CI11 ``.ci/run`` on a clean clone of 121f49b      7 of 7 checks pass in 1,228 s, alongside MS4
MS4  ``make -j3 signoff`` with ``--release``,     Release 1.0: W31 to W33, O18, O19, V6 and V7 below, all pass (record MS4)
     clean clone of f8fc6bb
W31  Whole bank release run on R5, in MS4         SIGNOFF PASS, 30 checks, record passed
W32  Whole top release run on T15, in MS4         SIGNOFF PASS, 31 checks, record passed; setup +12.3 ps, hold +4.5 ps
W33  Whole ECO top release run on E14, in MS4     SIGNOFF PASS, 32 checks, record passed; setup +4.8 ps, hold +4.1 ps
O18  Own checks on R5 and T15, in MS4             All pass: flat setup +6.5 ps at SS, hold +4.5 ps at FF, freeze path 70.2 ps
O19  Own checks on E14, in MS4                    All pass: flat setup +6.3 ps at SS, hold +4.1 ps at FF, freeze path 48.2 ps,
                                                  SLVT 2.92%, scan 24 chains, access within 6 cycles
V6   ``make check-views``, base views, in MS4     PASS at SS, TT and FF: 236 arcs each
V7   ``make check-views``, ECO views, in MS4      PASS at SS, TT and FF: 252 arcs each
CI12 ``.ci/run`` on a clean clone of b52fa59      7 of 7 checks pass in 1,095 s, alone on the machine
==== ============================================ ============================================================

The cell counts P1 and P3 were taken at the first synthesis of each level.
With ``VALUE_MACROS`` at 4 the levels hold about 90,000 cells at synthesis
(4 x 20,925 and 6,389). Hold buffers, scan repair and the clock trees add to
that at placement and after the tree (C1 shows 20,784 cells in the bank after
the tree, against 20,925 at synthesis, because placement repair removed
buffers), so 4 stays the value nearest to 96,000 placed cells with the 32
macros of the plan. The placed count of the whole design is taken once both
levels are routed.

3. Runs of the 1.1 GHz grade
============================

The grade's flow runs are listed below in the order they were made, with
the same columns as section 1. GB runs are grade banks and GT runs grade
tops, each built at eight threads in ``build/nxu_bank_g11`` and
``build/nxu_top_g11`` unless the note says otherwise. Figures are the
flow's own and are not signed off. V8 and V9 ran on the working folder's
1.0 layouts, whose top differs slightly from T15.

=====  ========  ================  =========  ========  ========  ==========  ========  =====  ======  ==========  =========================================
Run    Level     Stage reached     WNS (ps)   TNS (ps)  Hold      Overflow    DRC       Cells  Area    Util.       Note
=====  ========  ================  =========  ========  ========  ==========  ========  =====  ======  ==========  =========================================
GB1    bank      clock tree        -70.7      -505.0    +15.0     \-          \-        22873  2595    48.0%       Cluster load gate, RVT gate (record G1)
GB2    bank      finish            -20.2      -31.7     -8.9      0           0         24444  2749    48.0%       LVT gates, port band; slew 145.8 ps (G1)
GT0    top       placement         -35.2      -220.6    \-        \-          \-        9403   \-      \-          1.0 bank views, four threads; trial
GT1    top       global route      \-         \-        \-        5           \-        \-     \-      \-          GB2 views, four threads; trial (record G2)
GB3    bank      clock tree        \-         \-        \-        \-          \-        \-     \-      48.0%       Memory cap, no north net found (G1)
GB4    bank      finish            +1.9       0         +0.5      0           0         22825  2595    48.0%       Memory feed, 25 ps off the cluster budget
GB5    bank      finish            +7.1       0         -14.6     0           0         22834  2595    48.0%       GB4 and the closing ECO (record G1)
GT2    top       closing ECO       -54.2      -373.5    -58.6     0           \-        15025  2077    \-          GB5 views; ECO stopped on DRT-1231 (G2)
GB6    bank      finish            +9.2       0         +2.5      0           0         23197  2631    48.0%       1.0 width, read rows in the band (G2)
GT3    top       repair            -26.9      -77.9     +7.3      0           0         13642  1969    \-          GB6 views, RTL patch; ECO stopped (G2)
GB7    bank      finish            +9.2       0         +2.5      0           0         23196  2632    48.0%       Closing ECO on GB6's repair, inputs (G3)
GT4    top       clock slew        +8.2       0         -3.4      0           0         13632  1966    \-          GB7 views; ECO buffer 114.9 ps slew (G3)
GT5    top       finish            +10.6      0         +1.6      0           0         13628  1966    \-          GT4's repair, ECO slew bound 58 ps (G3)
GT6    top       finish            +10.6      0         +1.6      0           0         13640  1967    \-          GT5's repair, port skew step; rebuilt (G3)
GB8    bank      finish            +14.6      0         +9.3      0           0         23027  2651    48.0%       RTL of 3eadb03, MS21 (record MS18)
GT7    top       finish            +10.6      0         -4.6      0           0         14949  2088    \-          GB8 views, MS21; W69 -1.5 ps at SS
GT8    top       finish            +10.6      0         -4.8      0           0         14951  2088    \-          GT7 with the inputs' SS reference, MS21
GB9    bank      finish            +14.6      0         +9.3      0           0         23027  2652    48.0%       MS23: cluster inputs held 45 ps (record MS22)
GT9    top       finish            +2.1       0         -2.9      0           0         14545  2053    \-          GB9 views, MS23; port skew fails (W83)
=====  ========  ================  =========  ========  ========  ==========  ========  =====  ======  ==========  =========================================

The grade's verification runs are listed in the next table.

==== ============================================ ============================================================
Run  What                                         Result
==== ============================================ ============================================================
GF1  ``signoff --only lock,design,bench,mutants,  lock and design pass; bench 8 of 9 at the top and 7 of 8 in the
     coverage`` on both grade configurations      bank: ``invalid_edges`` fails at 909 ps (pending); coverage and
                                                  mutants cannot run; 64.00 bits per cycle each way
GF2  GF1 in scratch copies with the               Top: 9 of 9, lines 99.26%, branches 99.40%, mutants 28 of 30 and
     ``invalid_edges`` run alone at 1.0 ns        19 of 20; bank: 8 of 8, 100% and 100%, 30 of 30 and 18 of 20
GF3  The locked bench's ``invalid_edges`` run at  Passes at 1.0 ns, fails at 0.5, 0.909, 0.95 and 0.98 ns
     other periods, compiled once
V8   Derated views of a 1.0 bank against flat     Every bank input within 1.1 ps at SS setup and FF hold, from up
     timing of a 1.0 top (``view_derates``)       to 59 ps with the 1.0 views; 1.0 views unchanged with it off
V9   ``check_views.tcl`` with derated views of    PASS at SS, TT and FF: 236 arcs, bank arcs within 0.73 ps of
     a 1.0 bank, on a 1.0 base top                the expected figure
O20  Grade's own checks on its sources            Four-state on the grade's RTL: 432 samples, none unknown; access: at most
                                                  6 cycles in the 4 runs that pass, the bound-2 run fails as it
                                                  must, ``invalid_edges`` fails (pending)
W34  Whole sign-off run of the grade bank on      FAIL: slack (setup -9.6 ps at SS, hold -27.1 ps at FF in shift),
     GB6, three jobs                              gatesim, rebuilt, record; bench, coverage, mutants pending; IR 0.76%
                                                  (record G2)
W35  Whole sign-off run of the grade bank on      FAIL only on two stale pending rows: setup +9.2 ps at SS, hold
     GB7, four jobs, ``--record``                 +2.5 ps at FF in both modes; bench, coverage, mutants, gatesim
                                                  pending; IR 0.76%, 45.1 mW (record G3)
W36  Sign-off run of the grade bank on GB7 again, OPEN: 26 checks pass; bench, coverage, mutants, gatesim open on
     four jobs                                    ``invalid_edges`` (pending) (record G3)
W37  Whole sign-off run of the grade top on GT5,  FAIL: port skew 62.7 ps at SS against 45.5 ps (pending); slack
     eight jobs, ``--record``                     passes, setup +10.6 ps at SS, hold +3.7 ps at FF; IR 1.21%,
                                                  210.9 mW; function items and levels open (record G3)
CI13 ``.ci/run`` on a clean clone of c71ae06,     9 of 9 checks pass in 1,827 s, alongside GT3 and W34
     three jobs a stream
CI14 ``.ci/run`` on a clean clone of 8fc12de,     9 of 9 checks pass in 2,000 s, alongside GT3
     three jobs a stream
O21  Grade's own checks (``make -k checks-g11``)  All pass but the access bound (pending): flat SS +8.9 ps setup,
     on GB7 and GT5 with W36 and W37              FF +2.5 ps hold; freeze +39.7 ps; macro paths, scan, four-state,
                                                  IR split, LEF, cells (record G3)
V10  ``make check-views-g11`` on GT5's views      PASS at SS, TT and FF, 252 arcs; worst difference 25.6 ps
                                                  (``clu1_ul_rdy`` setup at SS), within its terms
CI15 ``.ci/run`` on a clean clone of 2c8ab35,     9 of 9 checks pass in 1,493 s, alongside GT4 and GT5
     three jobs a stream
DRC1 ``--only drc`` with seeds 2 to 4 on the      No marker; 66 of the bank's 144 windows and 268 of the top's 703
     working folder's 1.0 bank and top            checked in all (record DRC1)
DRC2 ``--only drc`` with further seeds on MS4's   No marker; with the default seeds, 63 of the bank's 144 windows,
     bank, base and ECO tops, GB7 and GT5         210 and 209 of the tops' 703, 67 of GB7's 144 and 214 of GT5's
                                                  703 (record DRC2)
F3   ``make formal-g11``, ``formal-g11-broken``   ECO freeze proof passes on the grade's RTL (folded term) in 54 s;
                                                  fails on three broken copies, one with the folded term dropped
CI16 ``.ci/run`` on a clean clone of 0a961ad,     9 of 9 checks pass in 1,726 s on a new machine, alongside the
     three jobs a stream                          grade's layout runs
W38  ``signoff run signoff/nxu_bank_g11.toml``    OPEN, 25 pass; open only bench, gatesim, coverage, mutants on
     on GB7 rebuilt on a new machine, recorded    ``invalid_edges``; setup +9.2 ps, IR 0.76%, 45.1 mW; recorded
                                                  figures equal W35's (record G3)
DRC3 ``--only drc`` with seeds 2 to 5 on GB7      No marker; 76 of the bank's 144 windows in all (record DRC2)
     rebuilt on a new machine
W39  Whole sign-off run of the grade top on GT6,  FAIL only on the pending row of port skew, which no longer
     twelve jobs, ``--record``                    fails: 28.2 ps at SS against 45.5 ps (record G3)
O22  Grade's own checks (``make -k checks-g11``)  All pass but the access bound (pending): flat SS +7.8 ps setup,
     on GB7 and GT6 with W38 and W39              FF +2.5 ps hold, +6.6 ps into the banks; freeze +39.7 ps; macro
                                                  paths, scan, four-state, IR split, LEF, cells 106,424 (G3)
V11  ``make check-views-g11`` on GT6's views      PASS at SS, TT and FF, 252 arcs; worst difference 25.6 ps
W40  W39 again, with the port skew row removed,   OPEN, 25 pass; open only bench, gatesim, coverage, mutants on
     twelve jobs, ``--record``                    ``invalid_edges`` and levels (W38 OPEN); setup +10.6 ps at SS, hold
                                                  +3.7 ps at FF, port skew 28.2 ps; IR 1.21%, 211.0 mW (G3)
CI17 ``.ci/run`` on a clean clone of 3452e2b,     9 of 9 checks pass in 1,033 s on a new machine, alongside MG1
     three jobs a stream
MG1  ``make -j3 signoff-g11`` on a clean clone of exit 2 in 2 h 20 min: W41 and W42 OPEN on the pending rows alone,
     3452e2b, eight threads, six jobs             O23 fails only on the pending access bound, V12 passes (MS5)
W41  Grade bank run in MG1, six jobs              OPEN, 25 pass; slack, port skew, IR, power and stock markers as W38 (732 s)
W42  Grade top run in MG1, six jobs               OPEN, 25 pass; slack, port skew, IR, power and stock markers as W40 (1,235 s)
O23  ``make -k checks-g11`` in MG1                All pass but the access bound (pending); flat, freeze, macro paths, scan, Vt, cells as O22
V12  ``make check-views-g11`` in MG1              PASS at SS, TT and FF, 252 arcs
MS5  ``make -j3 signoff``, ``--release``, clean   Release 1.0 again: exit 0 in 1 h 57 min; W43 to W45 PASS, O24, O25,
     clone of 3452e2b, eight threads, four jobs   V13 and V14 pass; every view equals the committed one (MS5)
W43  Bank release run in MS5                      SIGNOFF PASS, 29 checks; ``lock`` N/A, since the clone had no lock to compare
W44  Top release run in MS5                       SIGNOFF PASS, 30 checks; setup +12.3 ps, hold +4.5 ps, as W32
W45  ECO top release run in MS5                   SIGNOFF PASS, 31 checks; setup +4.8 ps, hold +4.1 ps, as W33
O24  Own checks of the base in MS5                All pass: flat +6.5 ps at SS, +4.5 ps at FF, freeze path 70.2 ps
O25  Own checks of the ECO in MS5                 All pass: flat +6.3 ps at SS, +4.1 ps at FF
V13  ``make check-views``, base views, in MS5     PASS at SS, TT and FF, 236 arcs
V14  ``make check-views``, ECO views, in MS5      PASS at SS, TT and FF, 252 arcs
DRC4 ``--only drc`` with seeds 2 to 6 on MS5's    No marker; 70 of the bank's 144 windows, 394 and 393 of the base
     three layouts and MG1's GT6                  and ECO tops' 703, 395 of GT6's 703 in all (record DRC2)
CI18 ``.ci/run`` on a clean clone of 7b049a2,     9 of 9 checks pass in 1,084 s, alone on the machine
     three jobs a stream
IE1  Corrected bench's ``invalid_edges`` on the   714 of 714 runs pass, seeds 1 to 3, alone and after ``invalid``
     ECO RTL at 119 period settings, 0.40 to 2.5  (record IE1)
     ns
IE2  ``--only design,bench,gatesim,coverage,      bench 9 of 9, gatesim 10 of 10, lines and branches 100%, mutants
     mutants`` on the ECO top E14 at 1.0 ns       93.3% and 95%, as W33 (record IE1)
IE3  ``make check-invalid-edges``, ECO and grade  66 of 66 runs pass on each (record IE1)
     RTL, 11 periods from 0.5 to 1.2 ns
IE4  ``make check-invalid-edges-faults``, two     each case fails every run at 1.0 ns and 909 ps (record IE1)
     fault cases on both RTLs
MG2  ``make -j3 signoff-g11`` at 40ec60e on the   exit 0 in 55 min; placement rebuilt equal, later stages unchanged;
     working folder's GB7 and GT6                 W46, W47, O26, V15 pass (record IE1)
W46  Grade bank run in MG2, six jobs              SIGNOFF PASS, 30 checks, with the corrected bench; setup +9.2 ps,
                                                  hold +2.5 ps, mutants 100% and 90% (1,074 s)
W47  Grade top run in MG2, six jobs               SIGNOFF PASS, 31 checks, with the corrected bench; setup +10.6 ps,
                                                  hold +3.7 ps, lines 99.26%, mutants 93.3% and 95% (1,564 s)
O26  ``make -k checks-g11`` in MG2                All pass, the access bound included (at most 6 cycles)
V15  ``make check-views-g11`` in MG2              PASS at SS, TT and FF, 252 arcs
CI19 ``.ci/run`` on a clean clone of 40ec60e,     10 of 10 checks pass in 1,590 s, alongside MG2
     seven jobs a stream
MS6  ``make -j3 signoff-g11``, ``--release``,     Release 1.1: exit 0 in 2 h 20 min; W48, W49 PASS, O27, V16 pass;
     fresh clone of dd76aa7, eight threads        layouts and views equal GB7, GT6 and ``views/g11`` (record MS6)
W48  Grade bank release run in MS6, eight jobs    SIGNOFF PASS, 30 checks; setup +9.2 ps, hold +2.5 ps (716 s)
W49  Grade top release run in MS6, eight jobs     SIGNOFF PASS, 31 checks, levels included; setup +10.6 ps,
                                                  hold +3.7 ps, port skew 28.2 ps (884 s)
O27  ``make -k checks-g11`` in MS6                All pass: flat +7.8 ps at SS, +2.5 ps at FF, freeze 39.7 ps, access 6
V16  ``make check-views-g11`` in MS6              PASS at SS, TT and FF, 252 arcs
MS7  ``make -j3 signoff``, ``--release``, fresh   Release 1.0 rebuilt: exit 0 in 1 h 56 min beside MS6; W50 to W52
     clone of dd76aa7, eight threads              PASS, O28, O29, V17, V18 pass; figures and views as MS4 (record MS6)
W50  Bank release run in MS7                      SIGNOFF PASS, 30 checks; setup +11.8 ps, hold +1.2 ps, as W31
W51  Top release run in MS7                       SIGNOFF PASS, 31 checks; setup +12.3 ps, hold +4.5 ps, as W32
W52  ECO top release run in MS7, corrected bench  SIGNOFF PASS, 32 checks; setup +4.8 ps, hold +4.1 ps, as W33
O28  Own checks of the base in MS7                All pass: flat +6.5 ps at SS, +4.5 ps at FF, freeze path 70.2 ps
O29  Own checks of the ECO in MS7                 All pass: flat +6.3 ps at SS, +4.1 ps at FF, freeze path 48.2 ps
V17  ``make check-views``, base views, in MS7     PASS at SS, TT and FF, 236 arcs
V18  ``make check-views``, ECO views, in MS7      PASS at SS, TT and FF, 252 arcs
DRC5 ``--only drc``, seeds 2 to 12 on MS6's grade No marker; 95 of the bank's 144 windows, 645 of the top's 703 in
     bank, 7 to 21 on its grade top               all, with DRC4's seeds 2 to 6 of the top (record DRC2)
FX1  Fix stages of three levels and the ECO stage same DEF as before from all four (record MS8)
     rerun with ``flow/edit.tcl``, working folder
CI20 ``.ci/run`` on a clean clone of 6ce602f,     11 of 11 checks pass in 1,504 s, ``ci-access-bound``
     three jobs a stream                          included, beside MS8 and MS9
MS8  ``make -j3 signoff-g11``, ``--release``,     Grade rebuilt: exit 0 in 2 h 10 min; W53, W54 PASS, O30, V19
     fresh clone of 6ce602f, eight threads        pass; figures, layouts and hand-off set as MS6 (record MS8)
W53  Grade bank release run in MS8                SIGNOFF PASS, 30 checks; every figure as W48
W54  Grade top release run in MS8                 SIGNOFF PASS, 31 checks, levels included; figures as W49
O30  ``make -k checks-g11`` in MS8                All pass, access bound included; same lines as O27
V19  ``make check-views-g11`` in MS8              PASS at SS, TT and FF, 252 arcs
MS9  ``make -j3 signoff``, ``--release``, fresh   Release 1.0 rebuilt: exit 0 in 1 h 51 min beside MS8; W55
     clone of 6ce602f, eight threads              to W57 PASS, O31, O32, V20, V21 pass; as MS7 (record MS8)
W55  Bank release run in MS9                      SIGNOFF PASS, 30 checks; every figure as W50
W56  Top release run in MS9                       SIGNOFF PASS, 31 checks; every figure as W51
W57  ECO top release run in MS9                   SIGNOFF PASS, 32 checks; every figure as W52
O31  Own checks of the base in MS9                All pass; same lines as O28
O32  Own checks of the ECO in MS9                 All pass; same lines as O29
V20  ``make check-views``, base views, in MS9     PASS at SS, TT and FF, 236 arcs
V21  ``make check-views``, ECO views, in MS9      PASS at SS, TT and FF, 252 arcs
DRC6 ``--only drc``, seeds 2 to 12 on MS9's bank, No marker; 90 of the bank's 144 windows, 526 and 516 of the
     base top and ECO top                         tops' 703 (record DRC2)
F4   ``make formal`` on the mended RTL (f76d878)  Bank hold proved (abc pdr), freeze flags proved by
                                                  k-induction, covers reached (record MS10)
B4   Bench with the three reset tests, old and    Each test fails on the old RTL of base, ECO and grade;
     mended RTL, ``--only design,bench``          all five configurations pass on the mended RTL
MS10 ``make -j3 signoff-g11``, fresh clone of     Stopped at the grade bank's clock slew check: 66.0 ps
     f76d878, eight threads                       at TT at clkbuf_branch_10/A (record MS10)
MS11 ``make -j3 signoff``, fresh clone of         Bank built at 87.048 um, W58; stopped by hand in the
     f76d878, eight threads                       top's route
W58  Bank sign-off in MS11                        FAIL: setup -2.3 ps at SS from clu_ld_vld, rebuilt,
                                                  record (wire length)
MS12 MS10's clone at c24ee5e, grade again         Bank closes (+11.6 ps, +6.0 ps, 47.1 ps slew); top
                                                  stops in global route, 154 gcells over (twice);
                                                  with 100 rounds no overflow, setup -1,742.7 ps
W59  Grade bank sign-off in MS12                  FAIL on rebuilt alone, 29 checks pass
W60  Grade bank sign-off in MS12, new views       SIGNOFF PASS, 30 checks, ``--release``; +11.6 ps at SS,
                                                  +6.0 ps at FF, IR 0.76%, 45.1 mW
W62  Grade bank sign-off in MS12, third run       SIGNOFF PASS, 30 checks, as W60
MS13 MS11's clone at bffa486, release 1.0 again   Bank at the frozen width: +3.7 ps, +6.5 ps, 51.2 ps
                                                  slew; top stops in global route, 2 gcells over
W61  Bank sign-off in MS13                        FAIL: port skew 50.1 ps of 50 at SS, rebuilt,
                                                  record; slack, IR, LVS, DRC, bench, mutants pass
CI21 ``.ci/run`` on a clean clone of b6a2a9c,     11 of 11 checks pass in 57 min (01:21:36 to
     three jobs a stream                          02:18:39), beside MS12 and MS13
CI22 ``.ci/run`` on a clean clone of 6b020ac      11 of 11 checks pass in 30 min (02:42:52 to
                                                  03:13:07), seven jobs a stream, machine idle
MS14 ``make -j3 signoff``, fresh clone of         Bank W63; top: no overflow, route -30.5 ps, repair
     a7967c7, eight threads                       +10.9 ps at SS, +2.9 ps hold at FF; cut off in the
                                                  top's fix stage, build folder lost
W63  Bank sign-off in MS14                        FAIL on clocks (stale pending row), rebuilt, record;
                                                  port skew 41.0 ps, +3.8 ps, +6.5 ps; views taken
MS15 ``make -j3 signoff-g11``, fresh clone of     Grade bank W64; top: +10.1 ps after the tree, no
     a7967c7, eight threads                       overflow, -51.7 ps at SS at global route; cut off
                                                  in routing, build folder lost
W64  Grade bank sign-off in MS15                  SIGNOFF PASS, 30 checks, ``--release``
MS16 ``make -j3 signoff``, fresh clone of         Bank: -29.9 ps at SS, xrst_n to clu_ld_rdy through
     75985cd, eight threads                       the mend's gated hold (record MS18); stopped by hand
                                                  in the top's placement
MS17 ``make -j3 signoff-g11``, fresh clone of     Stopped by hand in the grade bank's fix stage, with
     75985cd, eight threads                       MS16
CI23 ``.ci/run`` on a clean clone of 4c197fe      11 of 11 checks pass in 52 min (21:27:47 to 22:19:30),
                                                  beside MS18
MS18 ``make -j3 signoff``, fresh clone of         Bank W65; top W67 fails crossings, the hclk chain ending on
     3eadb03, with 9bc034d and 4c197fe pulled,    a synchroniser stage; ECO W68 fails equiv and rtl (record
     eight threads                                MS18)
W65  Bank sign-off in MS18                        FAIL on rebuilt and record only, 28 checks pass; +13.0 ps at
                                                  SS, +7.3 ps at FF; views taken
W67  Top sign-off in MS18                         FAIL: crossings, rebuilt, levels, record; +9.6 ps at SS,
                                                  +5.3 ps at FF
W68  ECO sign-off in MS18                         FAIL: equiv and rtl (the address lists' enables), crossings,
                                                  frozen (stale names), slack -2.4 ps at SS, rebuilt, levels,
                                                  record
MS19 ``make -j3 signoff-g11``, fresh clone of     Stopped twice in the grade bank's fix stage, on the check of
     3eadb03, with 9bc034d, then 3941597, pulled  nets without wires (_05578_, then _13267_; record MS18)
MS20 MS18's clone, from f6553f8 to 489f3c8; bank  Base top T16 from placement; bank W72, W74; top W70, W75;
     placement kept (``make -o``), its fix stage  ECO E17, W76, W78; own checks O33, views checks V23 (record
     run again, byte-identical, then kept         MS18)
MS21 MS19's clone, from f6553f8 to f502540; grade Grade bank GB8, W66, W73; grade top GT7, W69, then GT8, W71,
     bank placement kept, its fix stage run       W77; own checks O34, views checks V22 (record MS18)
     again, then kept
W66  Grade bank sign-off in MS21                  FAIL on rebuilt only, 29 checks pass; +5.9 ps at SS, +11.7
                                                  ps at FF; views taken
W69  Grade top sign-off in MS21, GT7              FAIL: slack -1.5 ps at SS from lnk3_rx_vld to the link's
                                                  input gate, rebuilt, levels, record
W70  Base top sign-off in MS20, T16               FAIL on rebuilt and record only, 29 checks pass, crossings
                                                  among them; +3.6 ps at SS, +5.1 ps at FF; views taken
W71  Grade top sign-off in MS21, GT8              FAIL on rebuilt and record only, 29 checks pass; +5.7 ps at
                                                  SS, +5.1 ps at FF; views taken
W72  Bank sign-off in MS20                        SIGNOFF PASS, 30 checks, ``--release``
W73  Grade bank sign-off in MS21, committed views SIGNOFF PASS, 30 checks, ``--release``
W74  Bank sign-off in MS20, again                 SIGNOFF PASS, 30 checks, ``--release``
W75  Base top sign-off in MS20, committed views   SIGNOFF PASS, 31 checks, levels included, ``--release``
W76  ECO sign-off in MS20, E17                    FAIL on rebuilt and record only, 30 checks pass, equiv, rtl
                                                  and frozen among them; +0.26 ps at SS, +5.3 ps at FF, 132
                                                  cells
W77  Grade top sign-off in MS21, committed views  Not finished: the machine that held the clones and build
                                                  folders of MS20 and MS21 was replaced during the run
W78  ECO sign-off in MS20, committed views        Not run, for the same reason
O33  Own checks of release 1.0 in MS20 (``make    FAIL: flat freeze path into u_bank1 at SS +5.2 ps of the 40
     checks``, ``make checks-eco``)               ps kept (base) and -16.2 ps (ECO); every other check passes
O34  Own checks of the grade in MS21 (``make      FAIL: flat setup into the banks +2.9 ps at SS against 5 ps,
     checks-g11``)                                clu0_ul_rdy to u_bank0; every other check passes
V22  Grade top Liberty against flat timing in     PASS, 252 arcs at SS, TT and FF
     MS21
V23  Base and ECO top Liberty against flat timing PASS at SS, TT and FF, base and ECO views
     in MS20
CI24 ``.ci/run`` on a clean clone of a584794,     Ended unfinished with the session; CI on a clean clone of
     beside MS20 and MS21                         a584794 at landing passed in 1,764 s
MS22 ``make -j3 signoff``, fresh clone of         Bank W79; base top stopped by hand in its fix stage at
     70e7994, eight threads                       00:25, -29.9 ps at SS into u_bank1/xrst_n (record MS22)
MS23 ``make -j3 signoff-g11``, fresh clone of     Grade bank W80 with its cluster inputs held 45 ps; grade top
     70e7994, eight threads                       W83; own checks O36, views checks V25 (record MS22)
W79  Bank sign-off in MS22                        SIGNOFF PASS, 30 checks, ``--release``, rebuilt included;
                                                  the bank is R6 again
W80  Grade bank sign-off in MS23                  FAIL on rebuilt only, 29 checks pass
MS24 MS22's clone at 08f3f83, then bc5e77c, the   Base top from its fix stage (T17), ECO E18; W81, W82, W84;
     same command                                 own checks O35, views checks V24 (record MS22)
W81  Bank sign-off in MS24                        SIGNOFF PASS, 30 checks, ``--release``
W82  Base top sign-off in MS24, T17               FAIL on rebuilt only, 30 checks pass, levels and record
                                                  among them; +10.9 ps at SS, +5.2 ps at FF
W83  Grade top sign-off in MS23, GT9              FAIL: port skew 88.9 ps at SS against 45.5 ps (32 of 532
                                                  port registers over), rebuilt, levels; 28 checks pass, slack
                                                  among them; +2.1 ps at SS, +4.2 ps at FF
W84  ECO sign-off in MS24, E18                    FAIL on rebuilt and record (129 cells against 132 recorded),
                                                  30 checks pass, equiv and frozen among them; +8.3 ps at SS,
                                                  +5.4 ps at FF
O35  Own checks of release 1.0 in MS24 (``make    Base: all pass; flat +0.1 ps at SS, +5.2 ps at FF, freeze
     checks``, ``make checks-eco``)               path at least 108.5 ps. ECO: FAIL, flat setup -8.7 ps at SS
                                                  into u_bank1's value macro through xrst_n; every other check
                                                  passes
O36  Own checks of the grade in MS23              FAIL: flat hold into the banks 4.4 ps at FF (under 5 ps);
                                                  flat setup into the banks +9.6 ps at SS; every other check
                                                  passes
V24  Base and ECO top Liberty against flat timing PASS at SS, TT and FF, 236 and 252 arcs
     in MS24
V25  Grade top Liberty against flat timing in     PASS at SS, TT and FF, 252 arcs
     MS23
F5   ``make formal formal-eco formal-g11`` on the Bank hold proved (abc pdr); freeze flags of the base, the
     RTL of 3eadb03, at 745c0ba                   ECO and the grade proved by k-induction, covers reached; 4
                                                  min 39 s
CI25 ``.ci/run`` on a clean clone of 70e7994, at  11 of 11 checks pass in 2 h 25 min (23:58:57 to 02:24:25)
     nice 19 beside MS22 to MS26
MS25 ``make -j3 signoff-g11``, fresh clone of     Grade bank W85; grade top views equal to GT8's byte for byte;
     374d3ff, eight threads                       its sign-off W86, begun at 03:58:43, had not ended at the
                                                  landing (record MS22)
MS26 ``make -j3 signoff``, fresh clone of         Stopped by hand at 02:41 in the bank's routing: it could not
     745c0ba, eight threads                       end before this session's landing
W85  Grade bank sign-off in MS25, GB8 rebuilt     SIGNOFF PASS, 30 checks, ``--release``, rebuilt and record
                                                  included; +5.9 ps at SS, +11.7 ps at FF
W87  Base top sign-off of T17 in MS24's clone at  SIGNOFF PASS, 31 checks, ``--release``, rebuilt, levels and
                                                  record included; +10.9 ps at SS, +5.2 ps at FF (02:41:41 to
                                                  03:37:54)
     745c0ba, four jobs
W88  ECO sign-off of E18 in MS24's clone at       SIGNOFF PASS, 32 checks, ``--release``, rebuilt, levels and
                                                  record included; +8.3 ps at SS, +5.4 ps at FF, 129 cells
                                                  (02:41:41 to 03:42:26)
     745c0ba, four jobs
==== ============================================ ============================================================
