===============================================================================
r07: sign-off of the top level
===============================================================================

1 Run
=====

The whole sign-off command ran on the routed top (commit e67952d), with the
partition's passing run of r05 as its hardened block, and recorded its
figures in ``signoff.csv``. Each run took 15 minutes on 12 cores.

2 Findings and fixes
====================

The first run could not read the top's netlist: each H-tree buffer drove a
net of its own name, and a cell and a signal of one name are refused. The
nets now carry an ``_out`` suffix.

The second run failed two checks. Crossings failed because ``rst_n`` ends
at the partitions' pins, which are no flip-flops at this level. Each
partition releases its reset through its own synchronizer, which its own
sign-off checks, so those four pins are listed as a crossing of their own.
DRC found four markers of NW.b1, the minimum p-well between n-wells of
different nets, where a standard cell sat diagonally off the east corner
of the south result SRAM. The SRAMs' pin-edge keep-outs now reach 3 um
past their sides.

::

    FAIL  crossings    3 of 4 items passed, 130 s
          fail reset/rst_n: rst_n reaches u_fiber0.rst_n, which is no flip-flop, ...
    FAIL  drc          3 of 4 items passed, 852 s
          fail rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell
          regions (different net) is 1.8 um' at (3817.66, 249.18) in botda, ...

3 Results
=========

The third run passed.

::

    PASS  slack        45 of 45 items passed
    PASS  crossings    5 of 5 items passed
    PASS  gatesim      12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed, 960 s
    PASS  drc          3 of 3 items passed, 974 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS botda: 30 passed; not applicable: frozen, rebuilt, faults, record

The following table gives the main figures of the top and of the project's
own checks on the same layouts.

================================== =============== ================
Figure                             Value           Limit
================================== =============== ================
Setup slack, slow                  +1.155 ns       >= 0
Hold slack, fast / slow            +0.128 / +0.321 >= 0
Flat setup, slow (both levels)     +0.850 ns       >= 0
Flat hold, fast (both levels)      +0.089 ns       >= 0
Worst chain hop hold, fast (flat)  +0.487 ns       >= 0
ADC pin registers hold, fast       +0.424 ns       >= 0
Insertion delay (flat, slow)       2.191 ns        <= 5.1 ns
Skew (flat, slow)                  0.350 ns        <= 0.6 ns
Tap arrival spread (flat, slow)    2 ps            <= 100 ps
Hold buffers                       2.68%           < 10%
Static IR drop, top                0.28%           <= 1.5%
Power, workload                    133.0 mW
Lines, branches covered            99.3%, 97.9%    >= 90%
Mutants caught                     30 of 30, 20/20
Cells, all levels                  93,666
================================== =============== ================

The project's current-density check read the command's grid currents of
both levels. The worst segment of the top is a Metal1 rail in the north
band at 33.9% of its DC limit, and no via or strap passes 8%.

4 Not checked
=============

The top's DRC ran without the kit's extra rules (``extra_rules = false``,
printed by the command), which ran clean on the partition's own GDS, and
without the density rules. The partitions are black boxes in the top's
DRC and LVS and passed in r05.
