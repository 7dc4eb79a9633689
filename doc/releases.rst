===============================================================================
Alappuzha-BOTDA release notes
===============================================================================

Alappuzha-BOTDA is the probe channelizer and gain fitter of a four-fiber
BOTDA interrogator in IHP SG13G2, built in a 105 MHz grade (releases 1.x)
and a 115 MHz grade (releases 2.x) with the same function, ports, pin
shapes, pin order and outlines. The newest releases are 1.4 and 2.2, which
repair the drain schedule. Release 3.0, a 105 MHz derivative with two
single-port sum banks a partition and a smaller strip, is in progress and
has no notes here yet (runs r20 and r21 record its layouts).

1 Release 2.2, 115 MHz
======================

Release 2.2 takes the place of release 2.1 as the 115 MHz grade's newest
release. It repairs the drain schedule (interface specification, section
6.2; design review, section 9): a fiber whose window never closes, an
unused fiber or one whose pump has failed, no longer holds the results of
the other fibers, and clearing its bit in ``DRAIN_MASK`` withdraws a drain
command that it holds. The repair changes the RTL of both levels
(``fiber_chain``, ``fiber_sequencer`` and ``spine_chain``), so both levels
are laid out anew with release 2.1's flows and settings, with the same
ports, signal pin shapes, pin order, outlines and locked limits.

* A withdraw command is a drain command with address bit 0 set, and a
  partition that drops a held command answers with a withdrawn flit (kind
  3). Every other command, flit and cycle of the chain is as in release
  2.1, and the locked benches pass unchanged.
* The partition's reset tree script now follows only the buffer branch
  from the synchronizer to the bypass mux, since the new scan stitch ends a
  chain at the synchronizer's second stage.
* The top's two rings stand 5 um apart, so that their TopMetal2 sides keep
  the 5 um of the kit's rule TM2.bR, which release 2.1's 4 um broke. The
  VSS pins lie 1 um nearer the core (integration notes, section 5), and
  ``make g115-wide-space`` checks the rule.

Both levels gave SIGNOFF PASS under the locked 115 MHz limits with the
release bars, the partition in runs r21 and r22 and the top with its rings
5 um apart in run r22, the partition's boundary frozen against release
1.2's and the top's against release 1.3's through committed boundary files
(``signoff/frozen``). Flat
timing closes in both modes at three corners, and the grade's own checks
pass. Section 1.1 gives the figures.

.. image:: images/botda22_scan_clock.png
   :width: 700
   :alt: Release 2.2 scan segments, runs, latches and the spine's clock taps

The picture shows release 2.2's scan runs and clock taps (``make
g115-pictures``), drawn as release 1.3's.

1.1 Targets and results
-----------------------

The following table gives release 2.2 against the targets at 8.6957 ns and
release 2.1's figures (run r18). Sign-off figures are each level's own, the
top's with the partition's views; "flat" figures time both levels together
with their extraction. The partition's figures come from run r21 and the
top's and the flat figures from run r22.

=============================== ============== ========================= =========================
Target                          Limit          Release 2.1 (r18)         Release 2.2 (r21, r22)
=============================== ============== ========================= =========================
Setup, slow, 5% OCV             >= 0 ns        +0.178 / +0.353 ns        +0.170 / +0.337 ns
                                               (flat +0.185)             (flat +0.167)
Hold, fast                      >= 0 ns        +0.095 / +0.151 ns        +0.098 / +0.135 ns
                                               (flat +0.116)             (flat +0.102)
Hold, slow, top                 >= 0 ns        +0.461 ns                 +0.408 ns
Chain hops, hold, fast (flat)   >= 0.35 ns     +0.426 ns                 +0.413 ns
Insertion delay (flat)          <= 5.1 ns      2.396 ns                  1.987 ns
Tap arrival spread, slow (flat) <= 100 ps      9 ps                      8 ps
Skew, slow (flat)               <= 0.350 ns    0.177 ns                  0.251 ns
Spine minus partitions, mean    <= 50 ps       +5 ps                     +18 ps
arrival, slow (flat)
Flops per scan chain            <= 769         737                       738
Shift hold at the 16 latches    >= 0 ns        +0.185 ns (flat, fast),   +0.187 ns (flat, fast),
(D), fast                                      +0.185 (sign-off)         +0.184 (sign-off)
Utilization of the partition    <= 52.0%       51.3%                     51.3%
Hold buffers                    < 10% area     1.45% / 3.22%             1.31% / 2.60%
Static IR drop per level        <= 1.5%        0.02% / 0.32%             0.02% / 0.33%
DC current density, worst       LEF limits     5.6% / 39.4% (Metal1)     6.7% / 34.0% (Metal1)
Antenna ratio, strict deck      <= 180         168.5 / 168.3             168.7 / 168.7
DRC, extra rules                0 markers      0 / 0 (862 rules)         not run / 0
TopMetal2 space beside wide     0 markers      not run, rings 4 um apart no TopMetal2 / 0
lines (TM2.bR)
Spare groups                    16 / 27        16 (none used) / 27       16 / 27
Fit cycles per bin              <= 8.0         8.0                       8.0
Drain latency                   6 cycles       6 edges, RTL and          6 edges, RTL and
                                               netlists                  netlists
Power, workload, typical        <= 144.25 mW   28.42 / 140.23 mW         28.49 / 140.93 mW
=============================== ============== ========================= =========================

1.2 Make targets
----------------

At the head, ``make signoff`` or ``make g115-signoff`` signs off release
2.2 and ``make g115-handoff`` writes its hand-off folder, all in
``build/g115``. The targets are release 2.0's (section 4.2), with
``g115-baseline`` left out: it times release 1.3's layouts, which build
at commit f7941c8, and its list decided release 2.0's RTL changes. ``make
g115-wide-space`` checks TM2.bR on the top's GDS, and ``make
g115-signoff`` runs it.

2 Release 1.4, 105 MHz
======================

Release 1.4 takes the place of release 1.3 as the 105 MHz grade's newest
release, with the drain schedule repair of release 2.2. Release 1.3 is
release 1.2's partition, which is release 1.1's base layers with the
``FORMAT`` register made in metal from spare cells, under a top of its own.
A metal fix of those base layers cannot carry a change of the chain's
logic, so release 1.4 lays out both levels anew from the RTL: the partition
from the RTL with the sample format (release 1.2's patched sources) with
release 1.1's partition flow, and the top with release 1.3's top flow, both
in ``build/botda14``. The ports, signal pin shapes, pin order and outlines
are release 1.2's partition and release 1.3's top, which the frozen checks
hold through the committed boundary files. The metal fix's scripts and patches
(``eco/``) stay in the tree for releases 1.2 and 1.3, which build at commit
f7941c8.

* The new partition's tree has a mean latency of 1.743 ns at the slow
  corner against release 1.2's 1.259 ns, so the top's delay chains take up
  to twelve buffers (``SPINE_DELAY_MOST``), and the route ECO sizes them
  from two sizes, since it tries every set.
* The repair after the partition's tree left the reset synchronizer on the
  reset pin, which sign-off's port buffer rule refuses, so the partition's
  hook puts a buffer back at the pin (``flow/botda14/post_cts.tcl``).
* The partition's spare groups are all unused, and its ``FORMAT`` path is
  synthesized with the rest, not made in metal.
* The top's two rings stand 5 um apart, so that their TopMetal2 sides keep
  the 5 um of the kit's rule TM2.bR, which release 1.3's 4 um broke. The
  VSS pins lie 1 um nearer the core (integration notes, section 5), and
  ``make r14-wide-space`` checks the rule.

Both levels gave SIGNOFF PASS under the locked 105 MHz limits with the
release bars, the partition in runs r21 and r22 and the top with its rings
5 um apart in run r22. Section 2.1 gives the figures.

.. image:: images/botda14_strip.png
   :width: 700
   :alt: Merged GDS of the release 1.4 strip

The picture is release 1.4's merged GDS (``make r14-pictures``).

2.1 Targets and results
-----------------------

The following table gives release 1.4 against the targets at 9.5238 ns and
release 1.3's figures (runs r14 and r16). The partition's figures come
from run r21 and the top's and the flat figures from run r22.

=============================== ============== ========================= =========================
Target                          Limit          Release 1.3 (r14, r16)    Release 1.4 (r21, r22)
=============================== ============== ========================= =========================
Setup, slow, 5% OCV             >= 0 ns        +0.630 / +0.687 ns        +1.007 / +1.070 ns
                                               (flat +0.510)             (flat +0.951)
Hold, fast                      >= 0 ns        +0.087 / +0.127 ns        +0.077 / +0.131 ns
                                               (flat +0.107)             (flat +0.099)
Hold, slow, top                 >= 0 ns        +0.429 ns                 +0.326 ns
Chain hops, hold, fast (flat)   >= 0.35 ns     +0.503 ns                 +0.420 ns
Insertion delay (flat)          <= 5.1 ns      1.996 ns                  2.530 ns
Tap arrival spread, slow (flat) <= 100 ps      3 ps                      6 ps
Skew, slow (flat)               <= 0.350 ns    0.270 ns                  0.214 ns
Spine minus partitions, mean    <= 50 ps       -2 ps                     +24 ps
arrival, slow (flat)
Flops per scan chain            <= 769         734                       733
Shift hold at the 16 latches    >= 0 ns        +0.202 ns (flat, fast),   +0.178 ns (flat, fast),
(D), fast                                      +0.210 (sign-off)         +0.176 (sign-off)
Utilization of the partition    52%            52.2% (r12)               52.2%
Partition clock latency, slow   none           1.269 ns                  1.741 ns
Hold buffers                    < 10% area     1.34% (r12) / 2.64%       1.30% / 2.37%
Static IR drop per level        <= 1.5%        0.02% / 0.29%             0.02% / 0.29%
DC current density, worst       LEF limits     4.6% / 37.7% (Metal1)     not run / 39.7% (Metal1)
Antenna ratio, strict deck      <= 180         169.0 / 169.2             169.3 / 169.3
DRC, extra rules                0 markers      0 (862 rules), top        not run
TopMetal2 space beside wide     0 markers      not run, rings 4 um apart no TopMetal2 / 0
lines (TM2.bR)
Spare groups                    16 / 27        16 (7 used) / 27          16 (none used) / 27
Fit cycles per bin              <= 8.0         8.0                       8.0
Drain latency                   6 cycles       6 edges (r17)             6 edges, RTL and netlists
Power, workload, typical        none           26.26 / 134.14 mW         26.08 / 134.56 mW
=============================== ============== ========================= =========================

2.2 Make targets
----------------

At the head, ``make signoff`` or ``make r14-signoff`` signs off release 1.4,
and ``make r14-handoff`` writes its hand-off folder, all in
``build/botda14``. The following table lists the release's own targets.

========================= =================================================
Target                    Result
========================= =================================================
``make r14-final``,       Release 1.4's partition and top to GDS
``r14-fiber-final``       (``r14-STAGE`` and ``r14-fiber-STAGE`` for each
                          stage)
``make r14-signoff``      The sign-off command on both levels, then the
                          checks below
``make r14-checks``,      Chain balance, scan shift and flat timing in both
``r14-crossings``,        modes at three corners, shift hold at the lockup
``r14-targets``,          crossings, the layout targets and the drain
``r14-drain``             latency, with release 1.3's rules and limits
``make r14-antenna``,     The strict antenna deck, the density deck and
``r14-density``,          both levels' netlists against their RTL
``r14-equivalence``
``make r14-wide-space``   TopMetal2 space beside wide lines (TM2.bR) on the
                          top's GDS
``make r14-handoff``      Release 1.4's hand-off folder, after its sign-off
``make r14-pictures``     The pictures of release 1.4
``make r14-boundary``     The boundary files, from a build of commit
                          f7941c8 (``BOUNDARY_BUILD``)
========================= =================================================

3 Release 2.1, 115 MHz
======================

Release 2.1 took the place of release 2.0 as the 115 MHz grade's newest
release, with the same function at the ports, the same ports, pin shapes,
pin order and outlines, and the same locked limits, on new base layers at
both levels (implementation plan, section 15; run r18). Its commit is
56b625a.

* The configuration parser's 64 x 16 packet buffer clocks each byte of a
  word through a clock gate (128 gates of 8 flops, ``rtl/grade115``) in
  place of hold multiplexers. A proof equates the parser with release
  2.0's at its ports from reset, and a unit bench compares both on every
  cycle.
* Neighbouring SRAM pins tied to one level share a tie cell (1,038 to 166
  in the partition, 504 to 88 in the top), and the grade synthesizes at
  high effort.
* The word gates stand at their registers and drive them through one leaf
  buffer each. The partition's sum bank read registers get leaf drivers one
  size smaller, since the grade's tree clocked them close to their SRAM.
  The top is placed at a density of 0.80, and its delay chains take up to
  eight buffers for the partition's later clock.
* The partition's utilization is 51.3% (53.0% in release 2.0) and the strip
  draws 140.23 mW at the workload (148.71 mW), with flat setup +0.185 ns
  and hold +0.116 ns.

Both levels gave SIGNOFF PASS under the locked 115 MHz limits with the
release bars (run r18), and again in one clean, uninterrupted release run
at commit 78d9e8c with the same figures and GDS (run r19). Section 1.1
gives the release's figures beside release 2.2's. Release 2.1 builds at
commit f7941c8.

.. image:: images/botda21_scan_clock.png
   :width: 700
   :alt: Release 2.1 scan segments, runs, latches and the spine's clock taps

The picture shows release 2.1's scan runs and clock taps (``make
g115-pictures``), drawn as release 1.3's.

4 Release 2.0, 115 MHz
======================

Release 2.0, the 115 MHz grade, is commit 4bf0ab7, which run r17 built from a
clean clone with ``make signoff`` and the release bars. It builds release
1.2's function, ``FORMAT`` included, at 8.6957 ns with new base layers at
both levels (implementation plan, sections 5.3, 6.2, 7.5 and 14):

* The grade's changed units are readable RTL in ``rtl/grade115``, listed by
  its own design descriptions: ``FORMAT`` in the partition's base layers,
  and a radix-8 ratio divider that chooses each 3-bit digit against the
  divisor's multiples at the restoring divider's cycle count, proved equal
  to it for every valid bin. The fitter keeps 8 cycles a bin.
* Release 1.3's layouts timed flat at 8.6957 ns missed by 0.318 ns (the
  ``FORMAT`` path of the metal fix) and 0.253 ns (the ratio divider). The
  grade closes with +0.171 ns flat at the slow corner, and the partition
  and top sign off at +0.246 and +1.224 ns.
* The drain keeps its six edges from an outer partition's SRAM read to the
  fitter, which a check of the project's own counts on the RTL and both
  routed netlists.
* The partition's chain port buffers stand at their pins, and its reset
  synchronizer at the root of its reset tree, without the five repair
  buffers of releases 1.1 to 1.3.
* A shot covers about 3.56 km and a bin about 7.0 m in this grade
  (interface specification, section 9).

Both levels gave SIGNOFF PASS with the release bars under the locked 115
MHz limits, the partition's boundary frozen against release 1.2's and the
top's against release 1.3's. Flat timing closes in both modes at three
corners. ``make g115-handoff`` built its hand-off folder in the same clone
(31 files), whose constraints read alone match sign-off's slacks within 6
ps. The figures for release 2.0 come from run r17. The commits after
4bf0ab7 add documents and run records, and leave the layouts unchanged.

Closed by release 2.0:

* Release 2.0 signs off the 115 MHz grade with the release bars, and its
  own checks pass: flat timing in both modes at three corners, chain
  balance (737 flops at most), scan shift through all 20 chains, shift hold
  at the 16 lockup crossings, the drain-latency check, the layout targets,
  and both routed netlists proved equal to the grade's RTL (run r17).
* The grade closes two items that releases 1.1 to 1.3 leave open: the
  partition's reset reaches its tree with no repair buffer, and no
  ``FORMAT`` path lengthened by a metal fix limits its setup.

.. image:: images/botda20_strip.png
   :width: 700
   :alt: Merged GDS of the release 2.0 strip

.. image:: images/botda20_scan_clock.png
   :width: 700
   :alt: Release 2.0 scan segments, runs, latches and the spine's clock taps

The pictures are release 2.0's merged GDS and its scan runs and clock taps
(``make g115-pictures``), drawn as release 1.3's below.

4.1 Targets and results
-----------------------

The following table gives release 2.0, the 115 MHz grade, against the
targets at 8.6957 ns and the release's own (run r17). Sign-off figures are
each level's own, the top's with the partition's views; "flat" figures time
both levels together with their extraction.

=============================== ============== ================= =================
Target                          Limit          botda_fiber       botda
=============================== ============== ================= =================
Clock period                    8.6957 ns      8.6957 ns         8.6957 ns
Fiber per shot, bin length      n/a            3.56 km, 7.0 m    3.56 km, 7.0 m
Setup, slow, 5% OCV             >= 0 ns        +0.246 ns         +1.224 ns
                                                                 (flat +0.171)
Hold, fast                      >= 0 ns        +0.107 ns         +0.129 ns
                                                                 (flat +0.079)
Hold, slow                      >= 0 ns        +0.281 ns         +0.357 ns
Chain hops, hold, fast (flat)   >= 0.35 ns     n/a               +0.438 ns
ADC and trigger input delay     3.8 ns         4.5 ns budget     3.8 ns
Stream port delays              4.8 ns         n/a               4.8 ns
Chain port budgets              n/a            4.45 ns           n/a
Utilization of the partition    52%, grade     53.0%             n/a
                                <= 54%
Insertion delay (flat)          <= 5.1 ns      1.336 ns (own)    1.966 ns
Tap arrival spread, slow (flat) <= 100 ps      n/a               6 ps
Skew, slow (flat)               <= 0.350 ns    0.180 ns (own)    0.247 ns
Spine minus partitions, mean    <= 50 ps       n/a               +29 ps
arrival, slow (flat)
Flops per scan chain            <= 769         n/a               737
Shift hold at the 16 latches    >= 0 ns        n/a               +0.170 ns (flat,
(D), fast                                                        fast), +0.195
                                                                 (sign-off)
Hold buffers                    < 10% area     1.21%             2.24%
Static IR drop per level        <= 1.5%        0.02%             0.36%
DC current density, worst       LEF limits     6.2% (Metal1)     38.6% (Metal1)
Antenna ratio, strict deck      <= 180         166.3             168.3
DRC, extra rules                0 markers      0 (own sign-off   not finished
                                               run, r17)         (r17)
Spare groups                    16 / 27        16, release 1.1's 27, release 1.1's
                                               places            places
Updates per cycle               1.0            1.0               n/a
Fit cycles per bin              <= 8.0         n/a               8.0
Drain latency                   6 cycles       6 edges, RTL and  6 edges, RTL and
                                               netlists          netlists
Power, workload, typical        none           28.86 mW          148.71 mW
Cells, synthesized              about 76,000   19,107            24,880 (101,308
                                in all                           with four
                                                                 partitions)
=============================== ============== ================= =================

The top's DRC with the kit's extra rules on this GDS is being rerun to a
verdict.

4.2 Make targets
----------------

At commit 4bf0ab7, ``make signoff`` or ``make g115-signoff`` signs off
release 2.0 and ``make g115-handoff`` writes its hand-off folder, all in
``build/g115``. The following table lists the release's own targets.

========================= =================================================
Target                    Result
========================= =================================================
``make g115-final``,      Release 2.0, the 115 MHz grade: its partition
``g115-fiber-final``      and top to GDS (``g115-STAGE`` and
                          ``g115-fiber-STAGE`` for each stage)
``make g115-signoff``     The sign-off command on both levels of release
                          2.0, then its checks below
``make g115-checks``,     Chain balance, scan shift, flat timing in both
``g115-crossings``,       modes at three corners, reset report, shift hold
``g115-targets``          at the lockup crossings and the layout targets of
                          release 2.0
``make g115-drain``       The drain-latency check on the grade's RTL and
                          routed netlists, and on a padded copy that must
                          fail
``make g115-baseline``,   Setup slack by path class at 8.6957 ns: release
``g115-classes``          1.3's layouts, then the grade's
``make g115-sram-floor``  The SRAM read floor from the slow Liberty tables
``make``                  The fitter's bench on the grade's units, and on a
``g115-fitter-bench``     broken divider that must fail
``make g115-antenna``,    The strict antenna deck, the top's extra DRC
``g115-drc-extra``,       rules, the density deck and both routed netlists
``g115-density``,         against their RTL, on release 2.0
``g115-equivalence``
``make g115-handoff``     Release 2.0's hand-off folder, after its sign-off
``make g115-pictures``    The pictures of release 2.0
========================= =================================================

5 Release 1.3, 105 MHz
======================

Release 1.3 is commit cdec69c, which run r16 built from a clean clone
with ``make signoff`` and the release bars. It keeps release 1.2's
partition byte for byte and lays out the top anew on it, with release 1.2's
ports, pin shapes, pin order and outline:

* The 20 scan chains are balanced across both levels: each partition chain
  starts with a segment of 73 or 74 spine flops, which ends in a lockup
  latch clocked by the spine, and every chain holds 732 or 734 flops, so a
  load takes 734 shift cycles where it took 1,028.
* The spine's tree hangs from two taps and is matched to the partitions'
  latency with delay chains, which the route ECO stage sizes again on
  extracted wires. In flat timing at the slow corner the spine's registers
  are clocked 2 ps before the partitions' on average (0.140 ns after in
  release 1.2), the skew is 0.270 ns (0.475) and the top's hold at the fast
  corner is +0.127 ns (+0.087).
* The south strip has repeater spans for the chains' runs, and an antenna
  diode stands under the spine's body tap drop.

Both levels gave SIGNOFF PASS with the release bars, the partition under
release 1.2's configuration and the top under its own. The figures for
release 1.3 come from run r16. The commits after cdec69c add the check
target ``make r13-targets``, documents and the run record, and leave the
layouts unchanged.

.. image:: images/botda13_strip.png
   :width: 700
   :alt: Merged GDS of the release 1.3 strip

.. image:: images/botda13_scan_clock.png
   :width: 700
   :alt: Release 1.3 scan segments, runs, latches and the spine's clock taps

The first picture is release 1.3's merged GDS (``make r13-pictures``). The
second is drawn from its final DEF: each partition's four segments and
their runs along the south strip in the partition's colour, the lockup
latches, the selects at the partitions' scan inputs, the runs' repeaters,
and the spine's clock taps, delay chains and the TopMetal1 drop in red.

Closed by release 1.3:

* Release 1.3 closes two weaknesses that releases 1.1 and 1.2 left open
  (run r16). The 20 scan chains hold 732 to 734 flops, within 0.22% of
  their mean, against 1,028 in each spine chain and 658 or 659 in each
  partition chain before, and the scan shift simulation passes through all
  20 chains of the routed netlists, latches included. The spine's mean
  clock arrival lies 2 ps from the partitions' at the slow corner in flat
  timing (limit 50 ps), where it lay 0.140 ns after them, and the flat skew
  is 0.270 ns (limit 0.350, 0.475 before).
* Release 1.3's shift-mode hold is met at each of the 16 lockup crossings
  at the slow and fast corners, from sign-off's parasitics and from flat
  timing (0.202 ns at the least, flat, fast). Flat timing closes in both
  modes at three corners, and the top's routed netlist is proved equal to
  its RTL.

5.1 Targets and results
-----------------------

The following table gives release 1.3's top, on release 1.2's partition,
against the targets of release 1.1 (section 7.1) and the release's own (run
r16). Figures that release 1.3 leaves as they were are not repeated.

=============================== ============== ================= ================
Target                          Limit          Release 1.2 top   Release 1.3 top
=============================== ============== ================= ================
Setup, slow, 5% OCV             >= 0 ns        +1.042 ns         +0.687 ns
                                               (flat +0.510)     (flat +0.510)
Hold, fast                      >= 0 ns        +0.087 ns         +0.127 ns
                                               (flat +0.107)     (flat +0.107)
Hold, slow                      >= 0 ns        +0.371 ns         +0.429 ns
Chain hops, hold, fast (flat)   >= 0.35 ns     +0.387 ns         +0.503 ns
Insertion delay (flat)          <= 5.1 ns      2.204 ns          1.996 ns
Tap arrival spread, slow (flat) <= 100 ps      2 ps              3 ps
Skew, slow (flat)               <= 0.350 ns    0.475 ns          0.270 ns
Spine minus partitions, mean    <= 50 ps       +140 ps           -2 ps
arrival, slow (flat)
Flops per scan chain            <= 769         1,028             734
Shift hold at the 16 latches    >= 0 ns        n/a               +0.202 ns (flat,
(D), fast                                                        fast), +0.210
                                                                 (sign-off)
Hold buffers                    < 10% area     2.90%             2.64%
Static IR drop, top             <= 1.5%        0.29%             0.29%
DC current density, worst       LEF limits     34.7% (Metal1)    37.7% (Metal1)
Antenna ratio, strict deck      <= 180         169.0             169.2
DRC, extra rules                0 markers      0                 0 (862 rules)
Spare groups in the top         27             27                27, same places
Power, workload, typical        none           135.06 mW         134.14 mW
=============================== ============== ================= ================

5.2 Make targets
----------------

Release 1.3 builds at commit f7941c8 with ``make signoff`` and ``make
r13-handoff`` into ``build/botda13``, with release 1.2's partition from
``build/eco``. The following table lists the release's own targets.

========================= =================================================
Target                    Result
========================= =================================================
``make r13-final``        Release 1.3's top, on release 1.2's partition
``make r13-checks``       Chain balance, scan shift and flat timing of
                          release 1.3 in both modes at three corners
``make r13-selftests``    The checks of release 1.3 on bad inputs, each of
                          which must fail
``make r13-crossings``    Shift-mode hold at the 16 lockup crossings from
                          the top's sign-off parasitics, slow and fast
``make r13-antenna``,     The strict antenna deck, the top's extra DRC
``r13-drc-extra``,        rules and the density deck on the 1.3 GDS, and
``r13-density``,          the top's routed netlist against its RTL
``r13-equivalence``
``make r13-handoff``      Release 1.3's hand-off folder, after its sign-off
                          and checks
``make r13-pictures``     The pictures of release 1.3
========================= =================================================

6 Release 1.2, 105 MHz
======================

Release 1.2 is commit ded6bb9. It adds the register ``FORMAT``, which takes
the ADC samples as offset binary, to each partition as a change in metal on
the base layers of release 1.1. Its figures come from a clean clone of that
commit built into an empty build folder (run r15): ``make signoff`` with the
release bars, which built and signed off release 1.1 as before, and then
``make eco-handoff`` with the release bars, which built release 1.2 from
release 1.1's layouts, signed off both levels of the fix and wrote the
hand-off folder. All four sign-off runs gave SIGNOFF PASS, and the
project's own checks passed on both releases' layouts. Run r14 records the
work of the fix and the sign-off runs that wrote its figures to
``runs/signoff.csv``. The commits after ded6bb9 add run records and
documents, and leave the layouts unchanged.

Release 1.2 changes only the partition's metal above its base layers (run
r14 and section 6.1):

* ``FORMAT`` at address 0x04 selects two's complement (0, the reset value)
  or offset binary (1). The interface specification gives it in sections
  4.7 and 7.1. The frozen RTL, benches and model stay as release 1.1 had
  them, and the change is a set of patches in ``eco/``, which make applies
  to a copy.
* 28 spare cells of seven groups make the register, its decode, the
  ``config_written`` term and an XOR at each of the four tap reads. No cell
  was added, removed, resized or moved, and 70 nets were rerouted on
  Metal2 to Metal4 and their vias. Metal1, Metal5, TopMetal1 and their vias
  are as release 1.1 drew them, and so are the partition's abstract and
  the top's own layout.
* The partition's setup slack at the slow corner fell from +1.116 to
  +0.630 ns, on the path from the new register through a tap read's XOR
  into the multiplier.

Closed by release 1.2:

* Release 1.2's netlist is proved equal to its synthesized netlist and to
  the patched RTL by the sign-off command, and its benches and model cover
  the register from the specification. A mutant of each new RTL line is
  caught (18 of 18, ``make eco-mutants``).

6.1 Metal fix
-------------

The fix starts from release 1.1's final partition database. An edit stage
wires spare cells found by the RTL's register names, the router completes
the touched nets with every other net held, and the grid layers are
blocked for it but for the touched nets' own wire there. The implementation
plan, section 13, gives the method, and run r14 the results. The following
table compares the partition of both releases, from the sign-off runs of
r13 and r14.

=============================== ================ ================
Figure                          Release 1.1      Release 1.2
=============================== ================ ================
Setup slack, slow               +1.116 ns        +0.630 ns
Hold slack, fast                +0.087 ns        +0.087 ns
Flat setup / hold (both levels) +0.930 / +0.108  +0.510 / +0.107
Cells added, removed, moved     n/a              0, 0, 0
Nets rerouted                   n/a              70 (bound 70)
Spare cells used                0                28 of 16 x 14
Scan flops in chains            2,633            2,634
Cell area                       357,981 um2      357,981 um2
Power                           26.24 mW         26.26 mW
Strict antenna, highest ratio   169.0            169.0
=============================== ================ ================

The picture below is the release 1.2 partition, drawn from its final DEF by
``make eco-pictures``: the spares that the fix used in dark red, the other
spares in pale red and the wire of the 70 rerouted nets in blue.

.. image:: images/botda_fiber_eco.png
   :width: 450
   :alt: Release 1.2 metal fix of botda_fiber

6.2 Make targets
----------------

Release 1.2 builds at commit f7941c8 with ``make eco-signoff`` and ``make
eco-handoff`` into ``build/eco``. The following table lists the release's
own targets.

========================= =================================================
Target                    Result
========================= =================================================
``make eco``              Release 1.2: the partition's metal fix, its final
                          database, GDS and views, and the reassembled top
``make eco-checks``       Scan shift, four-state and flat timing on the
                          release 1.2 layouts, and ``eco-leaves`` for the
                          leaves that the new register joined
``make eco-signoff``      The sign-off command on both levels of release 1.2
``make eco-handoff``      Release 1.2's hand-off folder, after its sign-off,
                          checks and density
``make eco-antenna``,     The strict antenna deck and the top's extra DRC
``eco-drc-extra-top``     rules on the release 1.2 GDS
``make eco-bench``,       Release 1.2's patched model and benches, and a
``eco-mutants``           mutant of each new RTL line
========================= =================================================

7 Release 1.1, 105 MHz
======================

Release 1.1 is commit 3a5dc82, which run r12 built from a clean clone
with ``make signoff`` and the release bars.

Release 1.1 changed the base layers of both levels and kept the RTL, ports,
outlines, constraints and H-tree of 1.0 (run r11 records the work):

* Every level holds groups of spare cells for fixes in metal: 16 groups in
  the partition and 27 in the top, 1.09% and 1.27% of each level's
  standard-cell area (section 7.2).
* Each level's synchronized reset is an 8-way buffer tree built from the
  clusters of its loads, four levels deep in the partition and five in the
  top, in place of the serial chains that repair had strung (20 and 22
  cells deep). Its latest arrival at the slow corner fell from 6.51 to
  3.97 ns in the partition and from 7.79 to 4.79 ns in the top.
* Antennas are repaired to 85% of the limit after detailed routing. The
  highest ratio under the strict deck is 169.0 at both levels, against
  199.8 in release 1.0.
* The top has an ECO stage on its routed database, which mends the slew
  misses that detailed routing leaves on nets that run round the north
  SRAM.
* ``make density`` runs the kit's own density deck on both levels' GDS and
  measures each metal's density with a short script, in place of the
  project's own density check.

.. image:: images/botda_strip.png
   :width: 700
   :alt: Merged GDS of the botda strip

The picture is the merged GDS of release 1.1, drawn by ``make pictures``:
four partition copies, each with its four sum SRAMs in two rows, two on
each side of the spine, whose result SRAMs sit at its north and south
ends.

7.1 Targets and results
-----------------------

The following table holds each target of the specification against the
figure measured, with the run that gave it. "Flat" figures come from the
project's timing of both levels together with extracted parasitics. Records
of the runs are in ``runs/``.

=============================== ============== ================= ================= =====
Target                          Limit          botda_fiber       botda             Run
=============================== ============== ================= ================= =====
Outline                         frozen         1,743,054 um2     9,322,895 um2     r12
Setup, slow, 5% OCV             >= 0 ns        +1.116 ns         +1.042 ns         r12
                                                                 (flat +0.930)
Hold, fast                      >= 0 ns        +0.087 ns         +0.087 ns         r12
                                                                 (flat +0.108)
Hold, slow                      >= 0 ns        +0.287 ns         +0.371 ns         r12
Chain hops, hold, fast (flat)   >= 0 ns        n/a               +0.386 ns         r12
ADC and trigger input delay     3.8 ns         4.5 ns budget     3.8 ns            r12
Stream port delays              4.8 ns         n/a               4.8 ns            r12
Utilization of the partition    52%            52.2% (51.6%      n/a               r12
                                               without spares)
Channels between partitions     <= 40 um       n/a               39.84 um          r12
Signal layers                   M1-M5 / TM2    M1-M5             up to TM2         r12
Insertion delay (flat)          <= 5.1 ns      n/a               2.20 ns           r12
Tap arrival spread, slow (flat) <= 100 ps      n/a               2 ps              r12
Skew (flat)                     <= 0.6 ns      0.126 ns (own)    0.476 ns          r12
Hold buffers                    < 10% area     1.34%             2.90%             r12
Static IR drop per level        <= 1.5%        0.02%             0.29%             r12
DC current density, worst       LEF limits     4.6% of limit     34.7% (Metal1)    r12
DRC, extra rules                0 markers      0                 0                 r13
Antenna ratio, strict deck      <= 180         169.0             169.0             r11
Spare cells, share of area      1 to 2%        1.09%             1.27%             r12
Updates per cycle               1.0            1.0               n/a               r12
Fit cycles per bin              <= 8.0         n/a               8.0               r12
Mutants caught, all / control   26 / 14 of 30  29 / 19, release, 30 / 20           r12
                                / 20           30 / 20 with the
                                               extra bench and
                                               the proof
Scan chains, balance per level  4 / 20, 5%     0.2%              0.0% (spine)      r12
Cells, all levels               about 76,000   17,849 (logic)    93,675            r12
=============================== ============== ================= ================= =====

The table gives release 1.1's figures. Release 1.2 changed only the
partition's metal (section 6.1).

The top's DRC with the kit's extra rules ran clean on the release 1.1 GDS
(r13), after a first attempt beside other runs ran out of memory. The
partition's record run in r13 ran its drc check with the extra rules too
(a release run leaves them out above 10,000 cells) and passed.

7.2 Spare cells
---------------

Each spare group holds two ``sg13g2_inv_1``, an ``sg13g2_inv_4``, an
``sg13g2_buf_1`` and an ``sg13g2_buf_4``, two ``sg13g2_nand2_1`` and two
``sg13g2_nor2_1``, an ``sg13g2_a21oi_1``, an ``sg13g2_mux2_1``, an
``sg13g2_xor2_1``, the design's scan flop ``sg13g2_sdfrbpq_1``, an
``sg13g2_dllrq_1`` for a lockup latch, an ``sg13g2_tiehi``, and four
``sg13g2_tielo`` that tie the group's inputs low. Every name starts with
``spare_``, then the region and the group's number. The implementation plan
derives the mix, the 200 um reach and the regions. The following table
gives the groups of release 1.1 per level and region.

=========== ===================== ====== ========== ============= ===========
Level       Region                Groups Area (um2) Share of cell Utilization
                                                    area          with /
                                                                  without
=========== ===================== ====== ========== ============= ===========
botda_fiber Logic band            16     3,890      1.09%         52.2% /
                                                                  51.6%
botda       Spine                 20     4,863      0.94%         see below
botda       North band            7      1,702      0.33%
botda       Total                 27     6,565      1.27%
=========== ===================== ====== ========== ============= ===========

The top's spine, counted from the west edge of the spine's rows to the
east, with the stretch of the north band above it, is filled to 62.4% with
the spares and to 61.7% without them.

The pictures below are drawn from the final DEF of each level by ``make
pictures``: spare groups in red and the reset tree's buffers in blue, over
the other cells in pale grey and the macros in grey. The first is the
partition, the second the top with its partitions as blocks.

.. image:: images/botda_fiber_spares.png
   :width: 450
   :alt: Spare groups and reset tree of botda_fiber

.. image:: images/botda_spares.png
   :width: 700
   :alt: Spare groups and reset tree of botda

7.3 Make targets
----------------

Release 1.1 builds at commit f7941c8 with ``make signoff-r11`` and ``make
handoff`` into ``build/botda_fiber`` and ``build/botda``. The following
table lists its own targets. ``make final-fiber``, ``make final-top`` and
``make checks`` build and check the same layouts.

========================= =================================================
Target                    Result
========================= =================================================
``make reset-report``     Each level's reset depth, arrival, recovery and
                          removal at the slow and fast corners
``make signoff-r11``      Release 1.1: every level to GDS, the sign-off
                          command and the checks of ``make checks``
``make handoff``          The hand-off folder of both levels and its
                          manifest, after ``make signoff``
``make antenna``          Antenna ratios with only large diodes counted
``make drc-extra-top``    The top's DRC with the kit's extra rules
``make density``          The kit's density deck on both levels' GDS, and
                          each metal's density and lowest and highest window
``make pictures``         Release 1.1's strip picture, drawn from the merged
                          GDS, and each level's spare groups and reset tree,
                          drawn from its DEF
========================= =================================================

8 Release 1.0, 105 MHz
======================

Release 1.0 is commit 4ac4959, which run r09 built from a clean clone with
``make signoff SIGNOFF_FLAGS=--release``. Both levels signed off at every
target.

9 Closed in releases 1.1 to 1.3
===============================

The following items were closed in releases 1.1 to 1.3.

* Both levels are signed off with the release bars and the outline goals:
  ``botda_fiber`` at 1,450.08 x 1,202.04 um and ``botda`` at 6,851.04 x
  1,360.80 um. Release 1.2 is signed off by configurations of its own
  (``signoff/botda_fiber_eco.toml`` and ``signoff/botda_eco.toml``), with
  the same locked limits, a ``[frozen]`` table against release 1.1's routed
  layouts and the goals of no cell added, removed or moved.
* Flat timing of both levels together closes in both modes at the slow,
  typical and fast corners, and the scan shift, four-state, target and
  equivalence checks pass on the layouts of both releases.
* The strict antenna deck finds no marker, and its highest ratio is 169.0
  at both levels in releases 1.1 and 1.2 and 169.2 on release 1.3's top
  (limit 180).
* The top's DRC with the kit's extra rules finds no marker on the release
  1.1 GDS (r13), on the reassembled release 1.2 GDS (r14) and on release
  1.3's GDS (r16, 862 rules, the partitions checked in their own runs).
* ``make handoff``, ``make eco-handoff`` and ``make r13-handoff`` build
  each release's hand-off folder, whose constraints read alone match
  sign-off's slacks within 1% of the period at every mode and corner (63 ps
  at most, 95 ps allowed, in all three releases). Release 1.3's adds the
  scan chain description with the lockup latches, which test generation
  needs.
