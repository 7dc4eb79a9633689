===============================================================================
r17: release 2.0, the 115 MHz grade
===============================================================================

1 Cause and method
==================

A 115 MSPS capture block needs the block at 115 MHz (8.6957 ns) with the
function of release 1.2, the same ports, pin shapes, pin order and outlines,
and new base layers at both levels. The locked limits are ``botda_fiber_115``
and ``botda_115``. The implementation plan gives the method: section 14 the
sources, section 5.3 the area, section 6.2 the clock and the SRAM read floor,
section 7.5 the timing, and section 14.4 the chain ports. The design review,
section 6, lists the findings GR-1 to GR-6 with their tests.

Release 1.3's routed layouts were first timed flat with both levels'
extraction at 8.6957 ns (``make g115-baseline``). Three path classes missed
setup::

    # worst -0.318 ns, total -4.394 ns
    # watched u_spine.u_fitter.u_solver.u_ratio.remainder_q*: 26 endpoints, worst -0.253 ns
      -0.318    24  u_fiberN.u_fir     u_fiberN/spare_band06_0 -> u_fiberN/u_fir.branch_odd[*]
      -0.253    25  u_spine...u_ratio  u_ratio.divisor_q[*] -> u_ratio.remainder_q[*]
      -0.004     3  u_spine.u_chain    u_chain.active_side_q -> u_chain.g_up[*].fill_q[*]

The first is release 1.2's ``FORMAT`` register, a spare flop wired in metal
across the band to the tap reads. The grade synthesizes it in the base
layers from readable RTL (``rtl/grade115``), with the XOR at the tap reads
as before. The second is the ratio divider's three chained subtractions a
cycle, which the grade replaces by a radix-8 digit chosen against the
divisor's multiples at the same cycle count. The third closed by placement.
The SRAM read floor from the slow Liberty tables (``make g115-sram-floor``)
is 8.75 to 9.18 ns over the whole tables for the sum banks; the routed read
lies at the short end and keeps +0.245 ns.

The grade placed within 5% of the period at the slow corner (+0.182 ns in
the partition, +0.410 ns in the top) and was routed from there. Three faults
of the first layouts were each fixed at its cause:

* The top's router left one TopMetal1 spacing marker between the body tap's
  drop and the spine branch buffer's, 2.45 um apart. The H-tree stage now
  keeps the drop clear of the branch's other drops (commit 9d4adfb), and
  release 1.3 rebuilt with the change gave the same GDS.
* The top's sign-off found 22 chain pins over their slew limit, up to 1.095
  ns against 0.96 to 1.0 ns. Placement had drawn the partition's chain port
  buffers up to 885 um from their pins, so a neighbour's chain input read
  0.127 pF. A hook after the partition's clock tree now places the 112
  buffers at their pins (commit 18772eb); moved before the tree, they
  changed the tree's balance and raised the partition's mean clock arrival
  from 1.20 to 2.10 ns, so they move after it. Chain inputs read 0.0054 pF
  at most.
* The top's global route then ended with 1,886 gcell edges short of tracks
  in the two channels beside the north SRAM: the grade's timing had drawn
  3,780 cells into the north band above the spine, against 3,392 in release
  1.3. At a placement density of 0.72 the band holds 3,192 and the route has
  every edge within its tracks (commit 18772eb).

A first sign-off of the partition failed its exceptions check because the
constraints file was edited while the run read it, which moved two lines;
the later runs read it unchanged.

2 Runs
======

All runs used four threads for layout, in the working checkout at commit
4bf0ab7. ``make g115-final`` built both levels to GDS (partition 2.4
minutes, top 5.1 minutes from placement), then ``make g115-checks
g115-classes``, ``make g115-crossings g115-drain g115-targets``, ``make
g115-equivalence``, ``make g115-pictures``, the strict antenna deck, the
top's extra DRC rules and the density deck. Each level's sign-off ran once
more on its own with ``--record``, which wrote the configurations' rows in
``runs/signoff.csv``::

    PASS  frozen       4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed, 1334 s
    SIGNOFF PASS botda_fiber_115: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  frozen       4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS botda_115: 31 passed; not applicable: rebuilt, faults, record

The release run of section 4 then built every release from a clean clone.

3 Release 1.3 against release 2.0
=================================

Release 1.3's figures come from run r16 and, at 8.6957 ns, from ``make
g115-baseline``; release 2.0's from the runs above. Flat figures are the
project's timing of both levels with their own extraction; sign-off figures
are each level's own, the top's with the partition's views.

=================================== ======================== ========================
Figure                              Release 1.3 (105 MHz)    Release 2.0 (115 MHz)
=================================== ======================== ========================
Clock period                        9.5238 ns                8.6957 ns
Setup, partition (sign-off)         +0.630 ns                +0.246 ns
Setup, top (sign-off)               +0.687 ns                +1.224 ns
Setup, flat, at its own period      +0.510 ns                +0.171 ns
Setup, flat, at 8.6957 ns           -0.318 ns                +0.171 ns
Hold, fast, partition / top         +0.087 / +0.127 ns       +0.107 / +0.129 ns
(sign-off)
Hold, fast, flat                    +0.107 ns                +0.079 ns
Chain hops, hold, fast (flat)       +0.503 ns                +0.438 ns (reserve 0.35)
Path class, ``FORMAT`` to FIR       -0.318 ns at 8.6957      no such path
(flat)
Path class, ``u_ratio``             -0.253 ns at 8.6957      +1.116 ns
``remainder_q`` (flat)
Path class, FIR to FFT twiddle      +0.187 ns at 8.6957      +0.171 ns
(flat)
Path class, sum bank read (flat)    +0.299 ns at 8.6957      +0.245 ns
Path class, result SRAM read (flat) +0.250 ns at 8.6957      +1.228 ns
Synthesized cells, partition / top  18,552 / 23,703          19,107 / 24,880
Cell area, partition / top          357,981 / 509,132 um2    363,548 / 529,707 um2
Partition utilization               52.2%                    53.0% (at most 54%)
Hold buffers, partition / top       1.34% / 2.64%            1.21% / 2.24%
Power, workload, typical            26.26 / 134.14 mW        28.86 / 148.71 mW
(partition / top)
Static IR drop, partition / top     0.02% / 0.29%            0.02% / 0.36%
DC current density, worst,          4.6% / 37.7% (Metal1)    6.2% / 38.6% (Metal1)
partition / top
Spine minus partitions, mean, slow  -0.002 ns                +0.029 ns (limit 0.050)
Flat skew, slow                     0.270 ns                 0.247 ns (limit 0.350)
Tap spread, slow                    3 ps                     6 ps (limit 100)
Insertion delay, slow               1.996 ns                 1.966 ns (limit 5.1)
Flops per chain, most               734                      737 (limit 769)
Shift hold at the 16 latches (D),   +0.202 / +0.210 ns       +0.170 / +0.195 ns
fast, flat / sign-off
Partition reset depth               10 cells                 5 cells
Drain latency                       6 edges (base RTL, 1.3   6 edges (grade RTL and
                                    netlists)                routed netlists)
Fit cycles per bin                  8.0                      8.0
Spare groups, partition / top       16, 7 used / 27           16, none used / 27
Strict antenna, partition / top     169.0 / 169.2            166.3 / 168.3
DRC, extra rules, top               0 (862 rules)            0 (862 rules, run r18)
=================================== ======================== ========================

The grade's tightest class is now the FIR-to-FFT twiddle multiply-add in
the partition (``branch_odd`` to ``z_re``, 32 endpoints at +0.171 ns), then
the sum banks' read (512 endpoints at +0.245 ns). The top's own setup is
larger than release 1.3's because its worst path, the ratio divider, is
now well inside the period. The spine's latency match moved from -2 to +29
ps at the slow corner with the denser top placement, within the 50 ps.

3.1 Drain latency
-----------------

``make g115-drain`` counted the edges from each outer partition's sum banks
to every bit of ``u_spine.u_fitter.input_sum_q`` on the grade's RTL and
routed netlists::

    u_fiber0  PASS  6 edges on 128 paths
    u_fiber3  PASS  6 edges on 128 paths

and the same check failed, as it must, on a copy of the top's netlist with
one flop after bit 3 of the west spine chain input register (``u_fiber0
FAIL 6 edges on 124 paths, 7 edges on 4 paths``) and, in
``tests/test_drain_latency.py``, on an RTL copy with a register added at
the spine's chain input (7 edges on 128 paths).

4 Release run
=============

A clean clone of commit 4bf0ab7, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--release`` in 112.4 minutes at four threads a layout
stage, beside the top's extra-rule DRC run and a local CI run. It built and
signed off release 1.3 as in run r16 (releases 1.1 and 1.2 first), then
release 2.0's partition and top, signed both off under ``botda_fiber_115``
and ``botda_115`` with the release bars, and ran release 2.0's checks
(``runs/r17_release_signoff.txt``)::

    PASS  frozen       4 of 4 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS botda_fiber_115: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS botda_115: 32 passed; not applicable: rebuilt, faults
    CHAIN BALANCE PASS
    SCAN SHIFT PASS (partition, top, chain lengths)
    FLAT TIMING PASS (the strip in func and shift at three corners, the partition at two)
    CROSSING HOLD PASS (slow, fast)
    u_fiber0  PASS  6 edges on 128 paths
    u_fiber3  PASS  6 edges on 128 paths
    TARGETS UTILIZATION, CHANNELS, HOLD, IR and CURRENT PASS

The clone's GDS files are the working checkout's, by SHA-256, and releases
1.1 to 1.3 are unchanged by the head:

=============================== ==========
GDS                             SHA-256
=============================== ==========
Release 1.1 partition           81f43c9d
Release 1.1 top                 614d0337
Release 1.2 partition           cf698167
Release 1.2 top                 cf8de7a2
Release 1.3 top                 f992634e
Release 2.0 partition           ef18bdcc
Release 2.0 top                 cd1615ca
=============================== ==========

So the working checkout's antenna, density, extra-rule DRC, equivalence and
record runs of this record ran on the release's GDS and netlists. In the same
clone, ``make g115-handoff`` built release 2.0's hand-off folder,
``build/g115/handoff`` (31 files, manifest of release 2.0 at commit
4bf0ab7), with the density figures of the working checkout's run on the
same GDS. Its constraints read alone, with the folder's netlists and SPEF,
gave every slack within 6 ps of sign-off's::

    botda        func   fast   setup     2.7025    2.7072  -0.0047   0.0870  pass
    botda        shift  fast   hold      0.1312    0.1312  +0.0000   0.4000  pass
    31 files in build/g115/handoff, commit 4bf0ab72a1ef
    PASS hand-off

A local CI run on a clean clone of the same commit, with an empty home
folder, passed all 19 steps in 29.4 minutes beside the release run.

5 Checks that fail on bad inputs
================================

* ``tests/test_ratio_divider.py``: the formal proof of the radix-8 divider
  against the restoring divider passes by induction, and fails on a copy
  with one multiple formed wrongly and without the bound on the operands.
* ``make g115-fitter-bench``: the fitter's bench passes on the grade's
  units (4,850 passed) and fails on the broken divider (939 failed).
* ``make g115-drain`` and ``tests/test_drain_latency.py``: section 3.1.
* ``tests/test_grade_reports.py``: the path class and SRAM floor reports
  refuse an unparsed line and a pin without a table.
* ``make g115-equivalence``: both levels' routed netlists EQUIVALENT to the
  grade's RTL, and the top with one AND gate turned into an OR gate
  NOT-EQUIVALENT (``tools/logs/r17_equivalence.txt``).

6 Not checked
=============

* The top's DRC with the kit's extra rules (``make g115-drc-extra``) ran on
  release 2.0's GDS for over three hours beside the release and CI runs and
  had not finished when this record was written; in run r16 the same check
  took 40 minutes alone. The partition's record run ran its drc check with
  the extra rules and passed (1,334 s). The check was run again to a
  verdict on release 2.0's GDS in run r18: 0 markers of 862 rules.
* The kit gives no cycle time for either SRAM, so none is checked at 8.6957
  ns.
* The top's equivalence proof runs with the checker's control rule off, as
  in release 1.3.
* No automatic test pattern generation was run on the chain description.
* Metal fill and the south edge without spare groups stay open, as the
  README lists.
