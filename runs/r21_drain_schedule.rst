===============================================================================
r21: drain schedule repair, releases 1.4 and 2.2, release 3.0 again
===============================================================================

1 Cause and fix
===============

The spine's drain scheduler set ``drain_busy_q`` when a fiber accepted its
drain command and cleared it only on that fiber's last sum, and read
``DRAIN_MASK`` only when it chose the next fiber. A partition holds a drain
command until its window closes, so a fiber without trigger events (an
unused fiber, or a pump that has failed) held the results of all four, and
clearing its bit changed nothing. After reset the spine sends the first
command to fiber 0 as its start-up ends, before it can take a packet, so a
fiber 0 left unused stopped the block from reset. Every release that the
head built had the fault: the RTL of both levels is shared.

The spine now sends one withdraw command to the fiber that it waits for
once that fiber's bit is clear. The partition drops a held command whose
drain has not started and answers with a withdrawn flit, which ends the
wait. A drain that has started runs whole and ends it with its last sum. At
most one partition holds a command, so no later drain of a withdrawn fiber
can meet another fiber's, and a window that closed meanwhile is drained
whole, with its own number, when the round reaches the fiber with its bit
set again. The withdraw command is a drain command with address bit 0 set,
because the locked partition bench requires heads of operations 2 and 3 to
be dropped (its chain case sends one to an outer fiber). The interface
specification, sections 4.5, 5.1, 5.2, 6.2, 7.2 and 8, and the design
review, section 9, state the rules.

The RTL of both levels changed (``fiber_chain``, ``fiber_sequencer``,
``botda_fiber`` and ``spine_chain``), so each release that the head builds
was laid out anew: release 1.4 at 105 MHz in place of 1.3, release 2.2 at
115 MHz in place of 2.1, and release 3.0, still in progress. Release 1.3's
partition is release 1.1's base layers with release 1.2's metal fix, which
cannot carry a change of the chain's logic, so release 1.4 lays out both
levels from the RTL with the sample format. The metal fix's scripts and
patches stay in ``eco/`` and run at commit f7941c8, with releases 1.1 to 1.3
and 2.1.

All layout runs used four threads a stage in the working checkout.

2 Function
==========

The following table lists the checks on the new RTL.

========================================== ==================================== ===============================
Check                                      Result                               Seen to fail on
========================================== ==================================== ===============================
Locked benches, all six configurations     pass (botda 9, botda_115 10,         n/a (locked)
(``signoff --only lock,design,bench``)     botda_sp 10, botda_fiber 11,
                                           botda_fiber_115 15, botda_fiber_sp
                                           15 runs)
``make drain-mask-bench``: top bench of    12 of 12 runs pass (unused fiber,    the RTL of f7941c8 by the
the drain mask on the three designs        stopped pump, rejoin, clear at a     before target: no frame
                                           frame), 0.08 to 0.22 M cycles each   in 60,000 cycles after the
                                                                                reset beat, 0 frames of fibers
                                                                                1 to 3 after the write
``make drain-mask-mutants``                3 withdraw mutants killed on each    a comment changed, by
                                           of the three designs                 ``make drain-mask-mutants-fault``
Model tests (withdraw decoding and the     42 pass; the locked cases            n/a
held command)                              regenerate unchanged
Equivalence, release 1.4                   partition synthesis and routed       the top with one AND gate made
                                           netlist, top routed netlist          an OR (NOT-EQUIVALENT)
                                           EQUIVALENT
Equivalence, release 2.2                   the same, and the top's fault        as above
Equivalence, release 3.0 partition         synthesis and routed netlist         (the rule of release 1.x)
                                           EQUIVALENT, control rule on
Drain latency                              6 edges on RTL and both routed       a padded read register
                                           netlists of all three                (``tests``)
========================================== ==================================== ===============================

The drain mask bench checks every frame of the stream: the format, one
fiber a frame, window numbers going up by one for each fiber, no frame of a
fiber whose bit is clear, the round order, and a frame count for the
trigger periods. With 16 bins a fiber sends a frame every second trigger
period, since the next trigger comes 50 f cycles after a shot ends, before
the 129-flit drain has reopened the window. The test ``clear_at_frame``
writes ``DRAIN_MASK`` when a frame of fiber 0 starts on the stream, which is
after its drain has ended, so no bench reaches a withdraw command that meets
a drain in the cycle in which it starts (sections 4.5 and 8 of the
interface specification give that outcome).

Sign-off's mutant draws on the new RTL left three mutants of the withdraw
logic alive in the partition configurations and the 105 MHz top
(``drain_held_q`` or ``~drain_start`` inverted in ``withdraw_taken``,
``~drain_request`` inverted in ``withdrawn_send``), since the locked
benches send no withdraw command. The drain mask bench kills all three on
each design. The other survivors are those of earlier runs.

3 Layouts
=========

The machine was new, so every level was built from its sources, and the
older releases were built once at f7941c8 for their boundary files (GDS
equal to runs r14 and r16). The following table gives each new layout's
closing figures. Flat figures time both levels together with extracted
parasitics at the slow corner (hold at the fast corner).

=============================== ================= ================= =================
Figure                          Release 1.4       Release 2.2       Release 3.0
=============================== ================= ================= =================
Partition setup / hold          +1.007 / +0.077   +0.170 / +0.098   +1.199 / +0.103
(sign-off, ns)
Partition clock latency, slow   1.741 ns          1.249 ns          1.469 ns
Top setup / hold (sign-off)     +1.070 / +0.131   +0.336 / +0.137   +0.589 / +0.135
Flat setup / hold               +0.951 / +0.099   +0.167 / +0.102   +0.457 / +0.103
Flat skew / spine minus         0.214 / +0.024    0.251 / +0.020    0.318 / +0.003
partitions (ns)
Chain hops, latch D hold (flat) +0.420 / +0.178   +0.412 / +0.186   +0.409 / +0.202
Scan chain, longest             733               738               768
Strict antenna, highest ratio   169.3 / 169.3     168.7 / 170.0     169.4 / 169.4
Power, workload (mW)            26.08 / 134.56    28.49 / 140.95    29.48 / 142.14
=============================== ================= ================= =================

Release 2.2 closed in one pass, after the partition's reset tree script was
made to follow only the synchronizer's branch to the bypass mux (the new
scan stitch ended chain 1 at the synchronizer's second stage, FLW-0981).

Release 1.4 took four top layouts. The partition laid out anew is clocked
0.48 ns later than release 1.2's, so four delay buffers left the band's
registers 0.66 ns early (skew 0.716 ns, spine minus partitions -0.097 ns).
``SPINE_DELAY_MOST`` became 12. The route ECO tries every set of sizes on a
chain, 4^12 for the band's, which did not finish, so its sizes are buf_16
alone. The first top sign-off then failed electrical: 1.119 ns edges on
``u_fiber1/ochn_up_data[0]`` and ``u_fiber2/ochn_up_data[0]`` (limit 0.942),
because release 1.1's partition flow leaves the chain port buffers up to
900 um from their pins (0.175 pF on that pin). The partition's hook now runs
the 115 MHz grade's port buffer script before its repair (112 buffers at
their pins, 4.7 fF at most). An earlier partition had also left the reset
synchronizer on the reset pin (electrical, ``port_buffers: rst_n``), which
the hook mends by a buffer; on the final layout it found nothing to do.

Release 3.0's partition tree came out 0.12 ns faster than in run r20, so
the spine's tap landed 0.268 ns after the partitions with no delay chain,
and one packet buffer word was clocked 0.9 ns late: global placement put
its registers over the north SRAM and legalization split them. Three buf_4
at the partition's clock pin (five added 0.69 ns) and a split check that
counts a register over a macro at the macro's nearer edge closed flat
timing.

4 Sign-off
==========

``runs/r21_signoff.txt`` holds the excerpts. The following runs were
made, each whole run alone, with ``-j 8``.

========================================== ===================================================
Run                                        Verdict
========================================== ===================================================
``botda_fiber_115 --record``               SIGNOFF PASS, 30 passed
``botda_fiber_115 --release``              SIGNOFF PASS, 31 passed (record 16 of 16)
``botda_115 --record``                     SIGNOFF PASS, 31 passed
``botda_115 --release``                    SIGNOFF PASS, 32 passed
``botda_fiber14 --record``                 SIGNOFF PASS, 30 passed (final partition)
``botda14 --record``                       SIGNOFF PASS, 31 passed (final layouts)
``botda_fiber14 --release``                SIGNOFF PASS, 31 passed
``botda14 --release``                      SIGNOFF PASS, 32 passed
``botda_fiber_sp --record``                SIGNOFF PASS, 29 passed
``botda_sp``, every check but drc          FAIL: routing, 108 Metal4 shorts at the partitions'
(partial)                                  south edge; 28 passed
``botda_sp --only drc``                    PASS, 679 s
``botda_115 --only drc``, extra rules      PASS, 2,918 s
========================================== ===================================================

Earlier runs of ``botda_fiber14`` and ``botda14`` on the first layouts
failed electrical as section 3 says, and their rows in ``signoff.csv`` were
replaced. The project's checks passed on the final layouts: flat timing in
both modes at three corners, chain balance, scan shift, drain latency and
equivalence for all three, and shift-mode hold at the crossings and the
layout targets for 1.4 and 2.2. ``make g115-handoff`` gave PASS hand-off
with 31 files.

``make ci`` on a clean clone of 07219d4 with an empty home passed 25 of 25
steps in 1,739 s (``runs/r21_ci.txt``), beside the ``botda14`` sign-off.

5 Not run or open
=================

* A release run of releases 1.4 and 2.2 from a clean checkout was not
  made; their release runs used the working build.
* The kit's extra DRC rules on release 1.4's top and on both partitions,
  the DC current density of release 1.4's partition, ``make r14-handoff``
  and the hand-off of release 3.0 were not run.
* No bench reaches a withdraw command in the cycle in which the drain
  starts.
* ``botda_sp`` is not signed off: the partition's rails and straps reach
  0.63 um past its north and south edges, and its LEF's blockage over the
  south pins gives 108 Metal4 shorts. The fix belongs in the partition's
  floorplan and is left to the derivative's closure. Why the top's DRC no
  longer finds the 8,192 off-grid markers of run r20 was not found.
* The route ECO's exhaustive trim of the delay chains does not scale to
  release 1.4's chains; a trim that sizes one buffer at a time would let it
  work again, but the script is shared with release 2.2 and was left as it
  is.
