===============================================================================
r14: release 1.2 sample format as a metal fix
===============================================================================

1 Cause and method
==================

Release 1.2 adds the register ``FORMAT`` at 0x04 (interface specification,
section 4.7): with bit 0 at 1, bit 11 of each sample is inverted at the four
tap reads of the delay line. The change had to go into the routed release
1.1 partition with spare cells and metal alone, and leave the top's own
layout and the grid layers as they were. The implementation plan, section
13, gives the method. ``make eco`` runs it from release 1.1's final
database:

* ``eco-source`` and ``eco-synth`` apply ``eco/rtl.patch`` to a copy of the
  RTL and synthesize it with release 1.1's script (18,552 cells against
  18,547).
* ``eco-edit-fiber`` wires 28 spare cells by query of the RTL's register
  names, and lists the 70 nets whose pins changed (28 new).
* ``eco-route-fiber`` cuts those nets' wire back, routes them with every
  other net held, checks the result with the router's checker and the
  antenna check, and compares every layer with release 1.1.
* ``eco-final-fiber`` and ``eco-views-fiber`` write the final database, GDS,
  netlist, parasitics and the three timing views, and compare the abstract
  with release 1.1's.
* ``eco-top`` merges release 1.1's top with the new partition GDS and
  writes the top's reports and timing views against the new views.

All of it took under two minutes at four threads.

2 What the edit did
===================

The edit report (``build/eco/botda_fiber/reports/eco_edit.txt``) gives each
spare and its role. The register is ``spare_band06_0_sdfrbpq_1``. The decode
took NOR2, NAND2 and inverter spares of ``band04`` to ``band06``, with the
AOI21 of two groups standing in for a NOR2. The strobe and the flag's term
went to ``band12`` and ``band13``, and the four XORs to ``band05``,
``band06``, ``band07`` and ``band15``, each the group nearest its tap
register. Seven groups gave 28 cells, and nine are untouched (integration
notes, section 11).

::

    fanout: u_sequencer.state_q\[1\] had 8 loads, u_accum.write_marker_q$_DFF_PP0_ moved to eco_state_1
    clock leaf before: clknet_leaf_223_clk (sg13g2_buf_4, 7 loads), 141.8 um away
    clock leaf after:  clknet_leaf_223_clk (sg13g2_buf_4, 8 loads)
    reset leaf before: reset_tree_0_253_out (sg13g2_buf_1, 8 loads), 46.0 um away
    reset leaf after:  reset_tree_0_253_out (sg13g2_buf_1, 8 loads), and eco_reset (sg13g2_buf_1, 2 loads) for u_fir.delay_line\[17\]\[8\]$_DFF_PP0_
    scan_enable leaf before: net2844 (sg13g2_buf_1, 6 loads), 12.1 um away
    scan_enable leaf after:  net2844 (sg13g2_buf_1, 7 loads)
    chain: u_fir.tap_coefficient\[0\]\[5\]$_DFF_PP0_ -> spare_band06_0_sdfrbpq_1 -> u_fir.tap_coefficient\[2\]\[1\]$_DFF_PP0_, 234.2 um added

``make eco-leaves`` timed these leaves on release 1.1's and release 1.2's
extracted partition, in functional mode. The following table gives the
loads, the latest arrival at a load and the worst edge at a load.

======================== ====== ============== ============== ===============
Leaf                     Loads  Arrival, slow  Arrival, fast  Edge, slow
                                (ns)           (ns)           (ns)
======================== ====== ============== ============== ===============
Clock leaf 223, before   7      1.342          0.538          0.073
Clock leaf 223, after    8      1.379 to 1.380 0.551 to 0.552 0.109
Reset leaf 253, before   8      3.710          1.484          0.323
Reset leaf 253, after    8      3.704          1.480          0.314
``eco_reset``, after     2      3.967          1.580          0.112
``state_q[1]``, before   8      1.786          0.726          0.210
``state_q[1]``, after    8      1.847          0.745          0.286
``eco_state_1``, after   2      2.153          0.855          0.171
Scan enable, before      6      constant       constant       n/a
Scan enable, after       7      constant       constant       n/a
======================== ====== ============== ============== ===============

The new register's clock arrives 1 ps after its seven neighbours'. The
branch of 142 um to it made the whole leaf 37 ps later at the slow corner
than in release 1.1, which the partition's sign-off and flat timing
include. The scan enable is held by case analysis in both modes, so it has
no arrival.

3 Layers
========

``reports/eco_layers.txt`` compares every net's wire with release 1.1's
final DEF. Only the 70 touched nets changed, and only on these layers:

::

    nets rerouted: 70
    layer Metal2: 121 shapes added, 96 removed
    layer Metal3: 172 shapes added, 37 removed
    layer Metal4: 140 shapes added, 3 removed
    layer Via1: 97 shapes added, 70 removed
    layer Via2: 108 shapes added, 54 removed
    layer Via3: 150 shapes added, 3 removed

The 70 rerouted nets are the 28 new ones (``eco_*``), the tie nets of the
spares that were used (``spare_*_low*``), the outputs of the address, write
valid, state and tap registers, the flag's old next state (``_16135_``), the
joined clock, reset and scan-enable leaves (``clknet_leaf_223_clk``,
``reset_tree_0_253_out``, ``net2844``), the chain hop's net
(``u_fir.tap_coefficient[0][5]``), the buffered write data bit taken
(``net1311``) and the net that lost tap 0's next stage (``net1636``). The
report lists every one.

The three tap nets with wire on Metal5 kept all of it (3, 10 and 11 pieces).
The tries before this one changed Metal5 or Via4, each for a cause that the
method now avoids:

* With the layer range limited to Metal4, the router routed anew every net
  with wire above it, so the tap nets lost their Metal5 wire.
* With only the global route kept off Metal5, the router still drew 93 new
  pieces there.
* Blockages with holes 1 um wider than the held wire let new wire run in the
  holes. Holes of 0.2 um, and 0.37 um round the Via4 cuts, put the blockage
  within the spacing of the held wire, and the router took that wire up.
* A hole over a held wire let the router drop a new Via4 onto it and trim
  the end beyond, so Via4 is blocked too.
* With the XOR at the loads' end of the old wire, the router joined it at the
  nearest point and trimmed the rest of the held wire as a dead end. Putting
  the whole trimmed wire back left dead ends and a short. The XOR now stands
  at the register's end, and the step that puts back trimmed wire takes only
  held pieces, of which it found none in this run.

4 Sign-off
==========

Each level's fix was signed off with ``--record`` in a run of its own in the
working checkout, which wrote its 14 figures to ``runs/signoff.csv`` under
``botda_fiber_eco`` and ``botda_eco``. The partition's run took 9 minutes
and the top's 12. The top's first record run failed its ``[frozen]`` check,
which cannot take a start that equals the final DEF byte for byte (the
top's DEF is release 1.1's), and so its goals had no figures. Its start is
now release 1.1's routed DEF from the top's ECO stage, which differs from
the final DEF only in the writer's comment line, and the run was repeated:

::

    PASS  equiv        6 of 6 items passed, 60 s
    PASS  frozen       8 of 8 items passed, 70 s
    PASS  mutants      2 of 2 items passed, 221 s
    PASS  rtl          7 of 7 items passed, 285 s
            note: not a full proof: 144 of 9219 compare points rest on 20000 random cycles (u_fft.f_im[10], ...)
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS botda_fiber_eco: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  frozen       22 of 22 items passed, 196 s
    PASS  lvs          11 of 11 items passed, 540 s
    PASS  drc          3 of 3 items passed, 545 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS botda_eco: 31 passed; not applicable: rebuilt, faults, record

The partition's ``[frozen]`` check held its base layers, pins, pin order and
outline and the layers Metal5, Via4, TopMetal1 and TopVia1, and measured 0
cells added, removed, resized and moved and 70 nets rerouted, within the
bound of 70. The top's held every kind and all 13 metal and via layers, with
no net rerouted. A first partition run with Metal1 in its list failed,
because the command counts the new Via1 cuts under Metal1, so Metal1 is
left out. For the same reason the command may count Via4 cuts under
Metal4, which is not held; the project's comparison above counts each via
by its name.

The following table gives the figures that moved from release 1.1 (r13).

===================================== ============ ============
Figure                                1.1          1.2
===================================== ============ ============
``botda_fiber`` setup slack (ns)      1.11648      0.629726
``botda_fiber`` hold slack (ns)       0.087125     0.087249
``botda_fiber`` power (mW)            26.2401      26.2617
``botda_fiber`` wire length (um)      950,605      956,116
``botda_fiber`` synthesized cells     18,547       18,552
``botda_fiber`` timed endpoints       16,207       16,213
``botda`` power (mW)                  134.971      135.057
===================================== ============ ============

The setup slack fell on the path from the new register through its fan-out
buffer and the XOR of tap 1, which drives that tap's old load, a repair
buffer 110 um away, into the multiplier and the odd branch sum. The XOR's
output edge is 0.43 ns there. The release 1.1 path from the delay line's
register had 1.1 ns to spare. Every other figure of
the top is unchanged, since its own netlist and layout are release 1.1's.

5 Checks
========

``make eco-checks`` ran the project's checks on the fixed netlists:

::

    chain  2: scan_in[2] to scan_out[2]    659 flops
    chain record build/eco/botda_fiber/scan_chains.txt compared
    SCAN SHIFT PASS
    chains hold every one of the 14648 scan flops
    SCAN SHIFT PASS
    FLAT TIMING PASS (both modes, slow, typical and fast)
    XCHECK PASS: botda_fiber control outputs known for 400 cycles

``equivalence-fiber-eco`` proved the patched synthesis netlist equal to the
patched RTL (10 s), then the fixed netlist equal to that netlist (14 s),
both EQUIVALENT with exit 0. A direct proof of the fixed netlist against the
RTL was still undecided after 600 s, with either release's synthesis stages,
since the fixed multipliers keep release 1.1's structure with an XOR in
front. Two hand-made wrong netlists, one without the XOR on tap 1 and one
with an XNOR on tap 2, ended with no answer after about 8 minutes each,
which fails the target. The sign-off command's own ``equiv`` and ``rtl``
checks passed as well (section 4).

Flat timing of both levels with the fixed partition in all four places gave
+0.510 ns of setup at the slow corner and +0.107 ns of hold at the fast one,
in functional mode, with a skew of 0.475 ns and a tap spread of 2 ps. The
strict antenna deck found no marker on either GDS, with a highest ratio of
169.0 at both levels, as in release 1.1 (4.5 and 15.0 minutes). The kit's
density deck on the partition's GDS fired only minimum rules, as before.
``make eco-drc-extra-top`` ran the top's DRC with the kit's extra rules on
the reassembled GDS, alone on the machine, and found nothing (``PASS drc 3
of 3``, 1,183 s). The partition's record run had run its DRC with the extra
rules too. The check lines of these runs are in ``r14_signoff.txt``, and
the fix's reports in ``r14_eco_reports.txt``.

6 Benches and mutants
=====================

The patched model has 44 tests (40 in release 1.1), and ``make eco-bench``
runs 12 partition and 7 top bench runs on the patched RTL, all passing. The
release 1.1 case ``config_during_window`` wrote 0x04 as an address that no
register takes, so on the patched RTL it set ``config_written`` and failed
one header. Its release 1.2 copy in ``tests/cases_format`` writes 0x05.
``make eco-mutants`` caught all 18 mutants of the new RTL lines, and its
self-test saw a mutant that changes nothing survive and fail the run.

7 Not checked
=============

* The sign-off command's random part of the RTL comparison rests 144 of
  9,219 compare points of the FFT on simulation, as in release 1.1.
* The scan enable is constant in both modes, so its leaf has no timing.
* A FORMAT write in the first cycle after reset is posted then, but the
  chain grants its first credit 16 cycles later, so the register takes it
  then (interface specification, section 3).
