===============================================================================
r11: spare groups, reset trees, antenna margin and the top's ECO
===============================================================================

1 Cause
=======

Release 1.0 (r09) had no spare cells, so a fix after tape-out would have
needed new base masks. Its synchronized resets reached their registers
through serial chains of small buffers that repair had strung, 20 cells
deep in the partition and 22 in the top. Its highest antenna ratio under
the strict deck was 199.8 against 200 at both levels. The reset report
(``make reset-report``) on the r09 database gave the following lines.

::

    synchronized reset of botda_fiber, func mode, slow corner
    u_reset_sync.stage2_q$_DFF_PN0_      2631    20     6.514     3.940     1.499
      latest pin u_accum.read_data_q[2][1]$_DFF_PP0_/RESET_B
    synchronized reset of botda, func mode, slow corner
    u_spine.u_reset_sync.stage2_q$_DFF_PN0_   4110    22     7.789     2.998     0.939
      latest pin u_spine.u_fitter.u_accumulator.exponent_q[0][4]$_DFFE_PP0P_/RESET_B

The router's own antenna report on the r09 partition named the net at the
limit: the write data of sum bank 0 (``B_DIN[8]``), a Metal4 run onto an
SRAM pin, at 199.76 against 200 by the router's count. The stock repair
after detailed routing adds a diode or a jumper only to a net over the
limit, and only until it is under, so such a net is left where it lies.

2 Fix
=====

Two scripted stages now run on each level's globally placed database, each
saving its own database and DEF:

- ``spares`` finds its regions from the database and places 19-cell groups
  (the plan's section on spare cells), fixed and dont_touch, every input
  tied low and every output open, with names that start with ``spare_``.
- ``reset_tree`` takes out the buffers that global placement had put on the
  synchronized reset (435 in the partition, 691 in the top) and
  builds an 8-way tree from the clusters of its loads, with the root beside
  the bypass mux.

After detailed routing, a hook repairs every net over 85% of the antenna
limit and routes again, before the top's trunk nets are released. At the
top, an ECO stage runs the router's post-route repair on the routed
database with edges held to 0.9 ns, for the slew misses that detailed
routing leaves on nets that run round the north SRAM. The project's stage
checks and its flat timing count register clock pins tied low (the spares)
apart from unclocked ones, and the spare latches are listed for sign-off's
structure check.

3 Course of the run
===================

The first layouts of the top showed three faults, each fixed at its cause:

- The spare stage had put a north band group under the H-tree's spine
  branch buffer (``RCX-0572``, a tie net touching the branch net). Groups
  now keep out of the band's top, middle and bottom rows, which the trunk's
  buffers take.
- The antenna hook ran after the trunk nets had been released, so its
  reroute moved the H-tree: the tap spread at the slow corner rose from 2 ps
  to 184 ps. The hook now runs while the trunk nets are still special, and
  the spread is 2 ps again.
- The reset mux drove 0.21 pF to a root buffer at the tree's centre (a 1.33
  ns edge), and a leaf cluster straddled the north SRAM (0.42 pF on a
  ``sg13g2_buf_4``). The root now stands beside the mux, a cut between
  clusters moves to the widest gap nearby, and the wire estimate is taken
  half as long again.

Detailed routing of the top then left six pins at 1.04 ns against the slew
limit of 1.0 ns. The ECO's first run, at the limit of 1.0 ns, found nothing
to repair, because it extracts at nominal capacitance. At 0.9 ns it resized
six cells and buffered one net, and no pin is over a limit.

Two other changes were tried and not kept. Moving the synchronizer's two
registers beside the mux shifted the partition's placement so that an
unrelated FIR-to-FFT path fell from +1.02 ns to +0.44 ns, and one output of a
result SRAM at the top broke its capacitance limit (0.07 pF against 0.06).
Taking out the five buffers between the partition's synchronizer and its mux
instead, with that net kept as one wire, moved the partition's layout so that
two chain output pins at the top reached 1.00 ns against their limit of 0.98
ns, and a result SRAM output again broke its capacitance limit. The first
run was made in the main checkout and rebuilt back, the second in a scratch
clone, and neither change landed.

4 Results
=========

The following table compares release 1.0 with this run's layouts, which
both gave SIGNOFF PASS without the release bars (the record check passed 16
of 16 at both levels). Reset figures come from ``make reset-report`` in
functional mode, the partition's with its own clock latency.

=================================== ================ ================
Figure                              r09 (1.0)        r11
=================================== ================ ================
Partition setup, slow               +0.975 ns        +1.116 ns
Partition hold, fast                +0.084 ns        +0.087 ns
Partition cell area                 353,461 um2      357,981 um2
Partition power                     25.8 mW          26.24 mW
Top setup, slow                     +1.155 ns        +1.042 ns
Top hold, fast                      +0.128 ns        +0.087 ns
Top cell area                       506,522 um2      516,563 um2
Top power                           133.05 mW        134.97 mW
Spare groups, partition / top       none             16 / 27
Reset depth, partition / top        20 / 22 cells    10 / 6 cells
Reset arrival, slow, part. / top    6.514 / 7.789 ns 3.972 / 4.785 ns
Reset arrival, fast, part. / top    2.528 / 3.043 ns 1.562 / 1.917 ns
Recovery, slow, part. / top         3.940 / 2.998 ns 6.085 / 6.039 ns
Recovery, fast, part. / top         7.177 / 6.850 ns 8.024 / 7.980 ns
Removal, slow, part. / top          1.499 / 0.939 ns 1.971 / 1.408 ns
Removal, fast, part. / top          0.553 / 0.343 ns 0.751 / 0.514 ns
Strict antenna ratio, part. / top   199.8 / 199.8    169.0 / 169.0
=================================== ================ ================

The depth counts every cell from the synchronizer's second stage to the
latest reset pin, the mux included. In the top that is the mux and the
five levels of the tree. In the partition it is five repair
buffers on the 250 um from the synchronizer to the mux, the mux and the
four levels of the tree; those five buffers are a serial chain that stays.

The router's ten highest nets at each level, by share of the
cumulative-area limit (``antenna_highest.txt`` in each level's reports), are
given below. The strict deck's highest shapes lie on the same kind of nets,
at 169.0 in both layouts (four copies of one partition net in the top).

::

    botda_fiber                                botda
    83.7% net2057        rebuffer3952/A        82.8% scan_in[9]      scan_in_9_buffer/A
    83.5% net3729        sum bank 1 B_ADDR[7]  82.7% scan_in[10]     scan_in_10_buffer/A
    83.4% net2067        rebuffer3782/A        82.1% net6658         rebuffer1505/A
    83.3% read_data_q[1][22]  _20426_/A1       80.3% clknet_7_0__f_clk_tap_spine_out
    82.6% net4146        sum bank 1 A_ADDR[1]  80.3% net1587         rebuffer1588/A
    82.1% read_data_q[1][14]  _19703_/A1       80.0% net6650         rebuffer1564/A
    81.7% net2061        rebuffer2062/A        80.0% net1619         rebuffer1620/A
    77.5% net4692        hold4817/A            80.0% net1536         _24554_/A
    75.2% read_data_q[2][6]   _19599_/B1       78.1% m_axis_tready   input589/A
    75.0% net1924        sum bank 1 B_ADDR[5]  77.4% net6222         result SRAM 0 A_DIN[28]

5 Not checked here
==================

The strict antenna deck ran on these layouts' GDS (14.7 minutes for the
top, 4.4 for the partition), but the kit's extra DRC rules did not. The
flat timing, scan, four-state and target checks ran in ``make checks`` on
the same layouts; their lines are in the release run's record. No spare was
used in a fix, so no metal-only change was tried.
