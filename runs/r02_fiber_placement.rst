===============================================================================
r02: first placement of the partition
===============================================================================

1 Run
=====

The partition was synthesized at full size with ``TAPS`` = 6 and placed on
the planned floorplan (1,450.08 um by 1,171.80 um, SRAM rows flush with the
north and south edges), with scan flops swapped in after the floorplan and
four chains stitched by location after global placement. Timing is at the
slow corner with ideal clocks, 5% OCV and 0.3 ns of setup uncertainty.

2 Findings and fixes
====================

The static IR drop of the first grid, with TopMetal1 straps every 50.16 um
per net, was 9.3% at an estimated 160 mW against the partition's 1.5%. The
via stacks from the Metal1 rails to TopMetal1 dominate, because the
technology LEF gives 20 ohm per cut, so the straps were brought closer.

=========================== =========== ===========
TopMetal1 strap pitch (um)  VDD drop    VSS drop
=========================== =========== ===========
50.16                       9.3%        9.3%
25.08                       2.6%        3.1%
16.72 (kept, 2.2 um wide)   1.8%        1.6%
=========================== =========== ===========

The serpentine of the scan stitch sorted flops by column and then by x
instead of by column and then by height, which made chains cross the band.
Sorting by height took setup WNS at detailed placement from +0.58 ns to
+0.81 ns.

pdngen made pins of every supply shape that reached the die edge, Metal1
rails and Metal5 straps included. A hook now rebuilds the supply pins from
the TopMetal1 straps alone.

3 Results
=========

The following table gives the placed partition before and after these fixes.

=================== ========== ========= ========== ====== ========== ======
Run                 Setup WNS  TNS       Hold fast  Cells  Area (um2) Util
=================== ========== ========= ========== ====== ========== ======
First real RTL      +0.487     0         -0.214     24,442 394,338    61.4%
Scan order, density +0.925     0         -0.154     24,298 393,144    61.2%
=================== ========== ========= ========== ====== ========== ======

The worst paths ran from ``u_fir.branch_even`` into the twiddle
multiply-add of ``u_fft`` (+0.925 ns) and from the SRAM read data into
the accumulator's pin flops (+0.959 ns, 7.80 ns of SRAM access). Hold was
negative before the clock tree, mostly at the SRAM write data and at the
ADC pin registers, where the -0.30 ns minimum input delay asks for delay.

4 Not checked
=============

The drop figures rest on an estimated power with an input activity of 0.1,
not on the workload. ``TAPS`` fell to 4 after this run (r01), which lowered
the utilization to 53% at placement (r03).
