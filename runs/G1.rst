.. ============================================================================
.. G1.rst
.. First layouts of the 1.1 GHz grade bank
.. ============================================================================

==============================================
G1: first layouts of the 1.1 GHz grade bank
==============================================

The grade bank is the ECO revision's ``nxu_bank`` at 909 ps, laid out
afresh in ``build/nxu_bank_g11`` with the flow of release 1.0, eight
threads, and the settings in ``flow/nxu_bank_g11.tcl``. Five layouts
followed one another, each taking in the fixes that the one before called
for. Figures are the flow's own (global-route estimate or the flow's
extraction), at SS for setup and FF for hold, and are not signed off.

1. GB1: cluster inputs after the tree
=====================================

The first layout had 1.0's settings with the period at 909 ps and LVT
flip-flops. Placement met setup (+0.2 ps after repair, 339 SLVT cells,
1.6%), but after the tree the cluster port's inputs missed::

    Endpoint: u_cluster.u_load_low_gate.g_x4.u_icg (gating check)
     -71.01 1032.00   library setup time
            -70.70   slack (VIOLATED)

Two causes were read from the path. The RVT clock gate's own setup took
71 ps, where an LVT gate takes about 45 at that slew. The load pointer and
its gate stood beside the value macros at y = 138 um, 140 um from
``clu_ld_vld`` on the south edge, because the pointer also drives the
value macros' write row. The run was stopped after the tree.

2. GB2: the clock tree of the memories
======================================

GB2 moved every clock gate to LVT at the floorplan and held the cluster
port's registers and gates (``u_cluster.*``, ``clu_write_data*``,
``clu_ul_data*``) to a band between the list macros at the south edge.
After the tree the worst setup was +3.1 ps. After routing and the Vt-only
repair on the flow's extraction the layout missed three ways:

* Setup -20.2 ps on ``u_cluster.unload_pointer[1]_reg`` from
  ``clu_ul_rdy``. The resizer had buffered ``unload_move`` from a buffer
  95 um north, beside the value macros' read enables, and led the branch
  back south to the pointer.
* Hold -8.9 ps at FF from ``tx_row`` into the value macros' read address.
  The memories were clocked through one second-level net in the south
  half, 33 ps ahead of the registers at SS but 49 ps behind them at FF,
  because their clock was wire-bound.
* Clock slew 145.8 ps at TT on the branch buffers of that net, which
  carried all six memory branches.

3. GB3 and GB4: memory feed and budgets
=======================================

The cluster ports' partition budget was cut from 550 to 525 ps, which is
the top's 500 ps and its port buffer, and the rows got a minimum delay of
60 ps, from the list macros' clock to output at FF (specification, section
12.2). The tree stage was given a cap of memories on one net. GB3 stopped
in the tree stage, because the second-level net in the north half lay
behind the builder's delay chain and the walk did not find it. The walk now
passes delay buffers at the level of the tree buffer that they follow, and
GB4 hung the four value macros on the north net and the two list macros on
the south one, with leaf clusters of 20 um in place of 30.

=================  ===========  ===========  ===========  ===========
Stage              GB2 setup    GB2 hold FF  GB4 setup    GB4 hold FF
=================  ===========  ===========  ===========  ===========
Clock tree         +3.1         +15.0        +0.0         +15.0
Global route       -29.3        +14.4        -11.9        +14.5
Extracted          -20.2        -8.9         -8.7         +0.5
After Vt repair    -15.5        -8.9         +1.9         +0.5
=================  ===========  ===========  ===========  ===========

GB4's clock slew at TT was 105.2 ps at ``clu_read_row[0]_reg``, whose gate
stands in the port band while the read-row registers stand by the value
macros, and up to 95.3 ps at the scatter slices' gates. The flow's
placement estimate of those pins had read 52 to 55 ps.

4. GB5: the closing ECO on GB4
==============================

GB5 is GB4 with the closing ECO stage (``flow/fix.tcl`` with
``flow/nxu_bank_g11.fix.tcl``): four clock buffers at the far sinks of the
nets over 55 ps, and delay cells at five hold misses under 5 ps. Setup rose
to +7.1 ps, but the buffer on the unload control gate's output moved its
registers later, and ``u_cluster.unload_pointer[0]_reg`` missed hold by
14.6 ps at FF from ``clu_ul_rdy``, with too little setup for a delay cell.
The buffer taken from the north second-level net for four scatter gates
loaded that net, and the value macros' branch rose to 83.2 ps at TT.

5. Open
=======

The next layout takes the read-row registers into the port band, so that
the unload gate and its registers stand together, and smaller leaf
clusters for the scatter gates (trial GB6). The bank's sign-off run and the
grade top are recorded in G2.
