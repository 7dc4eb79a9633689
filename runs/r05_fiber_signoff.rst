===============================================================================
r05: sign-off of the partition at RTL freeze
===============================================================================

1 Run
=====

The partition was rebuilt on its frozen outline (1,450.08 um by 1,202.04
um, commit 2735822) and the whole sign-off command ran on it with the
figures recorded in ``signoff.csv``. The run took 16 minutes on 5 cores.

2 Findings and fixes
====================

The run before the freeze failed gatesim alone, in all 16 items. The
partition bench released ``rst_n`` at time 0 and judged the credit outputs
before any reset had acted, so every run from an all-ones start failed at
cycle 0, and its script loop read on past the last operation into randomly
filled words after BENCH PASS. Both benches now start in reset and end
their loops with the run.

3 Results
=========

The command printed the following lines.

::

    PASS  bench        11 of 11 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 82 s
    PASS  slack        39 of 39 items passed, 121 s
    PASS  coverage     3 of 3 items passed, 141 s
    PASS  clocks       10 of 10 items passed, 205 s
    PASS  routing      6 of 6 items passed, 284 s
    PASS  lvs          10 of 10 items passed, 420 s
    PASS  ir           2 of 2 items passed, 546 s
    PASS  gatesim      16 of 16 items passed, 569 s
    PASS  rtl          7 of 7 items passed, 605 s
    PASS  mutants      2 of 2 items passed, 850 s
    PASS  drc          3 of 3 items passed, 997 s
    SIGNOFF PASS botda_fiber: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The following table gives the main figures.

============================== ============
Figure                         Value
============================== ============
Setup slack, slow, func        +0.975 ns
Hold slack, fast, func         +0.084 ns
Hold slack, slow, func         +0.258 ns
Clock latency (slow)           1.494 ns
Clock skew                     0.125 ns
Port skew                      0.048 ns
Cell area                      353,461 um2
Utilization (own definition)   51.5%
Power, workload                25.8 mW
Static IR drop                 0.019%
Lines, branches covered        100%, 99.5%
Mutants caught                 29 of 30, 19 of 20
============================== ============

4 Not checked
=============

The static drop is fed over every TopMetal1 pin of the partition, as the
command does for a block, so it leaves out the top's grid. The DC current
density of the grid, checked by the project's own script on the command's
currents, peaks at 4.4% of the Metal1 limit. Metal density was not checked
by the DRC run. Two mutants survive, and the reasoning why no port shows
them is in the message of the commit that added the last bench cases.
