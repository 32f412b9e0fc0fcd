.. ============================================================================
.. MS18.rst
.. Bank value port in reset, both releases rebuilt
.. ============================================================================

==========================================================================
MS18 to MS21: the bank's value port in reset, both releases rebuilt
==========================================================================

1. Load word lost beside a configuration write
==============================================

The cluster ports close at the third ``xclk`` edge after ``xrst_n`` falls,
and a load word taken at that edge is written at the fourth (specification,
section 6.2). That held for a bank whose value port was free in the cycle
between the two edges. When the bank took a configuration request for a
value write at the third edge, ``nxu_bank_cfg`` raised ``value_write`` in
that cycle, in which the bank's synchronised ``xrst_n`` is already low. The
write's enable was gated with ``xrst_n``, but the ungated ``value_write``
still held the cluster write back and took the port's row, data and mask.
Neither write was made, and the reset cleared ``load_pending`` at the fourth
edge, so the load word was lost.

Commit 75985cd gated the configuration write with ``xrst_n`` before it
reached the cluster logic and the port's selects (``cfg_port_write``).

2. Reset pin to the cluster ready
=================================

Run MS16 built release 1.0 from a fresh clone of 75985cd. Its bank's fix
stage read -29.9 ps at SS on a path that the bank had not had before:

::

    Startpoint: xrst_n (input port clocked by xclk)
    Endpoint: clu_ld_rdy (output port clocked by xclk)
     250.00  629.06 ^ input external delay
      ...
      20.95  681.44 ^ _19332_/Y (AND2x2_ASAP7_75t_SL)
      ...
     106.82  828.33 v output6011/Y (BUFx12f_ASAP7_75t_SL)
      ...
             -29.85   slack (VIOLATED)

The gated hold had reached ``clu_ld_rdy``, which must come from registers
alone, so that no path runs from the bank's reset pin to its cluster pins
(interface, section 5). MS16 and the grade's MS17 were stopped by hand.
Commit 3eadb03 gives the cluster ready the ungated configuration write
again and gates only the cluster write and the port's selects. In the
cycle concerned the top has already closed its cluster ports, so the bank's
ready there is not seen.

OpenSTA, run on the synthesized bank with ``xrst_n`` and the cluster
outputs constrained, found one unconstrained path from ``xrst_n`` to a
cluster output at 75985cd (to ``clu_ld_rdy``) and none at 3eadb03.

3. Bench test
=============

The test ``cluster_reset_value_write`` streams loads on all four cluster
ports while ``xrst_n`` falls 5.5 to 9.0 ns after the address phase of an
AHB value write in rows 64 to 127, in 0.1 ns steps, and reads back every
word that a handshake took. It finds the edge at which each bank takes a
value write's request from the cycle in which that write holds ``ld_rdy``
low, and fails unless every bank took a load word at the third edge while
it took the request there. In the fifth bench run (seed 10):

==================  ==========================  ==========================  ==============================
Configuration       RTL before 75985cd          RTL of 3eadb03              Third-edge words, banks 0 to 3
==================  ==========================  ==========================  ==============================
Base                FAIL, cluster 0, word 4     BENCH PASS                  3, 3, 2, 2
ECO revision        FAIL, cluster 0, word 4     BENCH PASS                  3, 3, 2, 2
Grade               FAIL, cluster 0, word 4     BENCH PASS                  3, 2, 2, 2
==================  ==========================  ==========================  ==============================

No value write in the sweep was answered OKAY. In the base, 18 ended with
ERROR and unwritten and 18 with ERROR and written, which the specification
allows. With the bench's error limit raised, the RTL before the mend lost
exactly one word at each third-edge hit and none elsewhere.

4. Open nets after the fix stage
================================

Run MS18 began as a fresh clone of 3eadb03 for release 1.0, and MS19 for
the grade, at eight threads. The bank's sign-off found two nets open:

::

    FAIL  routing      5 of 6 items passed, 504 s
            fail opens: 2 of 21927 signal nets open: net4493 (_22069_/B on M1
            at 32.103 135.387 um does not reach place4493/Y), net5724
            (_22094_/A1 on M1 at 31.833 135.959 um does not reach _22069_/A)
    FAIL  parasitics   0 of 3 items passed, 133 s

Both nets had wires in ``repair.odb`` and none in ``fixed.odb``. The fix
stage's setup repair (``repair_timing -sequence sizeup,vt_swap``) had
swapped the inputs of ``_22069_``, a NAND2 on the path from ``clu_ld_vld``
to the low load gate's enable:

::

    [INFO RSZ-0043] Swapped pins on 1 instances.

A swap changes no master, so the stage saw no sized cell, routed nothing
again and wrote the database with both nets bare. Its timing then read
+25.8 ps at SS on nets without parasitics, against +19.0 ps before the
repair. The grade bank's fix stage made one swap too. Commit 9bc034d makes
the repair skip pin swaps and gate cloning, and stops the stage with an
error when a net that had a wire before the repair has none after it. With
the swap allowed again on a copy of the same repaired bank, the stage
stopped as intended:

::

    Error: fix.tcl, 543 fix setup: the resizer took up the wire of net4493

Both runs were stopped, ``git pull`` brought 9bc034d and the bench test
of 4c197fe into their clones, and
the same release commands were started again in them. The bank's fix
stage ran again (setup +19.0 ps at SS, no cell changed), and every stage
after it, the tops from their floorplans on, since they read the banks'
views. The grade bank was placed again because its sources had been
copied again, and its clock tree, route and repair found their inputs
unchanged.

MS19's grade bank then stopped in its fix stage on the check of 9bc034d,
on ``_05578_``, a net of one of the nine cells that the repair sized.
Commit 3941597 ran the check after the sized cells' nets were listed, and
the grade bank stopped again:

::

    fix setup: 8 cells sized or moved to a faster Vt
    Error: fix.tcl, 544 fix setup: the resizer took up the wire of _13267_,
    which no sized cell drives or loads

``_13267_`` is the output of ``_20023_``, a BUFx4f in SLVT whose master was
the same before and after the repair: the resizer had tried a size for it
and taken it back, and the wires of its nets were gone. Commit f6553f8
routes every net that lost its wire again with the nets of the sized cells,
and logs each. In MS21 the grade bank's fix stage gave:

::

    fix setup: 8 cells sized or moved to a faster Vt
    fix setup: _13267_ lost its wire with no sized cell on it, and is routed again
    fix setup: 1 further nets routed again

5. Scan chain ending on a synchroniser's first stage
====================================================

MS18 ran to its end (21:27 to 00:11). The bank's sign-off W65 failed only
on ``rebuilt`` and ``record``, as its views and figures were not yet
committed. The base top's, W67, failed ``crossings`` besides:

::

    fail synchroniser/req_reg: u_xrst_sync.g_retime.stage3_n_reg to
    u_ahb.u_sync.stage1[1]_reg: stage 1 of 2 (u_ahb.u_sync.stage1[1]_reg)
    must feed one flip-flop of its own clock and nothing else, and feeds
    scan_out[23], u_ahb.xclk_rst_n_sync_reg

The hclk chain ended on that first stage. Placement puts each
synchroniser's second stage directly after its first in the chain, and
finds it by following the first stage's output through at most one
inverter or buffer. The search appended the inverter's output to its list
of nets inside a ``foreach`` over that list, which Tcl iterates as it was
when the loop began, so a second stage behind an inverter was never found.
In the mended RTL's netlist all four first stages of ``u_ahb.u_sync`` reach
their second stages through an inverter, so none had a follower, and the
chain's order left one at its end. Commit f6553f8 walks the growing list
and stops placement if a first stage has no second stage. On MS18's top
floorplan all seven first stages find theirs; with the second stage's D
cut on a copy, the search finds none, as it must. The banks' chains hold
no synchroniser stage, so their placements are unchanged.

6. ECO equivalence
==================

The ECO top's sign-off in MS18, W68, failed ``equiv`` and ``rtl``: the
next states of ``u_alist.send_dim_q`` and ``recv_dim_q`` and seven list
macros' ``ce_in`` differed from the patched netlist. These are the address
lists' reads, ``~freeze & tx_vld`` and ``~freeze & rx_vld``. The ECO ORs its
new freeze term into the output of the freeze gate, the first cell ahead of
``u_bank0/frz`` that is not a buffer. The mended base netlist builds the
lists' enables from that gate's inputs (``_2457_`` and ``_4018_``), not from
its output, so they never saw the new term.

Commit 727d829 makes ``eco_patch.py`` compare every endpoint that the term's
new registers reach (112) with the base netlist after the root and pin
joins, over its random patterns: eight differed (seven list macros'
``ce_in`` and the select clock gate's enable). It then looks for a base net
whose loads off the freeze gate's cone can take the term, or its
complement, so that every endpoint that those loads reach equals the
patched netlist. A trial of the ECO stage on MS18's routed base (four
threads, beside the runs) took the nearest such net, ``_2457_``, whose
loads also feed the response flops. The path from ``inv_hit_q``, whose
clock leaves its gate at 727 ps at SS, then read -84.7 ps at SS into
``resp_rdata[20]_reg``. Commit 066ab6a takes the net whose moved loads reach
the fewest endpoints beyond those that differ: ``_4018_``, the freeze
gate's other input, whose two loads ``_9103_/C`` and ``_9104_/C`` reach only
the eight. The second trial added 119 cells, read -3.4 ps at SS after its
last route on a base path (``u_csr.state_q[2]_reg`` to ``resp_rdata[20]_reg``,
a net of which a new gate taps), and passed sign-off's ``equiv`` (6 of 6,
``signoff run --only equiv``). The same commit lets the ECO stage move the
gates of a path that still misses setup at SS to SLVT in place, as it
already did for the freeze path's drivers, and fail on a hold miss after
that.

The base top of MS20 (below) read -4.0 ps at SS after its fix stage, from
``read_select[2]_reg`` to ``trig_hit_reg``, and that stage had not repaired
setup, since the top sets no pin uncertainty of its own. Commit 066ab6a
lets the fix stage's setup repair run whenever the worst setup slack at SS
is negative.

7. Rebuilds
===========

Run MS20 continued in MS18's clone and build folder, and MS21 in MS19's,
each brought to the commit named with ``git pull`` and its command run
again at eight threads: ``make -j3 signoff`` and ``make -j3 signoff-g11``,
with ``SIGNOFF_FLAGS=--release``. Both are incremental runs, not release
runs on a fresh clone. The tracked files' dates were set back after each
clone was made again, so that the date-driven stages (synthesis, floorplan,
placement, views) ran only where an input had changed; the content-driven
stages compare the checksums of their inputs as always. ``make -o`` kept
the banks' placements, which the scan-order change of f6553f8 cannot touch
(their chains hold no synchroniser stage), and, after each bank's fix stage
had run once with the fix stage of f6553f8, their fixed databases, which
the later change of that stage (066ab6a) does not touch, since it only adds
a setup repair for a level whose worst setup slack at SS is negative
(+19.0 ps and +14.1 ps at the banks' ``fix_start``).

The bank's fix stage ran again in MS20 and wrote a byte-identical database
(its finish stage found its inputs unchanged). The base top was laid out
again from placement (T16): its fix stage repaired setup at SS from -4.1
to +3.6 ps by sizing one cell (``_9323_``, AO21x1 SLVT to AO21x2 LVT). The
ECO's first pass on T16 read -49.4 ps at SS after its last route, from
``read_select[2]_reg`` to ``trig_hit_reg`` through the tree that a new gate
taps; its setup step moved 28 cells to SLVT, two of them base hold buffers,
and ``aw_data[6]_reg/D`` fell 2.5 ps short of hold at SS, which stopped the
stage. Commit c9947ea keeps hold buffers and delay cells out of the step and
takes a move back when it costs hold; the second pass (E17) moved 26 cells
and left setup at +0.3 ps and hold at +5.3 ps at FF, with 132 cells added.
No move was taken back, so that branch of the step has not run on a
layout.

The grade bank's fix stage in MS21 routed ``_13267_`` again as section 4
gives (GB8). The grade top (GT7) read +10.6 ps at SS in the flow and
-1.5 ps at sign-off, from ``lnk3_rx_vld`` to the link's input gate (W69).
Commit 43d869d times the grade top's link and cluster inputs against
sign-off's SS reference, 5 ps above it, as the banks' fix stages do; the
stage found three such paths short (16.7 ps ahead of the SS mean), sized
three cells and routed two further nets again (GT8).

Sign-off, after the views and figures of each layout were committed
(``rebuilt`` and ``record`` fail until then, W65, W66, W70, W71, W76):

==================  ==========================  =======  ==============  =============
Level               Verdict                     Run      Setup at SS     Hold at FF
==================  ==========================  =======  ==============  =============
``nxu_bank``        SIGNOFF PASS, 30 checks     W74      +13.0 ps        +7.3 ps
``nxu_top``         SIGNOFF PASS, 31 checks     W75      +3.6 ps         +5.1 ps
``nxu_top_eco``     not run (1)                 W78      +0.26 ps        +5.3 ps
``nxu_bank_g11``    SIGNOFF PASS, 30 checks     W73      +5.9 ps         +11.7 ps
``nxu_top_g11``     not finished (1)            W77      +5.7 ps         +5.1 ps
==================  ==========================  =======  ==============  =============

(1) The machine that held the clones and build folders of MS20 and MS21
was replaced while W77 ran and before W78 had started. The figures of these
two rows are those of W76 and W71, which failed on ``rebuilt`` and
``record`` alone, before the views were committed.

The own checks:

* Release 1.0 (O33): ``check-flat-sta-ss-func`` fails. The flat freeze path
  into ``u_bank1``'s macro pins keeps 5.2 ps at SS, and into ``u_bank3``'s
  38.6 ps, where the base keeps 40 ps for the ECO's OR stage
  (specification, section 10.6); flat setup is +1.7 ps at SS overall.
  On the ECO layout the same path reads -16.2 ps flat at SS
  (``check-eco-flat-sta-ss-func`` fails), where sign-off, which times the
  banks through their views, reads +0.26 ps: the ECO's OR stage cost some
  21 ps of a reserve that the base had not kept. Every other own check of
  release 1.0 and of the ECO revision passed.
* The grade (O34): ``check-g11-flat-sta-ss-func`` fails: flat setup into
  the banks is +2.9 ps at SS, from ``clu0_ul_rdy`` to
  ``u_bank0/clu_read_row[4]_reg``, where the grade keeps 5 ps on paths into
  the partitions. Its fix stage had found that port 2.3 ps over the SS
  reference and could not raise it by sizing. Every other own check of the
  grade passed, and the top's Liberty matched flat timing at SS, TT and FF
  (V22).

8. What stays open
==================

* The freeze path and the paths into the grade's banks: the base top of
  T16 keeps 5.2 ps of the 40 ps that its freeze path to ``u_bank1`` should
  keep for the ECO, the ECO layout E17 misses flat setup at SS by 16.2 ps
  there and closes sign-off's setup by 0.26 ps only; the
  grade top keeps 2.9 ps of the 5 ps on paths into its banks. A base top
  laid out again with the freeze path's reserve held in its own flow, and a
  grade top whose cluster inputs reach the banks earlier, are the next
  layouts.
* The release runs on a fresh clone of one commit, with an empty build
  folder, for both releases. MS20 and MS21 are incremental runs in the
  clones of MS18 and MS19.
* The ECO's further join is found over random patterns; sign-off's
  equivalence check (W76) confirmed the layout. The setup step's return of
  a move that costs hold has not run on a layout.
