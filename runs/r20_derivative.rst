===============================================================================
r20: release 3.0, first full pass of the single-port derivative
===============================================================================

1 Cause and method
==================

The sum banks set the block's area: four two-port 1024x32 SRAMs take 61% of
each partition. Release 3.0 holds the same 131,072 bits a partition in two
single-port 1024x64 SRAMs of half the area, with release 2.1's function at
every port at 105 MHz. The interface specification, section 10, gives the
bank map and schedule, and the implementation plan, section 16, the
memories, floorplan, clock, power, test, targets and the outlines fixed at
RTL freeze. The design review, section 8, lists the faults found in the
plan (DR-25 to DR-27) with their tests. The levels are ``botda_fiber_sp``
and ``botda_sp`` under their locked limits.

All layout runs used four threads a stage in the working checkout. This
run takes both levels through a first full pass to GDS. It is not a
release: the top is not signed off, and closure and hand-off follow.

2 Function
==========

Only the accumulator and the bank wrapper are new (``rtl/sp/``). Every
other unit is release 2.1's file. The following table lists the checks on
the derivative's RTL.

========================================== ==================================== ===============================
Check                                      Result                               Seen to fail on
========================================== ==================================== ===============================
Locked partition bench, 12 runs            pass, updates a cycle 1.0            n/a (locked)
Locked top bench, 10 runs                  pass, fit cycles a bin 8.0           n/a (locked)
``make sp-compare``: 2.1's partition and   7 runs, 5,237,419 cycles, 492        the two halves of a word
the derivative, every output every cycle   windows, 0 cycles differ             swapped (318 cycles differ)
``make sp-bank-monitor`` (own monitor in   4 runs pass                          an early drain zero (read and
the partition bench)                                                            write in one cycle), a missing
                                                                                odd read (read count)
``make sp-accum-bench`` (unit bench with   8 runs pass, 43 s                    bit 62 of the sum stuck at 0,
a model of both banks)                                                          the drain zero late or skipped,
                                                                                the halves' powers swapped
Drain latency (``make sp-drain``)          6 edges on RTL and on both routed    a padded read register (7
                                           netlists, both banks of fibers 0, 3  edges, ``tests``)
Equivalence of the partition               synthesis, placement and routing     (the rule of release 1.x)
                                           EQUIVALENT with the control rule on
Sign-off mutants, partition                28 of 30                             n/a
Sign-off coverage, partition               lines 100%, branches 99.5%           n/a
========================================== ==================================== ===============================

The comparison bench found no cycle that the plan lets differ, so none is
named. Two partition mutants survived sign-off's draw. ``sum_q[62]`` stuck
at 0 needs an odd tone's sum past 2^30, which no locked case reaches; the
unit bench's large run kills it (fault (a) of ``make sp-accum-bench-fault``).
The lost reset of ``header_pending_q`` changes no pin: a proof by induction
shows it (``tests/test_mutant_proofs.py``, cases ``sp_held`` and
``sp_clocked``), and the same miter with a free grant fails. The top's draw
left two survivors in release 2.1's own units (``u_power.energy_valid``
stuck at 1, and ``u_chain.dn_pop`` stuck at 1 as a head condition), which
this run did not answer. A missing odd drain read changes no output, since
the pin register still holds the word, so only the bank monitor sees it.

3 Partition
===========

The partition is 1,018.56 x 1,202.04 um with one bank flush north-west
(R0) and one south-west (MX), and a room of 234 um east of each for the
clock and ADC pins. Its width comes from the synthesized 290,759 um2 of
cells scaled by release 2.1's growth to routing (1.245) at 52%. The first
tree spaced its trunk buffers every 160 um as release 2.1 does, which from
the north room made every path 17 cells deep (879 tree cells, 2.32 ns, 777
hold buffers). The tree builder's own spacing gave 476 cells and 1.18 ns,
and was kept. The following table compares it with release 1.3's partition
(release 1.2's layout, run r14).

=================================== ======================== ========================
Figure                              Release 1.3 (r14)        Release 3.0 (r20)
=================================== ======================== ========================
Outline, um                         1,450.08 x 1,202.04      1,018.56 x 1,202.04
Die area                            1,743,054 um2            1,224,350 um2 (-29.8%)
Synthesized / placed cells          18,552 / 22,810          18,936 / 22,410
Cell area                           357,981 um2              364,101 um2
Utilization (final)                 52.2% (r12)              52.3% (50.0% placed)
Setup, slow (sign-off)              +0.630 ns                +1.172 ns
Hold, fast (sign-off)               +0.087 ns                +0.122 ns
Flat, func, slow / fast             n/a                      setup +1.114, hold +0.131 ns
Clock latency / skew (sign-off)     1.269 / 0.131 ns         1.133 / 0.152 ns
Hold buffers                        1.34% (r12)              1.73% (547 cells)
Scan chains                         658 / 659                4 x 696
Static IR drop                      0.02%                    0.02%
DC current density, worst           4.6% (r12)               5.3% (Metal1)
Power, workload, typical            26.26 mW                 29.66 mW
of which SRAM macros                2.54 mW                  5.22 mW
Spare groups                        16                       15
Strict antenna deck, highest ratio  169.0                    164.6, no marker
=================================== ======================== ========================

The placed timing at the slow corner with scan flops, clock gates, 5% OCV
and uncertainty was +0.832 ns at global placement (the FFT's input
products), well inside 5% of the period, so no RTL path was changed. The
bank reads close at +1.04 ns.

The SRAM power doubled although the Liberty gives about the same energy for
a frame's accesses: 4 reads and 4 writes of the 1P 1024x64 (91.8 and 110.9
pJ) make 811 pJ against 857 pJ for 8 reads and 8 writes of the 2P 1024x32
(48.3 and 58.9 pJ). Sign-off puts 2.61 mW on each single-port bank and
0.63 mW on each two-port bank at the same workload. Why it weighs the
when-conditions so was not found in this run.

4 Strip
=======

The strip is 5,124.96 x 1,360.80 um, 6.974 mm2 against 9.323 mm2 (-25.2%).
Its density comes from the two channels beside the spine's north SRAM.
Global routes gave the following.

======================================== ======= ======= =======
Placement density                        0.74    0.80    0.85
======================================== ======= ======= =======
Gcells over capacity in the channels     198     405     405
Tracks over capacity in the channels     727     1,557   2,146
Cells in the north band                  2,496   2,173   1,224
Setup slack, slow, global route          +1.44   +0.62   n/a ns
======================================== ======= ======= =======

Unlike release 2.1's, this strip's north band is some 1,700 um shorter, so a
denser placement pulls the stream logic into the spine's body and sends its
port nets back up through the channels. The top is placed at 0.74.

The first layout put one packet-buffer word's registers on both sides of
the north SRAM, so its leaf gave 443 ps edges at the typical corner (limit
150 ps). Split word groups are now joined before the gates move to their
registers (``flow/botda_sp/word_place.tcl``, 10 groups, 27 registers). The
following table compares the final layout with release 1.3's strip (run
r16). Flat figures are this run's flat timing of both levels with extracted
parasitics.

=================================== ======================== ========================
Figure                              Release 1.3 (r16)        Release 3.0 (r20)
=================================== ======================== ========================
Outline, um                         6,851.04 x 1,360.80      5,124.96 x 1,360.80
Top cells / cell area               30,320 / 509,132 um2     28,704 / 508,912 um2
Flat setup, func, slow              +0.510 ns                +0.767 ns
Flat hold, func, fast               +0.107 ns                +0.131 ns
Flat setup, shift, slow             n/a                      +2.764 ns
Chain hops, hold, fast, lowest      +0.503 ns                +0.455 ns (reserve 0.35)
Insertion delay, slow (flat)        1.996 ns                 1.898 ns (limit 5.1)
Skew, slow (flat)                   0.270 ns                 0.306 ns (limit 0.350)
Spine minus partitions (flat)       -0.002 ns                +0.032 ns (limit 0.050)
Tap spread, slow (flat)             3 ps                     9 ps (limit 100)
Scan chains                         20, 734                  20, 765 to 767 (0.21%)
Hold buffers, top                   2.64%                    3.02% (1,777 cells)
Static IR drop, top                 0.29%                    0.32% (VSS) (a)
DC current density, top worst       37.7% (Metal1)           25.7% (Metal1) (a)
Spare groups, top                   27                       27 (20 spine, 4 north,
                                                             3 south edge)
Power, workload, typical            134.14 mW                143.25 mW (b)
of which macros and partitions      105.46 mW                119.06 mW
of which sequential / clock         16.81 / 7.45 mW          12.47 / 7.25 mW
of which combinational              4.43 mW                  4.48 mW
=================================== ======================== ========================

(a) From ``signoff run signoff/botda_sp.toml --only levels,power,ir`` on
the final layout (``make sp-targets SP_TOP_IR=build/signoff/botda_sp_ir/ir``).
The first layout's whole run counted the partitions from their Liberty
alone and gave 0.10% and 8.1%. (b) From the same run, where each partition
counts with the 29.66 mW of its own run. The rise of 9.1 mW over release 1.3 is the sum banks' 10.7 mW of
section 3, less the 4.3 mW that release 2.1's gated packet buffer saves in
the spine's flops.

The H-tree's taps arrive within 3 ps at their inputs, and the scan shift
runs of both levels pass with the chain record.

5 Sign-off
==========

``runs/r20_signoff.txt`` holds the excerpts. The partition's run with
``--record`` ended SIGNOFF PASS botda_fiber_sp (29 checks, GDS 30f598a0)
and wrote its rows to ``runs/signoff.csv``. The top's one whole run ended
SIGNOFF FAIL botda_sp. It started on the first layout, and the layout was
rebuilt with the word-gate fix while it ran, so the input hash in its
report (328f0675, the final GDS) does not name the GDS that its DRC read.
Its failures were:

* routing: 137 violations, among them 122 Metal4 shorts between the top's
  south wires and the partitions at y = 56.3 um. The partition's rails
  and straps reach 0.63 um past its north and south edges, and its LEF's
  blockage follows them over every south-edge Metal4 pin. The top's flow
  reads a copy of that LEF with openings in front of each pin, but sign-off
  reads the original. A partial run on the final layout still counts 108
  shorts. The cause lies in the partition's floorplan and stays open.
* drc: 8,192 ``metal1_pin`` off-grid markers inside
  ``RM_IHPSG13_1P_BLDRV``, a cell of the kit's 1P 1024x64 SRAM, whose own
  GDS holds 256 such shapes. The partition's run passes, because the SRAM
  is a listed macro there. At the top the SRAM lies inside the partition
  and its shapes are checked. The DRC ran 6,959 s against some 300 s for
  release 2.1's top. Whether this is sign-off's handling of a macro inside
  a hard block was not settled in this run, so no pending row is written.
* lvs and levels: the partition had no passing run of its own when the
  top's run started. A later ``--only levels`` run passed, and the partial
  run on the final layout passed LVS.
* clocks (the split word, fixed), exceptions (a comment of two words,
  fixed) and record (no row for ``botda_sp``).

The partial run on the final layout (``--only clocks,exceptions,routing,lvs``)
passed clocks, exceptions and lvs. The final layout has no whole sign-off
run.

6 CI
====

``make ci`` gains four steps: ``sp-bench`` (the three benches with their
broken copies), ``sp-signoff-fiber`` and ``sp-signoff-top`` (the sign-off
command's lock, design, bench, mutant and coverage items) and ``sp-flow``
(synthesis to legalized placement with equivalence, early and floorplan
checks and the turned-bank fault). A CI run on a clean clone of commit
de47aca with an empty HOME passed 24 of 24 steps in 3,186 s
(``runs/r20_ci.txt``): the four new steps took 156, 136, 372 and 156 s. It
shared the machine with the strict antenna deck on three cores, so its
times are not those of a run alone. An earlier CI run, on a commit before
the top's files were in, failed ``sp-signoff-top`` for the missing
``flow/botda_sp/config.mk`` and ``constraints/botda_sp.sdc``. CI now takes
53 minutes against its aim of 20.

7 Unchecked and open
====================

* The top is not signed off: routing (the partition LEF's blockage past
  its edges) and the SRAM's off-grid pin shapes stay open, and the final
  layout has had no whole run and no ``--record`` run.
* The partition has 15 spare groups, not 16: the reach rule gives 5 x 3 on
  the narrower band, and the rooms east of the banks, which hold logic, lie
  beyond a group's reach.
* The sum banks' sign-off power is twice release 1.3's with no cause found
  (section 3).
* The strict antenna deck passed on the partition's GDS (highest metal
  ratio 164.6 against 200, via 1.40, no marker, 15 minutes). On the top's
  GDS it was stopped unfinished after about 25 minutes to free the cores
  for the top's power run, so the top has no strict antenna figure.
* Not run: the kit's extra DRC rules on the top, the density deck, timing
  views for hand-off, the unit table, ATPG and metal fill. The interface
  specification and the integration notes do not yet tell release 3.0's
  views apart; that belongs to the hand-off.
* The partition's tree builder reports 205 ps of tree skew and still
  reports that it meets its 150 ps bound, which was not explained.
* Both banks are written at address 0 in every cycle while the reset is
  held, since the clear flag is set by the reset, as in release 2.1. The
  specification does not cover it and nothing was changed.
