.. ============================================================================
.. G2.rst
.. Grade bank GB6, its sign-off run and the grade tops
.. ============================================================================

=========================================================
G2: grade bank GB6, its sign-off run W34 and the top runs
=========================================================

1. GB6
======

GB6 took in what G1 called for: the release 1.0 core width exactly
(84.996 um, 1,574 sites, where GB1 to GB5 had 85.00 um and a LEF of
87.16 um against 1.0's 87.156), the read-row registers in the port band
beside the unload gate, and leaf clusters of 8 sinks and 20 um. Its abstract
equals release 1.0's outline and 292 pins (``make check-g11-lef-bank``).

==================  ==========  ==========  ==========
Stage               Setup SS    Hold FF     Clock slew
==================  ==========  ==========  ==========
Placement           +0.1        \-          \-
Clock tree          +10.2       +15.0       under 45 ps (estimate)
Global route        +27.7       +14.8       \-
Extracted           +10.2       +2.8        65.5 ps at four gates
Closing ECO         +9.2        +2.5        49.9 ps at TT
==================  ==========  ==========  ==========

The closing ECO gave the four scatter gates over 55 ps a clock buffer of
their own and put delay cells at 19 hold endpoints under 5 ps. GB6 has
23,197 cells after it, 5.6% of them SLVT.

2. Sign-off run W34
===================

W34 is the whole sign-off run of ``signoff/nxu_bank_g11.toml`` on GB6, at
three jobs alongside the grade top's flow. Placement, routing, LVS, grid,
IR, electrical, clocks, SDC, crossings, equivalence and the others passed.
It failed in these checks:

* ``slack``, in two ways::

      fail setup/func/SS: -0.009555 ns (at least 0), cfg_word[0] to g_value[3].u_ram.u_macro/wmask_in[29]; 1 of 2405 endpoints miss
      fail hold/shift/FF: -0.027145 ns (at least 0), rx_row[1] to rx_row2[1]_reg/D; 10 of 2405 endpoints miss

  The setup miss reads 19 ps worse than the flow's extraction. The hold
  misses are in shift mode only, where the release 1.0 shift SDC gives the
  rows no minimum delay, while the grade's functional SDC gives them 60 ps
  and the flow repairs hold in the functional mode only.
* ``bench``, ``gatesim``, ``coverage`` and ``mutants``, on the locked bench's
  ``invalid_edges`` run at 909 ps (pending, record G1 and the run table).
* ``rebuilt``: the grade's views were not yet committed when W34 started.
  They were committed from GB6 afterwards (``views/g11``).

Static IR drop was 0.76% of VDD, against the bank's 1.5%, DRC passed on its 36
sampled windows with no marker, and power on the workload was 45.1 mW
(44.3 mW of it the macros, an estimate). The ``record`` check failed, since
``runs/signoff.csv`` has no row of the grade bank yet.

3. The grade tops
=================

Three grade tops were laid out, each from the placement, at eight threads
unless noted.

=====  =========================  ================================================================
Run    Bank views                 Result
=====  =========================  ================================================================
GT1    GB2, trial, four threads   Global routing overflowed at 5 places on M2 and M4 without the
                                  ECO room of release 1.0; the room was restored
GT2    GB5                        After the tree: banks' registers balanced within 11 ps of the
                                  mean, but the cluster inputs at -33.4 ps setup and -47.9 ps hold
                                  at FF. Global route: ``clu_open_q_reg`` to ``clu3_ul_vld``
                                  -157.0 ps through 540 ps of wire. Extracted: setup -54.2 ps at
                                  SS (``inv_hit_reg`` to ``u_bank3/frz``), hold -58.6 ps at FF
                                  (``u_bank0/clu_ul_rdy``). The closing ECO stopped on DRT-1231.
GT3    GB6                        RTL patch (cluster enable per bank, freeze term folded),
                                  DRT-1231 retry in the closing ECO; see section 4
=====  =========================  ================================================================

GT2's cluster input misses come from the flow's reference pin. With SS and
FF loaded in one session, the SDC's reference register is the one nearest
the mean at both corners. In GT2 it was ``lnk0_tx_data[42]_reg``, clocked
731.8 ps after the edge at SS against a mean of 689.1 ps, so the flow saw
every input 43 ps late at SS. Its offset at FF was not read. Sign-off loads
one corner a session, where the reference register sits at that corner's
mean.

4. GT3
======

GT3 is the first top on GB6's views, with the grade's RTL patch and the
DRT-1231 retry in the closing ECO. Its flow figures by stage are given in
the next table, with GT2's for comparison.

==============  ==========  ==========  ==========  ==========
Stage           GT2 setup   GT2 hold    GT3 setup   GT3 hold
                SS          FF          SS          FF
==============  ==========  ==========  ==========  ==========
Placement       -2.3        \-          +0.3        \-
Clock tree      -33.4       -47.9       -8.4        +5.0
Global route    -157.0      -57.8       -26.7       +10.1
Extracted       -54.2       -58.6       -26.9       +2.8
After repair    \-           \-           -26.9       +7.3
==============  ==========  ==========  ==========  ==========

After the tree and at global route the worst setup paths of GT3 are the
cluster inputs into the banks (``clu2_ul_rdy`` into ``u_bank2`` at
-26.7 ps), the class that the flow's reference register reads late (section
3). The cluster enable's copies and the folded freeze term took the other
two classes of GT2 out of the worst paths. The freeze path from
``inv_hit_reg`` read +133.8 ps at placement with ideal clocks, under the
249 ps that the grade's budget sets as the target there.

GT3 routed with no marker after 17 iterations of the detailed router, and
its repair on the flow's extraction left setup at -26.9 ps (TNS -77.9 ps)
on ``clu0_ul_rdy`` into ``u_bank0``, with hold +7.3 ps at FF and +25.2 ps at
SS. The closing ECO stage was stopped in its first minutes so that the
work of this record could land, so GT3 has no final database, picture or
sign-off run. The remaining class is the one that the flow's single
reference register reads late, and its sign-off figure is not known.
