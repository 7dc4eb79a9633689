===============================================================================
r09: release 1.0, both levels from a clean checkout
===============================================================================

1 Run
=====

A clean clone of commit 4ac4959 was built into an empty build folder with
``make signoff SIGNOFF_FLAGS=--release``: both levels from their RTL to GDS,
the sign-off command with the release bars on the partition and then on the
top, and the project's own checks. ``make handoff`` followed in the same
clone.

The first call asked for ``--release --record`` together. It built the
partition from the empty folder in 1.5 minutes and then stopped, because
the command refuses the pair: CI and releases compare with the record, so
it must be written in a run of its own. The second call, with ``--release``
alone, found the partition's stages up to date by their content, built the
top, and ran both sign-offs and the checks in 26 minutes. Its record check
compared every figure with ``runs/signoff.csv``. The hand-off took 4
minutes.

2 Results
=========

Both levels passed with the release bars, and so did every own check.

::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS botda_fiber: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 754 s
    PASS  lvs          11 of 11 items passed, 781 s
    PASS  drc          3 of 3 items passed, 808 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS botda: 31 passed; not applicable: frozen, rebuilt, faults

    SCAN SHIFT PASS (both levels, 20 chains)
    XCHECK PASS: botda_fiber control outputs known for 400 cycles (RTL and netlist)
    XCHECK PASS: botda control outputs known for 400 cycles
    FLAT TIMING PASS (both modes, slow, typical and fast)
    TARGETS UTILIZATION, CHANNELS, HOLD, IR and CURRENT PASS

    28 files in build/handoff, commit 4ac495908832
    PASS hand-off

Every check line and note that the command printed for both levels is
kept in ``r09_release_signoff.txt``, and the hand-off's table of 24 slack
pairs in ``r09_handoff_timing.txt``.

Every figure that the command records equals the one in ``runs/signoff.csv``
from r05 and r07, so the file was not written again. The GDS files are
byte for byte those of r08, on which the kit's extra rules and the strict
antenna deck ran clean: SHA-256 ``301b9200`` for the top (its dates cleared
since commit ca6e54a) and ``8c10b12b`` for the partition.

The following table gives the main figures of release 1.0.

=================================== =================== ===================
Figure                              botda_fiber         botda
=================================== =================== ===================
Die area (goal)                     1,743,054 um2       9,322,895 um2
Setup slack, slow                   +0.975 ns           +1.155 ns
Hold slack, fast / slow             +0.084 / +0.258 ns  +0.128 / +0.321 ns
Flat setup / hold                   n/a                 +0.850 / +0.089 ns
Flat chain hops, hold, fast         n/a                 +0.501 ns
Flat ADC pin registers, hold, fast  n/a                 +0.432 ns
Flat insertion, slow / typ / fast   n/a                 2.191 / 1.328 /
                                                        0.858 ns
Flat skew, slow / typ / fast        n/a                 0.350 / 0.200 /
                                                        0.129 ns
Mutants, all / control (release)    29 / 19 of 30 / 20  30 / 20
Power at the workload               25.8 mW             133.05 mW
Static IR drop                      0.02%               0.28%
Hand-off slack difference, largest  23 ps               5 ps
=================================== =================== ===================

3 Not checked or open
=====================

At the release, the command counts the design's own bench alone for
mutants. The partition's two survivors are the bank-2 read enable, caught
by the extra bench's sum bank monitor outside the release count, and the
header flag's lost reset, which the formal proof in CI shows changes no pin
and which the command does not read.

The command's rtl check noted that 158 of 9,216 compare points of the
partition and 182 of 13,254 of the top rest on 20,000 random cycles rather
than a proof (FFT and fitter products). The partition's placed netlist is
proved equal to its RTL by the equivalence step of CI.

The release leaves the kit's extra DRC rules out of the top (over 10,000
cells). They ran clean on the same GDS in r08. Metal density was not
checked, and the integration notes give every layer's figure for the
chip's fill.
