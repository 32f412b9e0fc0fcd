.. ============================================================================
.. MS1.rst
.. One make signoff of the base revision
.. ============================================================================

=====================================
MS1: one ``make signoff`` of the base
=====================================

Run MS1 rebuilt both levels of the base revision from a fresh clone of commit
14b9933, in one command started at 08:21 with an empty build folder and an
empty ``HOME``::

    make signoff THREADS=8 SIGNOFF_JOBS=8

No stage was run by hand. The command built the bank and the top from RTL to
GDS, ran ``signoff run`` on both levels, and ran every own check
(``make checks CHECK_STAGE=final``). It ended with ``exit 0`` at 11:16.

Results
=======

The verdicts and the main figures are given in the next table. Every figure
equals that of the earlier runs W8 and W10, and the check ``record`` passed
at both levels with no new record.

=========================  ==============================  ==============================
Figure                     ``nxu_bank`` (layout R5)        ``nxu_top`` (layout T11)
=========================  ==============================  ==============================
Verdict                    SIGNOFF PASS, 29 checks         SIGNOFF PASS, 30 checks
Outline goal               13,625 um2 against 13,700       67,105 um2 against 67,200
Setup at SS, func          +11.8 ps                        +12.2 ps
Hold at FF, func           +1.2 ps                         +2.1 ps
Port skew                  30.2 ps                         46.6 ps against 50
Static IR drop             0.69%                           1.13%
Power on the workload      42.3 mW                         197.5 mW with the banks
Mutants, all and control   100% and 90%                    90% and 95%
Placed cells               21,603                          13,205 (99,617 in all)
=========================  ==============================  ==============================

The synthesised netlists, the final netlists and the final DEF of both
levels are byte-identical to those of layouts R4 and T10, so the flow repeats
exactly at eight threads and R5 and T11 are R4 and T10 again. The own checks
all passed, with the figures of run O2: flat setup +2.8 ps at SS and hold
+0.6 ps at FF in func mode, freeze path 77.2 ps, top clock slew 53.3 ps and
bank clock slew 58.9 ps at TT, SLVT 1.15% and 2.84%, IR split 1.86% and
1.79% in all, scan shift of all 4 and 24 chains, and every access within 6
cycles.

Stage times
===========

The run time of each stage, from the logs of the build folder, is given in
the next table in seconds.

===========  ========  ========
Stage        Bank      Top
===========  ========  ========
synthesis    47        14
floorplan    36        34
placement    370       146
clock tree   154       708
routing      2,114     1,887
repair       83        74
finish       91        92
clock slew   34        25
sign-off     902       1,925
===========  ========  ========

The own checks took about 15 minutes after the top's sign-off run, so the
whole command took 2 hours and 55 minutes, most of it in detailed routing
and the top's sign-off run.

Flat timing once the boundary nets were joined
==============================================

Two faults of the flat timing check were found after MS1, and its script was
corrected. The figures of the corrected check on MS1's layouts follow.

* OpenSTA times a net by the parasitics of the highest net it joins. The
  top's SPEF stops at each bank pin, so 1154 nets that cross a bank boundary
  were timed with pin capacitance only. The check now joins each bank's port
  net into the top's net at the pin, and fails if any driver is left partly
  annotated::

      flat_sta: 1154 top nets joined to bank port nets, no driver partly annotated
      worst setup slack    -12.7 ps
      flat_sta ss func: FAIL, setup slack -12.7 ps

* In shift mode the kit's clock-gate cells disable their clock arc when the
  gate is held open, so the gated registers were left untimed. The check now
  reads copies of the sequential cells without that condition, as sign-off
  does.

=========================  ============  ============
Flat run                   Before        Corrected
=========================  ============  ============
Setup at SS, func          +2.8 ps       -12.7 ps
Hold at SS, func           +3.5 ps       +5.1 ps
Setup at FF, func          +175.2 ps     +174.1 ps
Hold at FF, func           +0.6 ps       +1.8 ps
Setup at SS, shift         +6503.8 ps    +523.4 ps
Hold at SS, shift          +49.9 ps      +5.1 ps
Setup at FF, shift         +6651.4 ps    +767.3 ps
Hold at FF, shift          +13.7 ps      +1.8 ps
Freeze path, worst bank    77.2 ps       70.3 ps
=========================  ============  ============

The ten setup misses are value-macro inputs of ``u_bank3``: ``wdata_in`` from
the top's ``cfg_wdata`` registers and ``raddr_in`` from ``list_dim[1]``. The
top's wire to the bank pin slows the bank's input buffer (42.6 ps to 56.6 ps
on the worst path), which the bank's timing view, written with a BUFx2
driving each input, does not show. The miss stands in ``signoff/pending``.
The fix is in the top's flow, not in the check: a transition limit on the
banks' input pins, so that the top buffers these long nets near the banks.
The base layout is frozen for the ECO, so this is left for the next base
revision, and the ECO revision carries the same miss.

Record MS2 measures the gap between flat timing and the banks' views on
every bank input, and gives the two trial tops that tried to close it from
the top's side.
