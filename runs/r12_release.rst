===============================================================================
r12: release 1.1, both levels from a clean checkout
===============================================================================

1 Run
=====

A clean clone of commit 3a5dc82 was built into an empty build folder with
``make signoff SIGNOFF_FLAGS=--release``: both levels from their RTL to GDS,
with the spare, reset-tree, antenna and ECO stages of r11, the sign-off
command with the release bars on the partition and then on the top, and the
project's own checks. The run took 24 minutes.

The clone's layouts are byte for byte those of r11 (SHA-256 ``81f43c9d`` for
the partition's GDS and ``614d0337`` for the top's), because every stage
repeats exactly at a fixed thread count. The strict antenna deck and the
kit's density deck of r11 and of ``make density`` therefore ran on the
release's GDS.

2 Results
=========

Both levels passed with the release bars, and so did every own check. The
record check passed 16 of 16 at both levels against the figures of release
1.0, which the next run (r13) wrote again.

::

    PASS  mutants      2 of 2 items passed, 240 s
            note: survivor 30 (all): rtl/fiber_accum.sv:104: u_accum.header_pending_q is never reset
            note: survivor 95 (control): rtl/fiber_accum.sv:138: 'read_bank == 2'(bank)' inverted, ...
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS botda_fiber: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 534 s
    PASS  lvs          11 of 11 items passed, 573 s
    PASS  drc          3 of 3 items passed, 590 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS botda: 31 passed; not applicable: frozen, rebuilt, faults

    SCAN SHIFT PASS (both levels, 20 chains)
    XCHECK PASS: botda_fiber control outputs known for 400 cycles (RTL and netlist)
    XCHECK PASS: botda control outputs known for 400 cycles
    FLAT TIMING PASS (both modes, slow, typical and fast)
    TARGETS UTILIZATION, CHANNELS, HOLD, IR and CURRENT PASS
    Verdict: EQUIVALENT (both routed netlists); NOT-EQUIVALENT (seeded fault)

Every check line and note that the command printed for both levels is
kept in ``r12_release_signoff.txt``. The two mutant survivors of the
partition are those of release 1.0: the bank-2 read enable is caught by the
extra bench, and the header flag's lost reset is proved to change no pin,
neither of which a release tally counts.

The following table gives the main figures against release 1.0.

=================================== ================ ================
Figure                              r09 (1.0)        r12 (1.1)
=================================== ================ ================
Partition setup, slow               +0.975 ns        +1.116 ns
Partition hold, fast / slow         +0.084 / +0.258  +0.087 / +0.287
Top setup, slow                     +1.155 ns        +1.042 ns
Top hold, fast / slow               +0.128 / +0.321  +0.087 / +0.371
Flat setup, slow                    +0.850 ns        +0.930 ns
Flat hold, fast                     +0.089 ns        +0.108 ns
Chain hops, hold, fast (flat)       +0.501 ns        +0.386 ns
Flat insertion, slow                2.191 ns         2.204 ns
Flat skew, slow / typ / fast        0.350 / 0.200 /  0.476 / 0.314 /
                                    0.129 ns         0.221 ns
Tap spread, slow                    2 ps             2 ps
Partition cell area                 353,461 um2      357,981 um2
Top cell area                       506,522 um2      516,563 um2
Power, top with partitions          133.05 mW        134.97 mW
Static IR drop, top / partition     0.28% / 0.02%    0.29% / 0.02%
Cells, all levels                   93,666           93,675
=================================== ================ ================

3 Diagnosis of what moved
=========================

The top's hold at the fast corner fell from +0.128 to +0.087 ns and the
flat skew at the slow corner rose from 0.350 to 0.476 ns. The spine's
registers now sit 0.24 ns later on average than the partitions' at the
slow corner (2.043 against 1.799 ns), where they were matched in 1.0: the
tree builder met a spine that is fuller by the spares and the reset tree,
and the spine-delay stage can only delay the spine, so it added no buffer.
Both figures stay inside their limits (0 ns and 0.6 ns), and the chain hops
keep +0.386 ns of hold slack at the fast corner.

4 Not checked here
==================

The top's DRC with the kit's extra rules was not run on these layouts
(last run: r08, release 1.0). The hand-off followed in the working
checkout, on the same layouts (r13).
