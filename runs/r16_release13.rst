===============================================================================
r16: release 1.3, scan chains and spine clock balanced across levels
===============================================================================

1 Cause and method
==================

Two weaknesses of the top had been listed as open since releases 1.0 and
1.1, both in the top's own base layers:

* The spine's four scan chains held 1,028 flops each against 658 or 659 in
  each partition chain, so a load took 1,028 shift cycles.
* The spine's registers were clocked later than the partitions' at the slow
  corner (0.140 ns on average in flat timing of release 1.2, below), which
  raised the flat skew to 0.475 ns.

Release 1.3 revises the top's layout on release 1.2's partition, which it
takes byte for byte, and keeps release 1.2's ports, pin shapes, pin order
and outline. It has its own flow variant (``flow/botda13``), build folder
(``build/botda13``) and sign-off configuration (``signoff/botda13.toml``,
whose ``[frozen]`` start is release 1.2's top DEF). The implementation
plan gives the method: section 8.1 the chains across levels and their
lockup latches, section 5.2 the repeater spans of the chains' runs, section
6.1 the spine's two taps, delay chains and latency trim after routing, and
section 12 the diode under the body tap's drop. The design review, section
5, lists the four decisions with their tests.

Run r16 changed the following on the layout of the working checkout
(commit 48bf01f), each found by reading a result:

* The strict antenna deck read 184.8 against the target of 180, at (3,428.86,
  683.22). The router's own antenna report named the net:
  ``clk_branch_spine_out`` at 92.4% of the limit on TopMetal1 at
  ``clk_tap_spine/A``, the body tap's drop, which joins its driver only
  through TopMetal2 and which the antenna repair leaves alone as a trunk
  net. The H-tree stage now places an ``sg13g2_antennanp`` in the row
  beside the tap, with a via stack from the drop onto its pin (commit
  c657300). The router's highest share fell to 84.6%.
* The top's spare stage found the north band's stretch from this top's own
  placement, 1,800 um long, and placed 6 groups there, one fewer than
  releases 1.1 and 1.2. Release 1.3 now gives the stage release 1.1's
  stretch (commit d828b82), and the top's 27 groups stand where release 1.1
  placed them: all 513 spare cells at the same places and of the same
  cells.
* A clean build of ``make signoff`` stopped at release 1.2's top, whose
  reassembly compares release 1.1's top LEF that nothing had built. The LEF
  is now a prerequisite (commit f0d73ee).
* The equivalence of the 1.3 top's routed netlist with its RTL ended with
  no answer (control hazard at the first lockup latch). Release 1.3's job
  turns that rule off (commits 3b7a30e and 3c9e718).

2 Runs
======

All runs used four threads for layout. In the working checkout, ``make
r13-final`` built the top from synthesis to GDS (about 12 minutes), then
``make r13-checks``, ``make r13-selftests``, ``make r13-targets``, ``make
r13-equivalence``, ``make r13-pictures``, the strict antenna deck (the
command of ``make r13-antenna``) and ``make r13-density``. ``signoff run
signoff/botda13.toml -j 8 --record`` ran alone on the top and wrote the
configuration's rows in ``runs/signoff.csv`` (21.5 minutes)::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  crossings    5 of 5 items passed
    PASS  slack        45 of 45 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=5.0913e+05 wire_length_um=1.5759e+06 power_mw=134.14
      setup_slack_ns=0.6873 hold_slack_ns=0.12707 ...
    SIGNOFF PASS botda13: 31 passed; not applicable: rebuilt, faults, record

The release run of section 4 then built both levels from a clean clone.

3 Before and after
==================

Release 1.2's figures come from its sign-off runs (r14 and r15) and, for
flat timing, from ``make r13-selftests``, which times release 1.2's routed
layouts with release 1.3's limits at the slow corner, and from the same
timing session run once by hand at the fast corner (report
``build/botda13/checks/selftests/flat_release12_fast.txt``). Release 1.3's come
from the runs above. Flat figures are the project's timing of both levels
with their own extraction; sign-off figures are the top's, with the
partition's views.

=================================== ======================== ========================
Figure                              Release 1.2              Release 1.3
=================================== ======================== ========================
Flops per chain, partition chains   658, 658, 659, 659       732 (74 or 73 of the
                                                             spine, then the
                                                             partition's)
Flops per chain, spine chains       1,028                    734
Shift cycles per load               1,028 (41.1 us)          734 (29.4 us)
Lockup latches                      0                        16
Spine mean arrival, slow (flat)     2.043 ns                 1.897 ns
Partitions' mean arrival, slow      1.902 ns                 1.899 ns
(flat)
Spine minus partitions (flat)       +0.140 ns                -0.002 ns (limit 0.050)
Flat skew, slow                     0.475 ns                 0.270 ns (limit 0.350)
Tap spread, slow (flat)             2 ps                     3 ps (limit 100)
Insertion delay, slow (flat)        2.204 ns                 1.996 ns (limit 5.1)
Top hold, fast (sign-off)           +0.087 ns                +0.127 ns
Top hold, slow (sign-off)           +0.371 ns                +0.429 ns
Top setup, slow (sign-off)          +1.042 ns                +0.687 ns
Flat setup / hold, functional,      +0.510 / +0.107 ns       +0.510 / +0.107 ns
slow / fast
Chain hops, hold, fast (flat),      +0.387 ns                +0.503 ns (reserve 0.35)
lowest of 8
Flat skew, fast                     0.220 ns                 0.122 ns
Shift hold per crossing, slow /     no crossing              see section 3.1
fast
Cell area (sign-off)                516,563 um2              509,132 um2
Hold buffers                        2.90% (r12)              2.64% (1,521 cells)
Power, workload, typical            135.06 mW                134.14 mW
Static IR drop, top                 0.29%                    0.29% (3.4 mV, VDD)
DC current density, worst           34.7% (Metal1, r12)      37.7% (Metal1)
Spare groups in the top             27                       27, same places
Strict antenna deck, top            169.0                    169.2, no marker
=================================== ======================== ========================

The top's worst setup path at the slow corner is now inside the spine's
fitter, into ``u_spine.u_fitter.u_solver.u_ratio.remainder_q[8]`` (+0.687
ns); the flat setup slack of both levels together, set by the partition's
``FORMAT`` path, is unchanged at +0.510 ns. The spine's tree is shallower,
so hold at the fast corner rose from +0.087 to +0.127 ns.

The latency trim of the route ECO stage changed the body tap's chain from
one ``sg13g2_buf_8`` (31 ps late against the partitions on extracted
wires) to one ``sg13g2_buf_16`` (10 ps early), and the band tap's from
four ``sg13g2_buf_4`` (21 ps late) to ``sg13g2_buf_2`` and three
``sg13g2_buf_4`` (0 ps) (``route_trim.txt``). Flat timing after the route
then put the spine 2 ps early at the slow corner, 6 ps late at the typical
and fast ones.

3.1 Shift hold at the crossings
-------------------------------

Each latch has two hold checks in shift mode: the last spine flop into the
latch (D) and the latch through its run and select into the partition's
first scan flop (Q), a half-cycle path on the 40 ns shift clock. The
following table gives D hold from sign-off's parasitics of the top with the
partitions' views (``make r13-crossings``) and from flat timing with both
levels' extraction (``make r13-checks``). Q hold is 21.5 to 22.4 ns at the
slow corner and 20.5 to 20.9 ns at the fast one in both. All values in ns.

========================== ============= ============= ============= =============
Latch                      Sign-off slow Flat slow     Sign-off fast Flat fast
========================== ============= ============= ============= =============
``scan_lockup_u_fiber0_0`` 0.643         0.654         0.245         0.252
``scan_lockup_u_fiber0_1`` 0.646         0.643         0.251         0.250
``scan_lockup_u_fiber0_2`` 0.583         0.579         0.234         0.227
``scan_lockup_u_fiber0_3`` 0.576         0.577         0.229         0.226
``scan_lockup_u_fiber1_0`` 0.519         0.523         0.210         0.214
``scan_lockup_u_fiber1_1`` 0.565         0.538         0.267         0.230
``scan_lockup_u_fiber1_2`` 0.552         0.533         0.268         0.237
``scan_lockup_u_fiber1_3`` 0.545         0.526         0.263         0.233
``scan_lockup_u_fiber2_0`` 0.558         0.533         0.270         0.235
``scan_lockup_u_fiber2_1`` 0.546         0.522         0.277         0.239
``scan_lockup_u_fiber2_2`` 0.500         0.475         0.241         0.202
``scan_lockup_u_fiber2_3`` 0.561         0.530         0.265         0.223
``scan_lockup_u_fiber3_0`` 0.548         0.541         0.260         0.242
``scan_lockup_u_fiber3_1`` 0.517         0.498         0.257         0.229
``scan_lockup_u_fiber3_2`` 0.592         0.578         0.278         0.251
``scan_lockup_u_fiber3_3`` 0.491         0.462         0.253         0.217
========================== ============= ============= ============= =============

The latches' gates see the clock's rising edge 1.860 to 1.963 ns after the
port at the slow corner and 0.719 to 0.766 ns at the fast one (flat), on
the spine's body tap, as the launching side's flops do.

3.2 Antenna, extra DRC rules and density
----------------------------------------

The strict antenna deck (the kit's deck with diodes of 0.16 um2 or less not
counted, run by the command of ``make r13-antenna`` on two pinned cores)
ran on the release's GDS in 34.6 minutes::

    nets judged 7537461
    highest metal ratio 169.2 at (3844.94, 1064.94) against 200
    highest via ratio 1.65 at (4985.42, 855.30)
    markers none
    PASS strict antenna botda

Before the diode, the same deck read 184.8 at (3,428.86, 683.22), the body
tap's drop (an earlier run on the layout of commit 48bf01f, whose README
gives it);
the highest ratio now lies on an ordinary net, within the 85% margin of the
router's repair, and below the target of 180.

The kit's density deck and the project's density script ran on the merged
GDS in 58.6 minutes beside other runs (``make r13-density``). As in release
1.1, only minimum rules fired, and the figures are within 0.1 point of
release 1.1's on every metal (integration notes, section 12.4).

``make r13-drc-extra`` ran the sign-off command's drc check with the kit's
extra rules on release 1.3's GDS twice. The first run, beside the hand-off
build and a local CI run (under 10 GB of the machine's 47 GB in use), took
43.5 minutes; the second ran alone on the machine and took 40.2 minutes.
Both found nothing::

    gds/wires | 0 shapes of the database are missing from the GDS
    gds/cells | 0 cells differ between the GDS and the database
    deck | ran 862 KLayout rules; markers in .../botda13_drc_extra/drc
    PASS  drc          3 of 3 items passed, 2401 s

The partition and the SRAMs are black boxes in that run. The partition's
GDS is release 1.2's, whose extra-rule DRC ran clean in r14.

4 Release run
=============

A clean clone of commit cdec69c, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--release`` in 59.7 minutes at four threads a layout
stage. It built release 1.1's partition and top, release 1.2's metal fix
and reassembled top, and release 1.3's top, signed off release 1.2's
partition under its own configuration and release 1.3's top under
``botda13`` with the release bars, and ran release 1.3's checks and
self-tests (``runs/r16_release_signoff.txt``)::

    PASS  frozen       8 of 8 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS botda_fiber_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS botda13: 32 passed; not applicable: rebuilt, faults
    CHAIN BALANCE PASS
    SCAN SHIFT PASS
    FLAT TIMING PASS (six runs: func and shift at slow, typical and fast)

Every stage repeats exactly at a fixed thread count. The clone's GDS files
are those of the working checkout and of the earlier releases, by SHA-256:

=============================== ==========
GDS                             SHA-256
=============================== ==========
Release 1.1 partition           81f43c9d
Release 1.1 top                 614d0337
Release 1.2 partition           cf698167
Release 1.2 top                 cf8de7a2
Release 1.3 top                 f992634e
=============================== ==========

So the partition of release 1.3 is release 1.2's byte for byte, releases
1.1 and 1.2 still build from the head with the same GDS as runs r12 and
r15, and the working checkout's antenna, density, extra-rule DRC,
crossing and equivalence runs of this record ran on the release's GDS and
netlist. The clone's flat timing reports equal the working checkout's. The
commits after cdec69c add ``make r13-targets``, documents and this record,
and leave the layouts unchanged.

In the same clone, ``make r13-handoff`` then built release 1.3's hand-off
folder, ``build/botda13/handoff`` (30 files, manifest of release 1.3 at
commit cdec69c), with the density figures of the working checkout's run on
the same GDS. Its constraints read alone, with the folder's netlists and
SPEF, gave each slack within the allowance of sign-off's; the top's lines::

    botda        func   slow   setup     0.6859    0.6873  -0.0014   0.0952  pass
    botda        func   fast   hold      0.1239    0.1271  -0.0032   0.0952  pass
    botda        shift  slow   hold      0.4232    0.4697  -0.0465   0.4000  pass
    botda        shift  fast   hold      0.1239    0.1271  -0.0032   0.4000  pass
    30 files in build/botda13/handoff, commit cdec69cd0e13
    PASS hand-off

5 Checks that fail on bad inputs
================================

``make r13-selftests`` ran each new check on an input that must fail, and
each did:

* the chain balance check's tests on generated chain records
  (``tests/test_chain_balance.py``, 9 passed);
* the scan shift with one lockup latch held closed, which stopped its
  chain (``SCAN SHIFT FAIL (2 missed)``);
* flat timing with a latch pattern that matches no cell, which stops the
  timer (``FLAT TIMING FAIL (no lockup latch matches scan_lockup_absent_*)``);
* release 1.2's layouts timed with release 1.3's limits, which missed the
  latency match and the skew: ``mean arrival difference 0.140 ns (limit
  0.050) ... MISSED``, ``FLAT TIMING FAIL (2 missed)``.

The equivalence of the 1.3 top ran once more on a copy of the netlist with
one AND gate turned into an OR gate, and ended NOT-EQUIVALENT.

6 Not checked
=============

* The equivalence proof of the 1.3 top runs with the control rule off, so
  glitches on clocks and resets and clock crossings go unchecked by it.
  Sign-off's own equiv and rtl checks passed on the same netlist.
* Release 1.2's fast-corner flat figures come from a session run by hand,
  which no make target repeats.
* No automatic test pattern generation was run on the chain description;
  the scan shift simulation is the test of the chains.
* Metal fill, the partition's reset repair buffers, the partition's +0.630
  ns setup path of the ``FORMAT`` fix and the south edge without spare
  groups stay open, as the README lists.
