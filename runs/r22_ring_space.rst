===============================================================================
r22: TopMetal2 space between the top's rings, releases 1.4 and 2.2
===============================================================================

1 Cause and fix
===============

The top's power ring had a VDD and a VSS ring, each 10 um wide on TopMetal1
and TopMetal2, 4 um apart and 6 um outside the core. The kit's recommended
rule TM2.bR asks 5 um of space beside a TopMetal2 line wider than 5 um when
the two run side by side for more than 50 um, and the rings' TopMetal2
sides on the north and south edges run side by side for 6,808 um. A check
of the kit's rules on the tops of releases 1.4 and 2.2 built from commit
4db6c97 reported two markers on each, at (3425.52, 23.58) and (3425.52, 1337.22), the
middles of the two gaps.

The sign-off command's DRC passed on these tops, with the kit's extra rules
too on release 2.2's (run r21). The kit's own DRC deck runs TM2.bR, but it
measures the wide lines against all lines in one two-layer check, and that
check reports no space between two lines that are both wide. On a GDS of
two 10 um lines 4 um apart it gives no marker, and on a 10 um and a 3 um
line it gives one. The project's check
``scripts/wide_space.py`` therefore measures every TopMetal2 space below
5 um with a parallel run of more than 50 um and reports it when one of its
edges lies on a line wider than 5 um, with the values read from the kit's
rule table. ``make r14-wide-space`` and ``make g115-wide-space`` run it on
each release's top, and both release sign-off targets include it. The
partitions draw nothing on TopMetal2, so it does not run on them.

The rings now stand 5 um apart, and the inner ring (VSS) 5 um from the core
(``flow/botda/pdn.tcl``). The outer ring, VDD, stays where it was, so VDD's
pins are unchanged, and VSS's pins move 1 um towards the core and become
2 um shorter (integration notes, sections 5 and 14). Both grades change
alike, so either still drops into one chip floorplan. The ring script is
shared by every top that the head builds, so release 3.0's top takes the
new ring too. It was not laid out again in this run.

2 Results
=========

The check on the tops before and after the change, each built from an empty
build folder on this machine:

=================================== ============ ==================================
Top GDS                             TM2.bR       Markers
=================================== ============ ==================================
Release 1.4, commit 4db6c97         FAIL         2: 4.00 um at (3425.52, 23.58) and
                                                 (3425.52, 1337.22), over 6,808.40 um
Release 1.4, commit ec90d3b         PASS         0
Release 2.2, commit ec90d3b         PASS         0
``--fault`` GDS (five pairs)        found 2 of 2 the 10/10 um and 10/3 um pairs at 4 um
=================================== ============ ==================================

The partitions of both releases were rebuilt with the same inputs, and
release 1.4's partition GDS is the same at both commits (SHA-256
acd41cd5). The change moves no cell: every stage of release 1.4's top up to
global route reports the same figures at both commits. Detailed routing
near the ring and the hold repair differ slightly, so the routed netlists
differ (145 lines of release 1.4's) and every check of the routed tops ran
again.

3 Sign-off and checks
=====================

``runs/r22_signoff.txt`` holds the excerpts. The following runs were made
on the new layouts, each whole run alone, with ``-j 8``. The partitions'
release runs came first, since the top's LVS needs their sign-off.

========================================== ===================================================
Run                                        Verdict
========================================== ===================================================
``botda_fiber14 --release``                SIGNOFF PASS, 31 passed, record 16 of 16 (r21's)
``botda14 --record``                       SIGNOFF PASS, 31 passed, figures equal to r21's
``botda14 --release``                      SIGNOFF PASS, 32 passed
``botda_fiber_115 --release``              SIGNOFF PASS, 31 passed, record 16 of 16 (r21's)
``botda_115 --record``                     SIGNOFF PASS, 31 passed, new rows
``botda_115 --release``                    SIGNOFF PASS, 32 passed, record 16 of 16
========================================== ===================================================

A first ``botda14 --record`` run, started before the partition's run in an
empty build folder, ended its LVS with "nothing shows that this macro is
clean" for ``botda_fiber`` and was stopped. The frozen checks passed 4 of 4
with the VSS pins moved, so the ``pins`` item did not judge supply pins.

The following table compares the tops with run r21. Release 1.4's top gave
the figures that ``signoff.csv`` keeps unchanged, and its hold slack at the
slow corner reads +0.326 against +0.327 ns. Release 2.2's figures moved by
a few picoseconds, and 20 ps for the hold slack at the slow corner.

================================ ================ ================ ================ ================
Figure                           1.4, r21         1.4, r22         2.2, r21         2.2, r22
================================ ================ ================ ================ ================
Setup, slow (ns)                 +1.070           +1.070           +0.336           +0.337
Hold, fast (ns)                  +0.131           +0.131           +0.137           +0.135
Hold, slow (ns)                  +0.327           +0.326           +0.428           +0.408
Power, workload (mW)             134.56           134.56           140.95           140.93
Static IR drop                   0.29%            0.29%            0.33%            0.33%
Strict antenna ratio             169.3            169.3            170.0            168.7
Flat setup / hold (ns)           +0.951 / +0.099  +0.951 / +0.099  +0.167 / +0.102  +0.167 / +0.102
Chain hops, hold, flat (ns)      +0.420           +0.420           +0.412           +0.413
Spine minus partitions (ps)      +24              +24              +20              +18
TM2.bR markers                   2 (4db6c97)      0                not run          0
================================ ================ ================ ================ ================

The project's checks passed on both new tops: chain balance, scan shift and
flat timing in both modes at three corners, shift hold at the 16 lockup
crossings, the layout targets (hold buffers, IR drop, current density),
drain latency on the RTL and both routed netlists, and TM2.bR. For release
2.2 the path classes ran too. Both routed tops are EQUIVALENT to their RTL
with the partition's view, and the seeded fault is NOT-EQUIVALENT. The
strict antenna deck passed on all four GDS.

The top's DRC with the kit's extra rules (``make g115-drc-extra``, the
sign-off command's drc check with ``extra_rules`` on) ran 862 rules on
release 2.2's new top in 2,987 s and found no marker, with the partitions
and SRAMs as black boxes.

``make ci`` on a clean clone of df1de2c with an empty home passed 25 of 25
steps in 1,981 s (``runs/r22_ci.txt``), beside the first extra-rule DRC
run of release 2.2's top. Its tests step runs ``tests/test_wide_space.py``.

4 Not run or open
=================

* A first run of the kit's extra DRC rules on release 2.2's new top
  (``make g115-drc-extra`` with 5 cores, beside the sign-off runs and CI)
  ended in ERROR after 7,761 s ("klayout exited with -9"), while the
  kernel's log shows four KLayout processes stopped by its out-of-memory
  killer. It ran again alone with 2 cores and passed (section 3).
* ``make g115-handoff`` ran on the new layouts and gave PASS hand-off with
  31 files, its top LEF with the VSS pins of the integration notes,
  section 5, and the density deck on release 2.2's two GDS fired only
  minimum rules, as before (top TopMetal2 32.35%). ``make r14-handoff``
  and release 1.4's density decks were not run.
* The release runs used the working build, not a clean checkout.
* The RTL-level checks of release 2.2 (fitter bench, parser proof and
  bench, the control-rule fault) were not run again, since no RTL changed.
* Releases 1.0 to 1.3, 2.0 and 2.1 have the old rings and break TM2.bR by
  the same script. The check ran on none of their GDS.
* Release 3.0's top takes the new ring but was not laid out again.
* The kit's deck checks M1.e, M1.f, Mn.e and Mn.f with the same two-layer
  construction as TM2.bR. Whether it misses a pair of wide Metal1 to Metal5
  lines was not examined.
