===============================================================================
r06: top level clocked, routed and merged
===============================================================================

1 Run
=====

The top was built from the frozen partition's views (commit 66fadf8):
H-tree, the spine's own tree, repair, global and detailed routing, fill,
and the GDS with the four partition GDS files and the SRAMs merged. Flat
timing then read the top's and each partition copy's netlist and
extracted parasitics, one mode and corner a session.

2 Findings and fixes
====================

The following table gives the causes met in the clock tree and routing,
and their fixes.

=================================== =============================================
Cause                               Fix
=================================== =============================================
One call built the gated and free   Gated branches of the spine are built first,
spine branches, and gated registers then the five tap nets. The gated registers
landed up to 0.9 ns late            now arrive with the rest.
A 160 um buffer distance grew a     Buffer distance dropped, leaf clusters kept
26-level, 3.3 ns spine tree         within 60 um, so no leaf spans the north SRAM
The router rerouted the drawn       Trunk nets are special during detailed
trunk and lost the spine branch's   routing and ordinary again after it
length fold
40 DRC markers on the drawn drops   Stretched vias, drops land on a pin finger
A flat hold margin of 0.2 ns put    0.15 ns margin, and 0.05 ns more at the result
buffers on every scan hop (7.4% of  SRAMs' clock pins in layout mode only
the cell area)
84 ADC and partition scan ports     Partitions raised four rows; rows under each
reached partition pins unbuffered   partition's pins hold a fixed port buffer
(sign-off electrical)
=================================== =============================================

3 Results
=========

The H-tree script reported these tap arrivals at the slow corner on its
own extraction of the trunk, before routing.

::

    tap                x_um      input     output  sink
    0                 766.9      0.500      0.650  0.652 at u_fiber0/clk
    1                2252.0      0.500      0.649  0.653 at u_fiber1/clk
    2                4594.9      0.500      0.650  0.652 at u_fiber2/clk
    3                6083.8      0.500      0.650  0.652 at u_fiber3/clk
    spine            3425.6      0.489      1.543  -
    spread at the tap inputs         0.011 ns

Flat timing across both levels on the routed layouts gave the following.

============================= ============== ============== ===========
Figure                        func, slow     func, fast     Limit
============================= ============== ============== ===========
Setup WNS                     +0.850 ns      +3.360 ns      >= 0
Hold WNS                      +0.243 ns      +0.089 ns      >= 0
Worst chain hop, hold         +1.249 ns      +0.487 ns      >= 0
ADC pin registers, hold       +1.165 ns      +0.424 ns      >= 0
Insertion delay               2.189 ns       0.845 ns       <= 5.1 ns
Skew                          0.401 ns       0.125 ns       <= 0.6 ns
Tap arrival spread            2 ps           1 ps           <= 100 ps
============================= ============== ============== ===========

The routed top has 30,077 cells (504,973 um2), no DRC marker from the
router, and hold buffers take 2.39% of its cell area. Sign-off's timing,
clock, electrical, placement, routing, antenna and grid groups passed:

::

    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      5 of 5 items passed

4 Not checked
=============

The spine's four chains hold 1,028 flops each against 658 or 659 in each
partition chain. Each level is balanced within 5%, but the 20 chains of
the top are not balanced with each other, since the interface gives the
spine four chains. The global router's overflow count of 3,089 is of
tracks above the adjusted capacity, with no edge short of tracks.
