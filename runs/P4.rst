.. ============================================================================
.. P4.rst
.. Top placement with a reset-pin output path
.. ============================================================================

===================================
P4: reset pin to AHB response
===================================

The first placement of the top missed by 361 ps on 23 endpoints, all on
``ahb_hresp`` and ``ahb_hreadyout``. The slave forced its idle response from
the raw ``hrst_n`` pin through one gate, to answer at once while the
synchronised reset was still on its way. That made a path from an input port
to two output ports, bounded at 1,000 ps by the crossing constraint on the
reset pins, with 1,250 ps of output budget behind it.

The outputs are now driven from their registers only, and the interface
specification counts the reset's effect on the port from the synchronised
reset (at most two ``hclk`` edges after the pin). P6 placed the top with
+1.5 ps of setup slack.

=========  ==========  ==========
Run        WNS (ps)    TNS (ps)
=========  ==========  ==========
P4         -361.3      -13,659.7
P6         +1.5        0.0
=========  ==========  ==========
