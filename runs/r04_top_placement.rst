===============================================================================
r04: first placement of the top level
===============================================================================

1 Run
=====

The top was synthesized with the partitions as hard blocks, whose views
were a stand-in made from the placed partition, and placed on the strip of
the plan: 6,851.04 um by 1,315.44 um, channels of 39.84 um, the spine
region 850.08 um wide with its two result SRAMs at its north and south
ends. Timing is at the slow corner with ideal clocks.

2 Findings and fixes
====================

The following table gives the three placements that led to the kept one.

============================== ========== ============ ======================
Run                            Setup WNS  Cells out of Cause and fix
                                          the spine
============================== ========== ============ ======================
Density 0.55, port buffers     -0.898     spread       Buffers on ADC and
                                                       scan ports had no rows
                                                       near the south edge
                                                       and were pulled into
                                                       the spine. Ports that
                                                       only reach partition
                                                       pins get no buffer.
Density 0.55                   +0.689     6,249        Spine logic spread
                                                       4.6 mm along the north
                                                       band. Density raised.
Density 0.68 (kept)            +1.116     2,183        Stream and chain logic
                                                       near the north centre
============================== ========== ============ ======================

The core's lower edge first snapped from 40.32 um to 41.58 um, which put a
rail on the partitions' edge and made shorts in the grid. Margins are now
whole rows.

3 Results
=========

The placed top has 26,755 cells (461,210 um2), fills 57.9% of the spine
region, and has setup WNS +1.116 ns with TNS 0. The worst paths lie in the
fitter's solver and multiply-accumulates, and the chain hops keep 3.6 ns or
more. Hold before the clock tree is -0.44 ns at the result SRAM's data pins.
The H-tree script placed its root, branch and tap buffers and reported a
spread of 11 ps between the tap inputs at the slow corner.

4 Not checked
=============

The partition views were a stand-in without a clock tree, so the tap
outputs and hold across the partition pins were not judged. The spine's
scan chains were not stitched in this run.
