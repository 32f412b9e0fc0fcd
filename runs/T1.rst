.. ============================================================================
.. T1.rst
.. Global route of the top with the first strip
.. ============================================================================

==================================
T1: congestion at the strip centre
==================================

A trial global route of the top, on bank views taken after the bank's clock
tree, did not converge. After five iterations 4,638 global cells overflowed,
all on the horizontal layers (M2 1,396, M4 1,429, M6 1,609). Of those, 77%
lay between x = 140 and 200 um in the top 28 um of the die, where the eight
address-list macros (two rows of 14.6 x 6.0 um, with obstructions on M1 to
M4) took 12 um of the strip's 19.2 um.

The busiest cut, at x = 175 um, was crossed by 703 nets in the strip. Under
the lists only the band of about 6 um on M2 and M4 and the M6 tracks above
them were free, about 525 tracks. This is the shortage that the design
review foresaw (DR-14). Layer adjustments cannot help where a global cell has
no capacity, so the strip was raised from 67 to 90 rows. The next trial
routed globally with no overflow (M2 17%, M4 18%, M6 18%), with a die of
361 x 185 um, a ratio of 1.95.

============  =========  ===========  ==================
Strip rows    Die (um)   Overflow     Busiest cut
============  =========  ===========  ==================
67            355 x 178  4,638        703 nets, 525 tracks
90            361 x 185  0            not counted yet
============  =========  ===========  ==================

The picture of P6 shows the alignment buffers pulled towards the centre
beside the aligned-word register, rather than under each link's section of
the north edge as the plan placed them. Fencing them under their links is
the next step to spread the centre cut.
