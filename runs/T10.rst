.. ============================================================================
.. T10.rst
.. Top level after the T6 misses
.. ============================================================================

======================================
T10: the top level after T6's misses
======================================

Layout T6 and its sign-off run W3 left eight misses at the top. Four top
layouts followed, each from the placement of the frozen RTL on the bank's
final views of R4, and each took in the fixes that the one before called
for.

=====  ==========================================================  ===============================================
Run    Change                                                      Result
=====  ==========================================================  ===============================================
T7     Rows kept 0.54 um from macros in y; send lists 1.06 um      Routed with no marker; whole run W6 met every
       over the receive lists; no power-grid halo at the lists;    W3 miss but the drop (1.88% at a send list)
       test ports beside the strip; port registers balanced to
       the mean; long clock branches searched through delay
       chains; banks' clock pins 20 ps more setup and 8 ps more
       hold uncertainty in the flow; top hold margin 10 ps
T8     M6 straps every 1.35 um over the lists; freeze paths held   Global route overflowed (32, 19 on M6)
       to the period less 70 ps in the flow
T9     M5 straps every 1.08 um over the lists instead; cluster     Routed with no marker; drop 1.71% at a bank's
       ports' open register in the port band                       pins and 1.57% at a list (run W7); clock
                                                                   slew 256.7 ps at TT on the register's branch
T10    M7 straps every 2.7 um; open register back in the strip     See below
=====  ==========================================================  ===============================================

Causes
======

The routing markers of T6 came from two floorplan faults. The send lists
abutted the receive lists, so each send list's lowest pin stood too close to
the list below (4 M4 spacing markers), and with no keep-out in y the rows
over the banks put their lowest M2 rails on the banks' top edge (8 shorts
with the banks' obstruction at y = 159.6 um). T7 routed with no marker::

    [INFO DRT-0199]   Number of violations = 0.

The drop of 6.04% in W3 lay in the two rows under the lists. pdngen kept its
2 um halo clear of vias around each list, so those rows drew current along
40 um of M2 rail. With no halo T7's drop fell to 1.88%, now at the send lists
themselves. Each list draws about 4.9 mA from its M4 rails, and three V5
arrays under the one M6 strap that crossed it carried that current. Denser
M6 over the lists (T8) took the tracks of the strip's east-west nets, and
global routing overflowed. M5 straps every 1.08 um (T9), where M5 is 5% used,
gave each list about fourteen V5 arrays, and the drop at the lists fell to
11.0 mV. The banks' pins then read 11.9 mV (1.71%), about twice the estimate
of the grid's M7, so T10 halves the M7 pitch.

The four slew pins of W3 were on test nets. The test ports stood on the west
edge beside bank 0, where no row lies, so their buffers went into the port
band, and 27 nets crossed the banks' 156 um unbuffered. The test ports now
stand beside the strip, below the AHB-Lite ports.

The tree builder left three groups of port registers 54 to 77 ps ahead of the
mean at SS (the cluster ports' open register, and two link slices). After the
tree, delay buffers now go in front of each leaf that drives a port register
more than 25 ps ahead of the mean. In T7's run W6 the port skew was 27.8 ps at
SS against 50 ps. The clock slew of 148.1 ps at a link gate came from a leaf
below one of the builder's delay chains, which the search for long branches
did not enter. It now does, and T7's own clock slew check read 58.9 ps at TT.

Flat timing of T6 read paths into the banks at least 22 ps worse for setup
and 13 ps worse for hold than the top did with the banks' views. The flow now
gives the banks' clock pins 20 ps more setup and 8 ps more hold uncertainty
than sign-off does. Flat timing of T7 then passed setup (+2.8 ps at SS) and
missed hold by 0.4 ps at FF, but kept only 13.1 ps of the freeze path into
bank 3 (40 ps are kept for the ECO), a path that the flat run read 43 ps
worse than the top's view. The flow of T8 onwards holds the freeze paths to
the period less 70 ps.

T9 placed the cluster ports' open register in the middle of the port band,
since at T7's global route its path to the ports missed by 24 ps. Its clock
then came 160 um up a channel with no row for a repeater (256.7 ps of slew at
TT), while T7's repair had already met the path with the register in the
strip (+33.1 ps at SS in W6), so T10 leaves it in the strip.

Stages
======

The figures below are the flow's, with its extra uncertainty at the banks'
clock pins and the freeze paths' maximum delay.

=====  ==============  ==============  ==============  ==============  ======
Run    Tree            Global route    Extracted       Vt repair       Cells
=====  ==============  ==============  ==============  ==============  ======
T7     +10.5 / +10.0   -23.9 / +7.8    -17.1 / -4.5    +9.4 / -4.5     12,512
T9     +10.1 / +10.0   -1.5 / -0.1     -6.3 / -2.9     +3.9 / -2.9     13,079
T10    +6.8 / +10.0    -51.1 / -4.5    -8.2 / -3.9     +10.5 / -3.9    13,205
=====  ==============  ==============  ==============  ==============  ======

Each entry gives setup at SS and hold at FF in ps. Detailed routing took 29
minutes on 8 threads for T7 and 28 for T9. At T10's global route the
cluster ports' open register missed its port budget by 51.1 ps in the
flow's estimate, and extraction and the Vt repair met it (+56.3 ps for the
cluster outputs in W10).
Layout T10
==========

T10 was built in a clean clone by ``make signoff``, the bank from the
scripts of f72adb5 and the top from those of cc493eb. The rebuilt bank's
netlist and DEF are identical to R4's. Global routing had no overflow, and
the busiest cut of the strip lay at its centre::

    Strip above y = 159.57 um, 14515 nets with guides
    Busiest cut at x = 178.0 um: 809 nets

Detailed routing took 32 minutes on 8 threads and ended with no marker.
The first whole run of the top (W9) met everything but one hold path at FF,
a scan path between neighbouring flops::

    fail hold/func/FF: -0.002593 ns (at least 0), steps[6]_reg/QN to
    trig_value[8]_reg/SI; 1 of 5185 endpoints miss

The repair stage now moves a register that launches a path with under 5 ps
of hold at FF to a slower Vt, where its output keeps the setup slack for it.
The repair, finish and clock slew stages ran again from the scripts of
5c430e8 and moved ``steps[5]`` and ``steps[6]`` from SLVT to LVT. The second
whole run (W10, recorded) signed the top off::

    SIGNOFF PASS nxu_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The figures of the signed-off layouts are given in the next table.

=============================  ====================  ====================
Figure                         Bank (W8)             Top (W10)
=============================  ====================  ====================
Setup at SS                    +11.8 ps              +12.2 ps
Hold at FF                     +1.2 ps               +2.1 ps
Port skew at SS                within limit          46.6 ps (limit 50)
Static drop, VDD and VSS       0.69% and 0.66%       1.12% and 1.13%
Power on the workload          42.3 mW               197.5 mW with banks
Cells                          21,603                13,205
=============================  ====================  ====================

The own checks (O2) passed on both layouts. Flat timing across the levels
read +2.8 ps of setup at SS and +0.6 ps of hold at FF in the functional
mode, and the freeze path kept 77.2 ps into bank 2 and 81.5 ps into bank 3.
The own clock slew check read 53.3 ps at TT, and the drop split 1.86% (VDD)
and 1.79% (VSS) in all against 3%.

The sign-off runs and the own checks were started by hand in the clone, so
that they could run side by side, instead of by ``make signoff`` itself. One
own-check call of make found the top's settings newer than its floorplan and
began to rebuild it. It was stopped during placement, and the checks then ran
with ``make -o`` on the final databases. The floorplan database that it
wrote was not compared with the first. Sign-off and the checks read the
final databases.
