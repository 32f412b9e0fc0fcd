.. ============================================================================
.. P2.rst
.. Partition placement with a cluster feed-through
.. ============================================================================

=====================================
P2: cluster handshake feed-through
=====================================

The first placement of the partition missed setup at SS by 25.4 ps on a path
from the ``idle`` pin to the ``clu_ld_rdy`` pin. The report shows the path
through four buffers and one gate.

.. code-block:: text

   250.00  250.00 v input external delay
    48.88  327.55 v _22423_/Y (OA211x2_ASAP7_75t_SL)
    72.89  424.83 v place1662/Y (BUFx6f_ASAP7_75t_SL)
   445.41          data arrival time
   420.00          data required time (550 ps output budget)

The input budget of 250 ps and the output budget of 550 ps leave 170 ps for a
combinational path, which no placement can meet. The handshake outputs now
follow a registered copy of ``idle`` inside the bank, so both cluster ports
close one edge after the unit leaves idle. The interface specification says
so, and a word taken at that edge is written long before the first schedule
access.

=========  =========  =========
Run        WNS (ps)   TNS (ps)
=========  =========  =========
P2         -25.4      -44.1
P5         -11.4      -15.7
=========  =========  =========

The remaining miss in P5 is the reset input ``xrst_n`` to the same outputs,
which gate the handshake while the bank is in reset.
