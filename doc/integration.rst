===============================================================================
Alappuzha-BOTDA integration notes
===============================================================================

1 Block
=======

``botda`` is a hard block of 6,851.04 um by 1,360.80 um (9.32 mm2) for IHP
SG13G2, routed on Metal1 to TopMetal2. It abuts the ADC capture block on its
south edge and the packet fabric and pump timing block on its north edge. It
holds four copies of the hardened partition ``botda_fiber`` and two result
SRAMs, and has one clock and one active-low reset. Its ports and their
behaviour are specified in the interface specification.

2 Hand-off views
================

The following table lists the views that the Makefile builds, all under
``build/``. None of them is kept in the repository, because each is rebuilt
from it by ``make final-fiber final-top`` (about 6 minutes) or by
``make signoff``, which also signs both levels off.

============================== ===============================================
View                           File
============================== ===============================================
GDS, partitions merged         ``build/botda/final.gds``
LEF abstract                   ``build/botda/botda.lef``
Liberty, per corner            ``build/botda/botda_{slow,typ,fast}.lib``
Netlist                        ``build/botda/final.v``
Parasitics, per mode, corner   ``build/botda/reports/final_{func,shift}_{slow,fast}.spef``
Constraints, all modes         ``constraints/botda.sdc``
Partition GDS, LEF, Liberty    ``build/botda_fiber/final.gds``, ``botda_fiber.lef``,
                               ``botda_fiber_{slow,typ,fast}.lib``
H-tree script, tap report      ``flow/botda/htree.tcl``,
                               ``build/botda/htree/arrival_{slow,typ,fast}.rpt``
============================== ===============================================

The Liberty views are written one corner a session, from the constraints
without driving cells, and include the clock tree's latency in every arc.
The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C) of the kit's standard cells, with the SRAMs' own views.

3 Pins
======

The clock and the two stream ports enter at the centre of the north edge,
``s_axis_`` and ``rst_n`` west of ``clk`` and ``m_axis_`` east of it. Each
ADC bus and the scan ports of that fiber's partition enter on the south edge
under the partition's centre, and the spine's scan ports, ``scan_en`` and
``test_mode`` at the south centre. Pins are on Metal4, 2.88 um apart. Every
port has a buffer inside the block.

4 Timing
========

The block is timed against the mean clock arrival at its registers, which
includes its own clock tree of about 2.2 ns at the slow corner (0.85 ns at
the fast corner). The following table gives the port budgets that the
block was closed with, in the functional mode.

====================== ============ ============ =============================
Ports                  Input max    Input min    Output max / min
====================== ============ ============ =============================
``adcN_*``             3.8 ns       0 ns         n/a
``s_axis_*``           4.8 ns       0 ns         4.8 ns / 0 ns
``m_axis_*``           4.8 ns       0 ns         4.8 ns / 0 ns
Scan and test ports    25%          0            25% / 0
====================== ============ ============ =============================

In scan shift (40 ns) every port has a quarter of the period. ``rst_n`` is
asynchronous and bounded by one functional period. The drive assumed at
every input is ``sg13g2_buf_4`` and the load at every output 10 fF.

5 Power
=======

The block's supply pins are the north and south sides of its TopMetal2 ring
(VDD and VSS). The static drop inside the block is 0.28% at the workload's
133 mW, within the 1.5% share of the 3% budget per rail that the block
holds, so the chip's own grid may take the other 1.5%.

6 Test
======

The block has 20 scan chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0
to 3, 4 to 7, 12 to 15 and 16 to 19 lie in fibers 0, 1, 2 and 3 (658 or
659 flops each), and chains 8 to 11 in the spine (1,028 flops each). In
shift, ``scan_en`` and ``test_mode`` are 1, every clock gate is open, the
reset synchronizers pass ``rst_n`` through, and the SRAMs are disabled. In
functional operation both are 0. The SRAMs' BIST ports are tied inactive.
