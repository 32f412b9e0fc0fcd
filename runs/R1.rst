.. ============================================================================
.. R1.rst
.. First routed partition
.. ============================================================================

===============================
R1: first routed partition
===============================

The partition went through the clock tree, global route, 24 passes of
detailed route (77 minutes on 8 threads) and finish, and ended with no
router marker. The first detailed route, with the stock layer adjustments,
left 55,964 markers after its first pass, mostly end-of-line keep-outs and
shorts on M2 and M3. With adjustments of 0.50, 0.35 and 0.20 on M2, M3 and M4
the first pass left 22,126, and the run converged. The first finish failed
because the rows that hold SLVT cells had no filler of their Vt listed, and
the settings now name the filler of each Vt.

With extracted parasitics the partition misses setup at SS by 103.5 ps
(TNS -9,857 ps), on the paths from the scatter list's read data through the
scatter crossbar into the edge-2 data and mask registers. Placement had
estimated these paths with positive slack, so the wire load of the crossbar's
256 positions was underestimated there. Hold at FF misses by 3.7 ps. The
worst clock slew at TT is 45.4 ps over 1,151 clock pins, within the 60 ps
limit.

==============  ==========  ==========  ==========
Stage           WNS (ps)    TNS (ps)    Hold (ps)
==============  ==========  ==========  ==========
Global route    -24.7       \-          +5.1
Finish          -103.5      -9,857      -3.7
==============  ==========  ==========  ==========

The whole sign-off run of this database (W1) failed slack, electrical and
record, and passed the other 25 checks, DRC and LVS among them. Power on the
workload was 42.2 mW and the static drop 0.77%. Besides the scatter paths,
slack shows -12.2 ps from ``xrst_n`` to ``clu_ul_vld`` and -4.8 ps of hold
at FF from two input ports, and electrical shows 320 pins over the slew limit
at SS, because the flow has no repair after routing yet. The database came from the flow scripts as they stood during the
run, and it has not yet been rebuilt from committed files. The scatter path
needs a pipeline or placement change, and the next run judges it at global
route.
