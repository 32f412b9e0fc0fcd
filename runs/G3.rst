.. ============================================================================
.. G3.rst
.. Port reference at SS, grade bank GB7 and the grade tops GT4 to GT6
.. ============================================================================

==========================================================================
G3: the port reference at SS, grade bank GB7 and the grade tops GT4 to GT6
==========================================================================

1. Cause of W34's setup miss
============================

The only setup miss of W34, ``cfg_word[0]`` into the write mask of
``g_value[3]``, read -9.6 ps at sign-off and +10.4 ps in the flow's own
timing of the same layout, on the same cells with the same delays. The
whole difference was in the launch reference of the input delay. The port
budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``). With SS and FF in one session, the flow takes the
register nearest the mean at both corners, and sign-off, one corner a
session, the register nearest the mean at that corner::

    flow       clu_read_row[1]_reg/CLK   350.16 ps at SS, late
    sign-off   rx_bits1[14]_reg/CLK      370.10 ps at SS, late

The flow's references and their offsets from the mean arrival (midway
between early and late) are given in the next table. A reference ahead of
the mean makes paths from the inputs read better at setup and worse at
hold than at sign-off, and paths to the outputs the other way round.

========  ========================  =========================  =========================
Layout    Flow's reference          SS, from the SS mean (ps)  FF, from the FF mean (ps)
========  ========================  =========================  =========================
GB6       ``clu_read_row[1]_reg``   -19.4                      -16.6
GB6, fix  ``load_pending_reg``      -29.4                      not read
GT3       ``bp_hit_reg``            +14.5                      +5.1
========  ========================  =========================  =========================

The second row is the closing ECO's own session, which reads the repaired
database rather than the final one and so takes another register.

2. Closing ECO on the inputs
============================

The closing ECO (``flow/fix.tcl``) now times every path from an input
against sign-off's reference. It measures the offset of its session's
reference at SS, and a path from an input that misses its target with the
offset added gets both as setup uncertainty at its capturing clock pin for
one round of sizing and Vt moves. The grade bank's targets
(``flow/nxu_bank_g11.fix.tcl``) are 5 ps on every input and 30 ps on the
cluster inputs, because the grade top read ``clu_ul_rdy`` into the banks at
-12.5 ps against its own SS mean in GT3 (-26.9 ps in its flow, 14.5 ps of
it the top's reference). The hold fix then weighs each delay cell against
the same shortfall, since in GB6 its delay cell on the write mask
(``fix_hold_17``, HB1xp67, 85 ps at SS) made the miss.

A first run kept the raised uncertainty through the hold fix only at the
pins that missed their target. The write mask met its target before the
hold fix and would have got its delay cell again, so the run was stopped
after its sizing step.

3. GB7
======

GB7 is the closing ECO of commit bcdb898 on GB6's repaired database. Its
tree, routing and repair are GB6's. The ECO logged::

    fix input: reference xclk,u_cluster.load_pending_reg/CLK, 29.4 ps ahead of the SS mean
    fix input: clu_ul_rdy to u_cluster.u_unload_control_gate.g_x2.u_icg/ENA, 48.1 ps, target 59.4 ps
    fix input: clu_ul_rdy to clu_read_row[6]_reg/D, 56.1 ps, target 59.4 ps
    fix setup: hold8537 from BUFx2_ASAP7_75t_R to BUFx12f_ASAP7_75t_SL
    fix hold: g_value[3].u_ram.u_macro/wmask_in[29] at ff, 4.7 ps, left: too little setup for a delay cell
    fix hold: 18 chains, 18 delay cells

It also gave four scatter gates a clock buffer of their own, as in GB6,
and sized two more cells of the unload path. GB7 has 23,196 cells, 5.6% of
them SLVT, and its flow reads setup +9.2 ps at SS, hold +2.5 ps at FF and
49.9 ps of clock slew at TT. Its abstract equals GB6's. In its SS view the
setup of ``clu_ul_rdy`` fell from -48.8 to -69.3 ps at the smallest slews.

4. Sign-off run W35
===================

W35 is the whole sign-off run of ``signoff/nxu_bank_g11.toml`` on GB7 with
``--record``, at four jobs alongside GT4. Every layout and timing check
passed. The figures that moved are given in the next table.

======================================================  ==========  ==========
Path at sign-off                                        W34 (GB6)   W35 (GB7)
======================================================  ==========  ==========
Worst setup at SS                                       -9.6 ps     +9.2 ps
``cfg_word[0]`` to ``g_value[3]`` write mask, SS        -9.6 ps     +49.4 ps
``clu_ul_rdy`` to the unload gate, SS                   +18.3 (1)   +37.6 ps
Worst hold at FF, shift mode                            -27.1 ps    +2.5 ps
Worst hold at FF, functional mode                       +2.5 ps     +2.5 ps
======================================================  ==========  ==========

(1) W34 did not report the path. The figure is the flow's +37.7 ps on GB6
less the offset of 19.4 ps.

The worst setup path is now the scatter list into ``scatter_mask[28]``,
where the flow's figure is sign-off's. The worst hold path is
``scatter_data[211]_reg`` into a value macro's write data, in both modes,
which the hold fix left at +2.5 ps for want of setup. The verdict was
FAIL only on the two pending rows of W34, which nothing failed under any
more and which were removed. Bench, gatesim, coverage and mutants are open
on the locked bench's ``invalid_edges`` run, as in W34. IR drop was 0.76%,
power 45.1 mW and DRC on 36 windows clean, with 14,515 markers in the
rules that stock blocks break too. The run wrote the grade bank's figures
to ``runs/signoff.csv``.

5. GT4 and GT5
==============

GT4 is the grade top of commit bcdb898 with GB7's views, built afresh from
the floorplan. Its stages are given in the next table (flow's own figures,
with 35 ps of setup and 15 ps of hold uncertainty at the banks' clock
pins).

==================  ==========  ==========  ========
Stage               Setup SS    Hold FF     Overflow
==================  ==========  ==========  ========
Placement           +1.8        \-          \-
Clock tree          +10.7       +3.7        \-
Global route        +4.1        +4.3        0
Extracted           -43.5       -3.4        \-
Repair              +8.2        -3.4        \-
==================  ==========  ==========  ========

Detailed routing took 16 iterations to 0 markers. The extracted miss was
the readback class, ``list_dim[1]_reg`` into ``resp_rdata[3]_reg``, which
repair closed; its worst path after repair is ``clu0_ul_rdy`` into
``u_bank0``, where GT3 had -26.9 ps. Sessions with one corner loaded, as
sign-off loads, read the repaired GT4 as follows::

    setup SS, 30 ps   resp_rdata[14]_reg/D     +10.6 ps
                      u_bank0/clu_ul_rdy       +12.1 ps
                      clu3_ld_rdy (output)     +24.6 ps
    hold FF, 10 ps    u_bank3/clu_ul_rdy       +1.6 ps
    hold FF, 15 ps    u_bank3/clu_ul_rdy       -3.4 ps

The closing ECO of GT4 gave one clock pin over 55 ps at TT, the input of
the branch buffer ``clkbuf_branch_25`` at 57.9 ps, a buffer of its own,
driven from the trunk's net above (``clknet_branch_19``). That net then
drove the buffer across the strip, and the clock slew check stopped the
build at 114.9 ps at ``fix_clkbuf_0/A``. The ECO also left
``u_bank3/clu_ul_rdy`` at -3.4 ps of hold with 15 ps of uncertainty, since
a delay cell there would take more setup than the flow reads.

GT5 is GT4's repaired database with the closing ECO again, whose clock slew
bound for the top is now 58 ps (``flow/nxu_top_g11.fix.tcl``), so that the
branch buffer's input, under the limit of 60 ps, is left as it is.

GT5 has 13,628 cells, 3.74% of them SLVT, and its final report reads
setup +10.6 ps at SS and hold +1.6 ps at FF. Clock slew at TT is 57.9 ps at
``clkbuf_branch_25/A``. The closing ECO put six delay cells on hold paths
under 5 ps and again left ``u_bank3/clu_ul_rdy`` and ``u_bank1/clu_ul_rdy``
for want of setup.

6. Sign-off runs W36 and W37
============================

W36 is the grade bank's sign-off run again on GB7, at four jobs, after the
stale rows were removed: SIGNOFF OPEN, 26 checks pass, and bench, gatesim,
coverage and mutants are open on the pending ``invalid_edges`` run alone.
The top's ``levels`` check reads this report.

W37 is the whole sign-off run of ``signoff/nxu_top_g11.toml`` on GT5 with
``--record``, at eight jobs. Slack passed in every mode and corner::

    setup/func/SS    0.010634 ns, u_bank3/cfg_rdata[14] to resp_rdata[14]_reg/D
    output_setup     0.025151 ns, u_bank3/clu_ld_rdy to clu3_ld_rdy
    hold/func/FF     0.003682 ns, clu3_ul_rdy to u_bank3/clu_ul_rdy
    output_hold      0.028957 ns, lnk0_tx_data[5]_reg/QN to lnk0_tx_data[5]

The verdict was FAIL on one item of ``clocks``::

    fail port_skew/func/SS/xclk: 0.062676 ns (at most 0.04545), clu_open_q[1]_reg/CLK at 0.5691, mean 0.6318; 4 of 530 port registers over

The four registers are the grade patch's copies of the cluster enable, one
for each partition. The top's tree clocks them 63 ps before the port
registers' mean at SS (40 ps at TT and 27 ps at FF, within the limit
there), and no stage of the flow measures port skew. Their own inputs have
118 ps of setup or more, so a later clock for them costs only the paths that
they launch. The item is listed as pending. Bench, gatesim, coverage and
mutants are open on ``invalid_edges``, and ``levels`` is open because W36
is. IR drop was 1.21% (1.97% with the bank's 0.76%, against 3%), power on
the workload 210.9 mW (208.9 mW of it the macros, an estimate), DRC on 141
sampled windows clean with 99,035 stock markers, and the router left no
marker.

The hold path into ``u_bank3/clu_ul_rdy`` keeps +3.7 ps at FF, under the
grade's margin of 5 ps on paths into the partitions. The bank's closing ECO
of GB7 moved ``hold8537`` on that input from BUFx2 (RVT) to BUFx12f (SLVT)
to gain setup, which took hold margin that the top needed, and the top's
ECO found too little setup for a delay cell there.

7. Own checks on GB7 and GT5 (O21)
==================================

``make -k checks-g11`` ran on GB7 and GT5 with the reports of W36 and W37.
Flat timing across the levels, on sign-off's final netlists and
extraction at 0 ps, is given in the next table.

==========  =========  =========  ====================================================
Corner      Setup      Hold       Worst path into the partitions
==========  =========  =========  ====================================================
SS, func    +8.9 ps    +13.4 ps   ``clu0_ul_rdy`` to ``u_bank0``'s unload gate, setup
SS, shift   +446.0 ps  +13.4 ps   ``clu3_ul_rdy`` to ``u_bank3``'s ``unload_full_reg``
FF, func    +162.0 ps  +2.5 ps    ``clu3_ul_rdy`` to ``unload_pointer[0]_reg``, +6.6 ps
FF, shift   pass       pass       as FF, func
==========  =========  =========  ====================================================

The worst hold at FF, +2.5 ps, lies inside a partition, on the path that
W35 reads alone. Flat setup into ``u_bank0/clu_ul_rdy`` is +8.9 ps, where
the top's run through the views read about +12 ps, so the views read that
path up to 3.2 ps better than flat timing.

The flat freeze path passed at +39.7 ps into ``u_bank3``'s value macros,
segment by segment as follows (ps, at SS).

=============  ========  =====  =====  =====  =====  =====
Path           Flag, OR  Top    Bank   Setup  Clock  Slack
=============  ========  =====  =====  =====  =====  =====
Budget         100       110    200    110    110    249
u_bank0 gate   189.7     143.1  234.1  60.0   151.7  100.5
u_bank0 macro  189.7     143.1  314.3  50.0   108.5  73.4
u_bank1 gate   189.7     81.0   239.4  60.0   137.6  171.4
u_bank1 macro  189.7     81.0   319.6  50.0   94.4   144.3
u_bank2 gate   189.7     148.3  232.0  60.0   156.5  92.5
u_bank2 macro  189.7     148.3  312.2  50.0   113.3  65.4
u_bank3 gate   189.7     191.3  234.2  60.0   137.0  66.8
u_bank3 macro  189.7     191.3  314.4  50.0   93.8   39.7
=============  ========  =====  =====  =====  =====  =====

The flag launch and OR, the top's wire to ``u_bank3`` and the bank's
distribution to its value macros each take more than their budget, and the
early clock of gates and macros gives back less than budgeted to the
macros. The slack target at placement is not held, and the path closes at
0 ps with 39.7 ps to spare.

The flat paths from ``rx_ptr``, ``tx_ptr`` and ``list_dim`` into the list
and value macros passed: setup at SS from +48.4 ps (``list_dim[0]`` into
``u_bank3``'s value macro read address) and hold at FF from +37.5 ps. The
floorplan and scan targets of both levels, SLVT (5.64% and 3.74%), clock
slew at TT (49.9 and 57.9 ps), the IR split, scan shift through 4 and 24
chains (longest 191 and 291 flops), four-state runs on the RTL and on the
routed netlists, the LEF comparison with release 1.0 and the cell count
(106,412) passed.

8. GT6
======

GT6 is GT5's repaired database with the closing ECO of a new step: a port
register whose clock arrives at SS more than 35 ps ahead of the mean gets
BUFx2 delay cells of its own in front of its clock pin, one for each 15 ps
ahead of 20 ps (``flow/fix.tcl``, settings in ``flow/nxu_top_g11.fix.tcl``).
The step finds the port registers from the paths of the ports and the mean
as sign-off does, and found the same four registers and offsets as W37::

    fix port skew: clu_open_q[1]_reg/CLK 62.7 ps ahead of the SS mean, fix_clkdelay_3 fix_clkdelay_4 fix_clkdelay_5
    fix port skew: 634 port cells, 4 clock pins delayed
    fix port skew: clu_open_q[1]_reg/CLK now 10.5 ps ahead of the SS mean
    fix port skew: clu_open_q[3]_reg/CLK now -8.4 ps ahead of the SS mean

The twelve delay cells took none of the flow's setup or hold (+8.2 ps at
SS and -3.4 ps at FF before the hold fix, as in GT5), and the hold fix
then did as in GT5. GT6 has 13,640 cells; its final report reads setup
+10.6 ps at SS and hold +1.6 ps at FF, and clock slew at TT is 57.9 ps.

The working folder's layouts were lost with the machine before GT6 had a
sign-off run. Both grade levels were then built again from the checkout
(``make bank-g11-final``, ``bank-g11-views``, ``top-g11-final``, at eight
threads) on a new machine. The rebuilt bank's timing views and abstract
equal the committed views of GB7 line for line, and its sign-off run W38
wrote the same figures as W35. The rebuilt top's closing ECO logged the same
steps as above, with the other two registers at 53.2 and 62.2 ps before and
0.2 and 6.5 ps after, and the same six hold chains, and its Liberty and
abstract equal the views of GT6 committed with this record. The figures of
GT6 and of the runs in section 9 come from that rebuild.

9. Sign-off runs W39 and W40, own checks O22 and views V11 on GT6
=================================================================

W39 is the whole sign-off run of ``signoff/nxu_top_g11.toml`` on GT6 with
``--record``, at twelve jobs. Port skew passed in every mode and corner::

    port_skew/func/SS/xclk  0.028167 ns (at most 0.04545), lnk0_tx_data[15]_reg/CLK at 0.6037, mean 0.6319; 0 of 530 port registers over
    port_skew/func/TT/xclk  0.020184 ns
    port_skew/func/FF/xclk  0.01596 ns

The verdict was FAIL on the pending row of port skew alone, which sign-off
reports when nothing fails under a row (``remove the row``). The row was
removed, and W40 is the same run again: SIGNOFF OPEN, 25 checks pass, and
bench, gatesim, coverage and mutants are open on ``invalid_edges`` alone,
with ``levels``, which reads W38's OPEN verdict. Its slack is that of W37
within 0.1 ps::

    setup/func/SS    0.010634 ns, u_bank3/cfg_rdata[14] to resp_rdata[14]_reg/D
    output_setup     0.0253 ns, u_bank3/clu_ld_rdy to clu3_ld_rdy
    hold/func/FF     0.00374 ns, clu3_ul_rdy to u_bank3/clu_ul_rdy
    output_hold      0.028898 ns, lnk0_tx_data[5]_reg/QN to lnk0_tx_data[5]

IR drop was 1.21% (VSS; 1.92% with the bank's, against 3%), power on the
workload 211.0 mW, DRC on 141 sampled windows clean with 99,035 stock
markers, and the router left no marker.

``make -k checks-g11`` on GT6 with the reports of W38 and W39 (O22) passed
every check but the access bound, which is pending on the locked bench's
``invalid_edges`` run as before. Flat timing across the levels:

==========  =========  =========  ====================================================
Corner      Setup      Hold       Worst path into the partitions
==========  =========  =========  ====================================================
SS, func    +7.8 ps    +12.4 ps   ``clu0_ul_rdy`` to ``u_bank0``'s unload gate, setup
SS, shift   +446.0 ps  +12.4 ps   ``clu3_ul_rdy`` to ``u_bank3``'s ``unload_full_reg``
FF, func    +161.9 ps  +2.5 ps    ``clu3_ul_rdy`` to ``unload_pointer[0]_reg``, +6.6 ps
FF, shift   +677.3 ps  +2.5 ps    as FF, func
==========  =========  =========  ====================================================

Flat setup into the partitions fell from +8.9 to +7.8 ps, which keeps the
grade's 5 ps. The freeze path (+39.7 ps, segments as in section 7), the
macro paths (setup from +48.4 ps, hold from +37.5 ps), the IR split, scan
shift through 4 and 24 chains (longest 191 and 291 flops), four-state runs,
the LEF comparison, the floorplan and Vt checks (SLVT 5.64% and 3.74%),
clock slew at TT (49.9 and 57.9 ps) and the cell count (106,424, of which
13,640 in the top) passed. ``make check-views-g11`` (V11) passed at SS, TT
and FF on 252 arcs, worst difference 25.6 ps (``clu1_ul_rdy`` setup at SS),
within its terms.

The check lines of W38 and W40 and the verdict lines of O22 and V11 are in
``runs/excerpts/grade_w38_w40.txt``.
