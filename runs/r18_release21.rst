===============================================================================
r18: release 2.1, area and power recovery of the 115 MHz grade
===============================================================================

1 Cause and method
==================

Release 2.0 (commit 4bf0ab7, run r17) filled its partition to 53.0% where
the requirements fix 52%, and the strip drew 148.71 mW at the workload.
Release 2.1 recovers area and power with the same function at the ports,
the same ports, pin shapes, pin order and outlines, and the locked limits
``botda_fiber_115`` and ``botda_115``, on new base layers at both levels.
The implementation plan, section 15, gives the measured starting point, the
changes with their expected savings, the power target of at most 143.0 mW
and the layout steps. The design review, section 7, lists the findings
GS-1 to GS-9 with their tests.

2 Release 2.0's extra-rule DRC
==============================

The top's DRC with the kit's extra rules had no verdict in run r17. It ran
again in a checkout of commit 4bf0ab7 (``make g115-drc-extra
DRC_EXTRA_CORES=6``, pinned to cores 9 to 14 beside this job's layout runs
on other cores) on release 2.0's GDS (SHA-256 cd1615ca, unchanged) and
passed in 3,009 s: 862 KLayout rules, 0 markers
(``runs/r18_release20_drc_extra.txt``). Nothing in release 2.0 needs a fix
for it, and its GDS is not changed.

3 Changes and what each gained
==============================

All layout runs used four threads a stage in the working checkout. Each
change below was judged at global route first, then carried to GDS.

=================================== ============================== ==============================
Change                              Expected (plan, section 15.2)  Measured
=================================== ============================== ==============================
Word clock gates on the packet      about 5.5 mW in the spine,     0.583 mW in ``u_axis_rx``
buffer (128 gates of 8 flops)       14,600 um2 of multiplexers     (5.397 mW in 2.0), top
                                                                   cell area 505,779 um2
                                                                   (529,707 in 2.0)
Shared SRAM ties (8 pins within     about 6,300 um2 in the         1,038 to 166 ties in the
50 um a cell)                       partition, 3,000 in the top    partition (872 x 7.26 =
                                                                   6,330 um2), 504 to 88 in the
                                                                   top (3,020 um2)
Synthesis at high effort            4,300 um2 by the estimate      synthesized cells 19,107 to
                                                                   18,739 (partition) and
                                                                   24,880 to 21,962 (top)
Partition, all together             utilization 51.4% at global    51.3% final, cell area
                                    route                          351,910 um2 (363,548 in 2.0),
                                                                   28.42 mW (28.86 in 2.0)
=================================== ============================== ==============================

The FFT twiddle was studied and left as it is: alone at 8.6957 ns its three
table multipliers synthesize to 36,157 um2 and eight constant products
chosen by the branch index to 51,641 um2. Sizing recovery was not taken,
because 99% of the partition's logic area is at the smallest drive.

Four faults of the first layouts were each fixed at its cause (plan,
section 15.3):

* The repair after placement gave each shared tie pin its own cell again
  (872 cells added back). The shared nets are now kept whole.
* The word gates stood a median 80 um and up to 525 um from their
  registers, and with trees of their own they got two to six buffers each;
  the spine's skew at global route was 0.46 ns. The gates now move to
  their registers after scan stitching (152 gates, 9,720 um in all). The
  first full layout let each word gate drive its 8 registers alone, and the
  top's first sign-off failed its clocks check: ``slew/func/typ_1p20V_25C:
  258.54 ps (at most 150)``, 608 of 4,212 pins over. Each word gate now
  drives its registers through one ``sg13g2_buf_4`` at the gate, and the
  tree builder builds 25 gated nets and takes the 128 word gates as
  sinks.
* The grade's partition is clocked later than release 2.0's (mean 1.63 ns
  against 1.20 ns at the slow corner, with 507 clock buffers in place of
  712). Four delay buffers left the band's registers 0.30 ns early, so the
  grade's chains hold up to 8 buffers, and the trim after routing sizes
  the last four of a chain (the first try, sizing all eight, was stopped
  after half an hour of its 65,536 trials). The trim kept ``buf_2 buf_8
  buf_8 buf_8 buf_16`` at the spine's tap (-0.027 ns) and ``buf_4 x5 buf_8
  buf_4 buf_16`` at the band's (-0.001 ns).
* The partition's tree clocked the sum banks' read registers only 0.04 to
  0.08 ns after their SRAM, and the read closed at +0.170 ns flat. A
  buffer on their leaves clocked them 0.15 ns later and raised the flat
  skew to 0.396 ns, and a tree built without regard to the data paths
  clocked the partition at 2.19 ns with 0.55 ns of internal skew; both
  were dropped. The 25 leaf drivers of those registers are now one size
  smaller, and the read closes at +0.185 ns flat.

The top's placement density was chosen from global routes at 0.72, 0.76
and 0.80, which left 271, 284 and 184 gcells over capacity in the two
channels beside the north SRAM (plan, section 15.3). The top is placed at
0.80.

4 Release 2.0 against release 2.1
=================================

Figures of 2.0 are run r17's. Figures of 2.1 come from the working
checkout at commit 56b625a, whose layouts the release run of section 6
built again byte for byte. "Flat" figures come from the project's timing of
both levels with extracted parasitics (``make g115-checks``).

=================================== ======================== ========================
Figure                              Release 2.0 (r17)        Release 2.1 (r18)
=================================== ======================== ========================
Setup, partition / top (sign-off)   +0.246 / +1.224 ns       +0.178 / +0.353 ns
Hold, fast, partition / top         +0.107 / +0.129 ns       +0.095 / +0.151 ns
(sign-off)
Setup, flat, slow                   +0.171 ns                +0.185 ns
Hold, flat, fast                    +0.079 ns                +0.116 ns
Chain hops, hold, fast (flat)       +0.438 ns                +0.426 ns (reserve 0.35)
Shift hold at the 16 latches (D),   +0.170 / +0.195 ns       +0.185 / +0.185 ns
fast, flat / sign-off
Synthesized cells, partition / top  19,107 / 24,880          18,739 / 21,962
Cell area, partition / top          363,548 / 529,707 um2    351,910 / 505,779 um2
Partition utilization               53.0%                    51.3% (at most 52.0%)
Hold buffers, partition / top       1.21% / 2.24%            1.45% / 3.22%
Power, workload, typical            28.86 / 148.71 mW        28.42 / 140.23 mW
(partition / strip)
Static IR drop, partition / top     0.02% / 0.36%            0.02% / 0.32%
DC current density, worst           6.2% / 38.6% (Metal1)    5.6% / 39.4% (Metal1)
Spine minus partitions, mean, slow  +0.029 ns                +0.005 ns (limit 0.050)
Flat skew, slow                     0.247 ns                 0.177 ns (limit 0.350)
Tap spread, slow                    6 ps                     9 ps (limit 100)
Insertion delay, slow               1.966 ns                 2.396 ns (limit 5.1)
Flops per chain, most               737                      737 (limit 769)
Drain latency                       6 edges                  6 edges (RTL and routed
                                                             netlists)
Fit cycles per bin                  8.0                      8.0
Spare groups, partition / top       16 / 27, none used       16 / 27, none used
Strict antenna, partition / top     166.3 / 168.3            168.5 / 168.3
DRC, extra rules, partition / top   0 / 0 (r18)              0 / 0 (862 rules)
=================================== ======================== ========================

Path classes within 0.5 ns of a setup miss, flat at the slow corner
(``make g115-classes``):

=============================================== ======================== ========================
Class (start to end)                            Release 2.0 (r17)        Release 2.1 (r18)
=============================================== ======================== ========================
Sum bank read, SRAM to ``read_data_q`` (512)    +0.245 ns                +0.185 ns
FIR to FFT twiddle, ``branch_*`` to ``z_re``    +0.171 ns                +0.191 ns
FIR to FFT twiddle, ``branch_*`` to ``z_im``    above +0.171 ns          +0.234 ns
``u_ratio`` ``remainder_q``                     +1.116 ns                +0.268 ns
Fitter, ``done_q`` to ``u_position``            not listed               +0.253 ns
=============================================== ======================== ========================

The unit table (``make g115-unit-table``, ``runs/r18_unit_table.rst``,
generated by ``scripts/unit_table.py``) gives both releases by unit, group
and clock domain. Its main rows, at the workload, typical corner:

=================================== ============== ============== ==========
Row                                 Release 2.0    Release 2.1    Difference
=================================== ============== ============== ==========
Partition, all                      28.863 mW      28.425 mW      -0.438
Partition, clock tree               4.221 mW       4.105 mW       -0.116
Partition, ``u_fft``                8.899 mW       8.758 mW       -0.142
Partition, ties (cells)             1,034          162            -872
Spine, ``u_axis_rx``                5.397 mW       0.583 mW       -4.814
Spine, ``u_axis_rx`` area           97,669 um2     86,416 um2     -11,253
Top, clock tree                     8.725 mW       7.184 mW       -1.541
Top, registers                      18.745 mW      13.637 mW      -5.108
Top, logic area                     209,736 um2    183,726 um2    -26,009
Top, hold buffers (cells)           1,363          1,898          +535
Strip                               148.709 mW     140.226 mW     -8.483
=================================== ============== ============== ==========

In release 2.1's spine the 128 word gates' domains draw 0.008 mW in their
1,024 registers and 0.220 mW in their gates and leaf buffers, the fitter's
domain 10.858 mW and the root domain 9.949 mW. The measured saving, 8.48
mW (5.7%), is above the plan's 5.5 mW from the spine and 0.2 mW a
partition: the spine's clock tree lost more than the word gates' leaves
alone (1.54 mW), and each partition gave 0.44 mW.

5 Proofs, benches and mutants
=============================

The parser is the only unit whose RTL changed. Its proof against release
2.0's parser (``make g115-parser-proof``, SymbiYosys with yices, the gate
modelled as a clock enable) ended::

    proof: summary: engine_0 (smtbmc yices) returned pass for induction
    proof: DONE (PASS, rc=0)                                  14 s
    broken_enable/proof: DONE (FAIL, rc=2)   counterexample from reset, step 10
    broken_marker/proof: DONE (FAIL, rc=2)   counterexample from reset, step 4

The unit bench (``make g115-parser-bench``, ``tests/parser/parser_tb.sv``)
runs release 2.0's and 2.1's parsers side by side from reset over 14,445
cycles and 407 packets, 286 of them bad, and compares every output on
every cycle: 19,038 checks passed in Verilator and in the simulator, and
the copy with a wrong enable failed at cycle 362 in both.

The gates' mutants (``make g115-gate-mutants``) ran through the locked top
bench, each until one of its tests failed, and through the unit bench:

============ =============== =============== ================
Mutant       Top bench       Unit bench only Survived
============ =============== =============== ================
Stuck-at-0   122             6               0
Stuck-at-1   128             0               0
Inverted     128             0               0
============ =============== =============== ================

The top bench leaves gates 65, 67, 94, 96, 125 and 127 (the high bytes of
words 32, 33, 62 and 63 and the low bytes of words 47 and 48): the locked
cases' only packet to words 32 to 63 writes zero bytes there, the reset
value that a gate that never opens keeps. The check reports ``GATE MUTANTS
FAIL: 6 stuck-at-0 survivors`` and stays a listed miss. No stuck-at-1
mutant survived, so none needed a proof of no effect.

The locked benches and case files passed unchanged on 2.1's RTL in both
sign-off runs (bench, coverage and mutants with the release bars in the
release run of section 6).

Equivalence (``make g115-equivalence``, ``make
g115-equivalence-control-fault``):

=================================== =============== ======================================
Proof                               Control rule    Verdict
=================================== =============== ======================================
Partition synthesis against RTL     on              EQUIVALENT
Partition routed netlist            on              INCONCLUSIVE (exit 2): "control-hazard
                                                    u_regs.shots_q[10]$_DFFE_PP1P_ has no
                                                    partner of its own in the golden"; the
                                                    placed netlist ends the same
Partition routed netlist            off             EQUIVALENT
Top routed netlist                  off             EQUIVALENT
Top, one AND turned into an OR      off             NOT-EQUIVALENT (exit 1), as it must
Top routed netlist                  on              INCONCLUSIVE (exit 2): "control-hazard
                                                    scan_lockup_u_fiber0_0 has no partner of
                                                    its own in the golden"
Spine synthesis (153 gates)         on              EQUIVALENT
Spine, word 0's gate on word 1's    on              NOT-EQUIVALENT (exit 1)
decode; two gated clocks swapped
=================================== =============== ======================================

The partition's hazard is on a preset register that layout leaves as
synthesis built it; it was not found why the checker pairs it in the
synthesized netlist and not in the placed one, so the layout's proof keeps
the rule off and the item stays open.


6 Release run
=============

A clean clone of commit 2664748, with an empty build folder and an empty
HOME, ran ``make signoff SIGNOFF_FLAGS=--release`` at four threads a
layout stage from 07:12. It built releases 1.1 and 1.2 and signed off
release 1.2's partition and release 1.3's top (``botda_fiber_eco``: 31
passed, ``botda13``: 32 passed), then built release 2.1's partition. That
partition's sign-off with the release bars failed only its record check,
because the head's ``runs/signoff.csv`` still held release 2.0's rows.
Meanwhile the working checkout's own top sign-off had failed its clocks
check (section 3), so the clone was brought to the commits that followed
by ``git pull`` (no local change), and the stages whose inputs changed ran
again in it:

* at commit 5587e6b, with the partition's rows of its own ``--record``
  run: ``make g115-signoff-fiber SIGNOFF_FLAGS=--release`` and then ``make
  g115-final``, which built the top from its floorplan with the word gates'
  leaf buffers;
* at commit 56b625a, with the top's rows: ``signoff run
  signoff/botda_115.toml --release`` and the rest of ``make g115-signoff``
  (``g115-crossings g115-drain g115-targets g115-classes g115-baseline
  g115-fitter-bench g115-parser-proof g115-parser-bench
  g115-equivalence-control-fault``).

The verdicts (``runs/r18_release_signoff.txt``)::

    SIGNOFF PASS botda_fiber_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS botda13: 32 passed; not applicable: rebuilt, faults
    PASS  frozen       4 of 4 items passed
    PASS  drc          3 of 3 items passed, 644 s
    PASS  record       16 of 16 items passed
    SIGNOFF PASS botda_fiber_115: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS botda_115: 32 passed; not applicable: rebuilt, faults
    CHAIN BALANCE PASS, SCAN SHIFT PASS, FLAT TIMING PASS, CROSSING HOLD PASS
    u_fiber0  PASS  6 edges on 128 paths; u_fiber3  PASS  6 edges on 128 paths
    TARGETS UTILIZATION, CHANNELS, HOLD, IR and CURRENT PASS
    proof: DONE (PASS, rc=0); both broken copies DONE (FAIL, rc=2)
    unit bench 19,038 passed; broken copy exit 1 in both simulators
    spine with the control rule on EQUIVALENT; GATE and GCLK NOT-EQUIVALENT

The partition's drc check runs the kit's extra rules. The top's DRC with
the extra rules ran in a run of its own in the working checkout on the same
GDS (``make g115-drc-extra``): 862 rules, 0 markers, 2,495 s.

The clone's GDS files are the working checkout's by SHA-256, and releases
1.1 to 1.3 are unchanged by the head:

=============================== ==========
GDS                             SHA-256
=============================== ==========
Release 1.1 partition           81f43c9d
Release 1.1 top                 614d0337
Release 1.2 partition           cf698167
Release 1.2 top                 cf8de7a2
Release 1.3 top                 f992634e
Release 2.1 partition           1837f56e
Release 2.1 top                 5e2def42
=============================== ==========

``make g115-handoff`` built release 2.1's hand-off in the working checkout
(rc 0).

7 CI
====

A local ``.ci/run`` on a clean clone of commit 0718bee with an empty HOME
ran 20 steps: 19 passed and ``g115-flow`` failed. Its floorplan check
reads the partition's utilization at global placement against the band of
49 to 55% set at the RTL freeze, and release 2.1's smaller partition gives
48.6% there. The band was not moved for the grade, so the step stays a
listed miss. Step times were not recorded, because the run shared the
machine with the hand-off's density deck.

8 Checks that fail on bad inputs
================================

* ``make g115-parser-proof``: a gate enabled at the wrong index and a
  changed header marker each end with a counterexample from reset.
* ``make g115-parser-bench``: a copy with word 5's high-byte gate enabled
  at index 6 fails at cycle 362 in both simulators.
* ``make g115-gate-mutants``: on an idle case with no packet all 384
  mutants survive and the check fails.
* ``make g115-equivalence-control-fault``: word 0's low gate enabled by
  word 1's decode, and two gated clocks swapped, each end NOT-EQUIVALENT.
* ``scripts/unit_table.py``: a power table cut mid-line or at a line end,
  and a missing file, each end with an error (``tests/test_unit_table.py``).

9 Not checked
=============

* Six stuck-at-0 word gate mutants survive the locked top bench (section
  5); the parser's unit bench kills them.
* The routed top's equivalence proof runs with the control rule off; with
  it on the checker stops on the lockup latches (section 5).
* The placed and routed partition's proof runs with the control rule off;
  with it on the checker finds no partner for ``u_regs.shots_q[10]``
  (section 5). The cause was not found.
* The unit table's 2.0 side reads files copied from release 2.0's build
  and sign-off runs, which the head does not rebuild.
* Scan mode (``test_mode`` high) is not exercised by the parser's proof or
  unit bench, and the gates' glitches are covered only by the spine's
  synthesis-level proof with the control rule on.
* The kit gives no cycle time for either SRAM, so none is checked.
* No automatic test pattern generation was run.
* Metal fill and the south edge without spare groups stay open, as the
  README lists.
