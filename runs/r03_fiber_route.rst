===============================================================================
r03: partition routed to GDS
===============================================================================

1 Run
=====

The partition with ``TAPS`` = 4 (netlist 3f871c9e5281, commit dd86b1a) was
taken from placement through the clock tree, global and detailed routing,
fill and GDS, with views written one corner a session. Routed stages are
extracted with capacitance 12% above nominal at the slow corner and 12%
below at the fast one.

2 Findings and fixes
====================

The tree builder spent skew on timing: the first tree had 1,428 ps of skew,
latencies from 0.75 ns to 2.17 ns and 23 levels. Bounding its skew to
0.15 ns gave 155 ps, 1.24 ns to 1.39 ns and 16 levels.

Cells and nets that the flow added after synthesis (scan buffers, antenna
diodes) carried bus brackets in their names, and the sign-off extraction
lost 908 lines of their parasitics, so hold read 0.035 ns at the fast
corner. Plain names restored them, and hold read 0.078 ns.

Extraction at the fast corner takes up to 0.06 ns of hold from what global
routing estimates at the SRAM inputs and the ADC pins. The hold margin of
repair went from 0.10 ns to 0.15 ns.

The GDS stream wrote its date into the file, so every run gave a new hash
and no sign-off could be matched to a layout. The dates are now cleared.

3 Results
=========

The following table gives the stages of the last run.

============= ========== ===== ========== ========== ======== ========== ====
Stage         Setup WNS  TNS   Hold slow  Hold fast  Overflow Area (um2) DRC
============= ========== ===== ========== ========== ======== ========== ====
place         +0.877     0     -0.337     -0.145     0        341,893    -
cts           +0.993     0     +0.264     +0.150     -        353,202    -
global_route  +0.998     0     +0.336     +0.149     1        355,508    -
route, func   +0.894     0     +0.350     +0.088     1        355,508    0
route, shift  +3.037     0     +0.381     +0.088     1        355,508    0
============= ========== ===== ========== ========== ======== ========== ====

The overflow of 1 is one track above the layer-adjusted capacity of one
global-routing edge, which still has free tracks. The router cured 41
antenna nets with jumpers, and 79 diodes sit beside the
input pins' first gates. Hold buffers take 1.61% of the cell area (529
cells). The utilization of the routed partition is 55.3%, against the 52%
that the outline takes at RTL freeze.

4 Sign-off
==========

A run of ``signoff`` with the groups slack, electrical, clocks, placement,
routing, antenna and grid passed on this layout (setup +0.994 ns at the slow
corner, hold +0.078 ns at the fast corner, clock latency 1.352 ns, skew
0.138 ns). The whole run failed on gatesim, where the benches read on past
their last operation into unloaded script words after BENCH PASS (fixed in
the benches), and on record, which had no row yet.
