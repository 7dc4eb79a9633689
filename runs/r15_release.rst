===============================================================================
r15: release 1.2, both releases from a clean checkout
===============================================================================

1 Run
=====

A clean clone of commit ded6bb9 was built into an empty build folder in two
steps:

* ``make signoff SIGNOFF_FLAGS=--release`` built release 1.1 from its RTL
  to GDS, signed off both levels with the release bars and ran the
  project's own checks (20 minutes).
* ``make eco-handoff SIGNOFF_FLAGS=--release`` then built release 1.2 from
  release 1.1's layouts: the patched sources and their synthesis, the
  partition's metal fix, its views and the reassembled top. It ran the
  checks of the fixed layouts, the kit's density deck on both GDS files,
  the sign-off command with the release bars on ``botda_fiber_eco`` and then
  ``botda_eco``, and the hand-off (53 minutes, 31 of them in the density
  deck).

Every stage repeats exactly at a fixed thread count, so the clone's layouts
are byte for byte those of the working checkout. The GDS files of release
1.1 are ``81f43c9d`` and ``614d0337`` (SHA-256), as in r12, and those of
release 1.2 are ``cf698167`` for the partition and ``cf8de7a2`` for the
top. The strict antenna deck and the top's DRC with the kit's extra rules
of r14 therefore ran on the release's GDS.

2 Results
=========

All four sign-off runs passed with the release bars, and each record check
passed 16 of 16 against ``runs/signoff.csv``:

::

    SIGNOFF PASS botda_fiber: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS botda: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  frozen       8 of 8 items passed, 82 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS botda_fiber_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       22 of 22 items passed, 201 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS botda_eco: 32 passed; not applicable: rebuilt, faults

The project's checks passed on both releases: scan shift at both levels,
the four-state runs, flat timing in both modes at three corners, the target
checks, and the equivalence of release 1.1's routed netlists with the frozen
RTL and of release 1.2's with the patched RTL. The one ``FLAT TIMING FAIL``
line in ``r15_release_signoff.txt`` is the self-test with a missing
parasitics file, which must fail.

At both releases' partitions the mutant tally kept the same two survivors,
the header flag (proved by the project's miter) and the bank-2 read enable
(caught by the extra bench). The release bars leave the extra DRC rules out
above 10,000 cells, and r14 ran them on both levels of release 1.2.

The hand-off folder ``build/eco/handoff`` holds 28 files, and its
constraints read alone gave every slack within 63 ps of sign-off's (the
partition's typical setup, 3.102 against 3.165 ns), against 95 ps allowed.
The partition's LEF in it is release 1.1's, which the fixed abstract
compares equal to pin by pin.

3 Not run
=========

The release targets do not run the strict antenna deck or the top's DRC
with the extra rules. Both ran in r14 on the same GDS files.
