===============================================================================
Alappuzha-BOTDA integration notes
===============================================================================

1 Block
=======

``botda`` is a hard block of 6,851.04 um by 1,360.80 um (9.32 mm2) for IHP
SG13G2, routed on Metal1 to TopMetal2. It abuts the ADC capture block on its
south edge and the packet fabric and pump timing block on its north edge. It
holds four copies of the hardened partition ``botda_fiber`` and two result
SRAMs, and has one clock, ``clk`` at 105 MHz (9.5238 ns), and one active-low
asynchronous reset, ``rst_n``. The behaviour of its ports is given in the
interface specification.

Every figure in these notes comes from release 1.1 (run r12), unless a
section names another run. Release 1.2 changes the partition in metal alone,
and section 11 gives what it changed.

2 Hand-off folder
=================

``make handoff`` collects every view of both levels into ``build/handoff/``
and writes ``MANIFEST.tsv`` there, with the size and SHA-256 of each file and
the commit that the views were built from. It needs a passing sign-off run
of each level on the same files, which ``make signoff`` gives, and stops if a
view has changed since. The following table lists the folder.

=================================== ==========================================
File                                Contents
=================================== ==========================================
``botda.gds``                       Top GDS, partitions and SRAMs merged
``botda.lef``, ``botda_fiber.lef``  Abstracts of the top and of the partition
``LEVEL_{slow,typ,fast}.lib``       Timing views of both levels
``botda.v``, ``botda_fiber.v``      Routed netlists, antenna diodes included
``LEVEL_{slow,typ,fast}.spef``      Sign-off's extraction at each corner
``LEVEL_{func,shift}.sdc``          Constraints of each level and mode
``clock/htree.tcl``                 Script that draws the top's H-tree
``clock/arrival_{slow,typ,fast}``   Tap arrivals of the H-tree
``notes/LEVEL_density.txt``         Metal density of each level's GDS
``timing_check.txt``                Slacks from the folder against sign-off
=================================== ==========================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C) of the kit's standard cells, with the SRAMs' own views (the
fast SRAM view is at -55 C). The Liberty views are written one corner a
session from the constraints without driving cells, and include the clock
tree's latency in every arc.

Each SDC reads alone in a timer: it sources no file, reads no environment
variable, holds numbers only and has the mode's case analysis written in. The
port delays count from the clock arrival at one reference register, named
in the file's header with the mean clock arrival of all registers at each
corner. ``make handoff`` reads each SDC back with the folder's netlist and
SPEF, one corner a session, and holds the worst setup and hold slack to
sign-off's for the same mode and corner within 1% of the period.
In release 1.1 the largest difference of the 24 pairs was 63 ps (partition,
functional mode, typical setup), against 95 ps allowed. The comparison also
runs once with a stream output delay moved by 4 ns, which must fail it.

3 Ports
=======

All pins are on Metal4, 2.88 um apart, with a buffer inside the block. The
following table gives each port with its edge, its place along that edge and
its budget in the functional mode. Input and output budgets are the delays
outside the block, counted from the block's mean clock arrival at its
registers (section 4). In scan shift (40 ns) every data port has 10 ns, a
quarter of the period, with a minimum of 0.

==================== ==== ====== ====== ==================== =================
Port                 Dir  Width  Edge   x (um)               Max / min budget
==================== ==== ====== ====== ==================== =================
``clk``              in   1      north  3,425.76             clock
``rst_n``            in   1      north  3,422.88             asynchronous
``s_axis_tdata``     in   32     north  3,322.08 - 3,411.36  4.8 / 0 ns
``s_axis_tvalid``    in   1      north  3,414.24             4.8 / 0 ns
``s_axis_tlast``     in   1      north  3,417.12             4.8 / 0 ns
``s_axis_tready``    out  1      north  3,420.00             4.8 / 0 ns
``m_axis_tready``    in   1      north  3,428.64             4.8 / 0 ns
``m_axis_tvalid``    out  1      north  3,431.52             4.8 / 0 ns
``m_axis_tlast``     out  1      north  3,434.40             4.8 / 0 ns
``m_axis_tdata``     out  32     north  3,437.28 - 3,526.56  4.8 / 0 ns
``adc0_trigger``     in   1      south  762.24               3.8 / 0 ns
``adc0_sample``      in   12     south  765.12 - 796.80      3.8 / 0 ns
``adc1_trigger``     in   1      south  2,252.16             3.8 / 0 ns
``adc1_sample``      in   12     south  2,255.04 - 2,286.72  3.8 / 0 ns
``adc2_sample``      in   12     south  4,564.32 - 4,596.00  3.8 / 0 ns
``adc2_trigger``     in   1      south  4,598.88             3.8 / 0 ns
``adc3_sample``      in   12     south  6,054.24 - 6,085.92  3.8 / 0 ns
``adc3_trigger``     in   1      south  6,088.80             3.8 / 0 ns
``scan_out[0:3]``    out  4      south  736.32 - 744.96      2.381 / 0 ns
``scan_in[0:3]``     in   4      south  747.84 - 756.48      2.381 / 0 ns
``scan_out[4:7]``    out  4      south  2,226.24 - 2,234.88  2.381 / 0 ns
``scan_in[4:7]``     in   4      south  2,237.76 - 2,246.40  2.381 / 0 ns
``scan_in[8:11]``    in   4      south  3,412.80 - 3,430.08  2.381 / 0 ns
``scan_out[8:11]``   out  4      south  3,415.68 - 3,432.96  2.381 / 0 ns
``scan_en``          in   1      south  3,435.84             2.381 / 0 ns
``test_mode``        in   1      south  3,438.72             2.381 / 0 ns
``scan_in[12:15]``   in   4      south  4,604.64 - 4,613.28  2.381 / 0 ns
``scan_out[12:15]``  out  4      south  4,616.16 - 4,624.80  2.381 / 0 ns
``scan_in[16:19]``   in   4      south  6,094.56 - 6,103.20  2.381 / 0 ns
``scan_out[16:19]``  out  4      south  6,106.08 - 6,114.72  2.381 / 0 ns
==================== ==== ====== ====== ==================== =================

The x places are pin centres from the block's west edge. ``rst_n`` is
asserted asynchronously and released through the block's synchronizers. Its
paths are bounded by one functional period, from the pin and without clock
latency, and have no hold check. The drive assumed at every input is
``sg13g2_buf_4`` and the load at every output 10 fF. In the functional mode
``scan_en`` and ``test_mode`` must be held at 0, and in scan shift at 1.

4 Clock
=======

``clk`` enters at the centre of the north edge. A drawn H-tree on TopMetal2
and TopMetal1 (``clock/htree.tcl``) carries it to five taps of equal delay,
one over each partition's clock pin and one for the spine, whose own tree
is built to the partitions' latency. The following table gives the clock at
each corner: the mean arrival at the top's registers, which the port
budgets count from, and from flat timing of both levels together the latest
arrival at any register, the skew between registers and the spread of the
five tap arrivals.

======== ================== ================= ========== ==================
Corner   Mean arrival (ns)  Insertion, latest Skew (ns)  Tap spread (ps)
                                (ns)
======== ================== ================= ========== ==================
slow     1.983              2.204             0.476      2
typical  1.292              1.375             0.314      1
fast     0.895              0.904             0.221      1
======== ================== ================= ========== ==================

The limits are 5.1 ns of insertion delay, 0.6 ns of skew and 100 ps of tap
spread. These are the figures of releases 1.1 and 1.2; section 12.2 gives
release 1.3's. The mean arrival is sign-off's, from the registers of the top level
alone, and the other figures come from the project's flat timing with each
level's own extraction.

5 Power and supply
==================

The supply pins are the sides of the block's TopMetal2 ring, VDD and VSS,
each on both the north and the south edge, along the block's full width.
Each side is 10 um wide. The following table gives the pins of releases 1.4
and 2.2, whose two rings stand 5 um apart, as the kit's TopMetal2 rule
TM2.bR asks beside lines wider than 5 um. The rings of releases 1.0 to 1.3,
2.0 and 2.1 stand 4 um apart, which breaks that rule, with VSS 1 um further
out (x 24.32 to 6,826.72 um, y 25.58 to 35.58 and 1,325.22 to 1,335.22 um).

======= ===================== ================================================
Net     x (um)                y, south and north side (um)
======= ===================== ================================================
VDD     10.32 to 6,840.72     11.58 to 21.58, 1,339.22 to 1,349.22
VSS     25.32 to 6,825.72     26.58 to 36.58, 1,324.22 to 1,334.22
======= ===================== ================================================

The chip's grid should join them along their length on both edges. The
block holds a static drop of 1.5% of each rail, so the chip's own grid may
take the other 1.5% of the 3% budget. The following table gives the static drop that sign-off found in
each level at the workload's activity, with the partition as its own block.

=============== ================== ==================
Level           Static drop        Share of 1.5%
=============== ================== ==================
``botda``       0.29% (3.4 mV)     19%
``botda_fiber`` 0.02% (0.2 mV)     1%
=============== ================== ==================

The top's figure is measured from its ring to the pins of its cells,
SRAMs and partitions, and the partition's from its own supply pins, so the
two add up for a cell inside a partition (0.31%). The following table gives
the power of the block at the workload, at the typical corner, from
sign-off's run of the top with the workload's activity. Each partition
counts with the 26.24 mW of its own run, and leakage, 7 uW in all, is
included in the groups.

======================= ===========
Group                   Power (mW)
======================= ===========
Partitions and SRAMs    105.37
Sequential              16.74
Clock                   8.42
Combinational           4.44
Total                   134.97
======================= ===========

6 Test
======

The block has 20 scan chains, ``scan_in[k]`` to ``scan_out[k]``. In shift,
``scan_en`` and ``test_mode`` are 1, every clock gate is open, the reset
synchronizers pass ``rst_n`` through and the SRAMs are disabled. In
functional operation both are 0. The SRAMs' BIST ports are tied inactive.
The following table gives the chains. The spine's chains are longer than the
partitions', so they set the shift time: 1,028 shift cycles load every chain,
41.1 us at the shift clock of 40 ns. Release 1.3 balances the chains across
both levels (section 12.1).

=========== =============== ================== ==================
Chains      Place           Flops each, 1.1    Flops each, 1.2
=========== =============== ================== ==================
0 to 3      Fiber 0         658, 658, 658, 659 658, 658, 659, 659
4 to 7      Fiber 1         658, 658, 658, 659 658, 658, 659, 659
8 to 11     Spine           1,028              1,028
12 to 15    Fiber 2         658, 658, 658, 659 658, 658, 659, 659
16 to 19    Fiber 3         658, 658, 658, 659 658, 658, 659, 659
=========== =============== ================== ==================

In release 1.2 the ``FORMAT`` register is a spare scan flop stitched into
each partition's third chain, between ``u_fir.tap_coefficient[0][5]`` and
``u_fir.tap_coefficient[2][1]``. The project's shift simulation passes a
pattern through all 20 chains of the routed netlists (14,644 scan flops in
release 1.1, 14,648 in release 1.2, run r14). The other scan flops of the
spare groups (16 in each partition copy in 1.1, 15 in 1.2, and 27 in the
top) stand in no chain, and their clock and scan inputs are tied low.

7 Reset
=======

Each level releases ``rst_n`` through its own two-register synchronizer,
whose output reaches every register's asynchronous reset through an 8-way
buffer tree built from the clusters of its loads. The following table gives
each level's reset in functional mode, from ``make reset-report``: the
latest arrival at a reset pin from the clock port, counted at the
synchronizer's clock, and the worst recovery and removal slack.

=============== ====== ====== ================ ============== ==============
Level           Pins   Depth  Latest arrival,  Recovery,      Removal,
                              slow / fast (ns) slow / fast    slow / fast
=============== ====== ====== ================ ============== ==============
``botda``       4,110  6      4.785 / 1.917    6.039 / 7.980  1.408 / 0.514
``botda_fiber`` 2,631  10     4.553 / 1.787    6.085 / 8.024  1.971 / 0.751
=============== ====== ====== ================ ============== ==============

Depth counts the cells from the synchronizer to the latest reset pin: the
bypass mux and the tree's five levels in the top, and in the partition five
buffers between the synchronizer and the mux, the mux and the tree's four
levels. The partition's figures are those of a copy timed in the top.

8 Spare cells
=============

Both levels hold groups of spare cells for fixes made in metal alone. Every
spare's name starts with ``spare_``, then its region (``band``, ``spine`` or
``north``) and group number, and then its place in the group and its cell,
as in ``spare_spine07_0_sdfrbpq_1``. Each group holds two ``sg13g2_inv_1``,
an ``sg13g2_inv_4``, an ``sg13g2_buf_1``, an ``sg13g2_buf_4``, two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, an ``sg13g2_a21oi_1``, an
``sg13g2_mux2_1``, an ``sg13g2_xor2_1``, an ``sg13g2_sdfrbpq_1``, an
``sg13g2_dllrq_1``, an ``sg13g2_tiehi`` and four ``sg13g2_tielo``. Every
input is tied low by the group's own ``sg13g2_tielo`` cells (nets
``spare_GROUP_lowN``), so the flop takes no clock and the flop and latch
hold their reset, and every output is open. A fix must disconnect a spare's
inputs from the tie net before it wires them. The spares are fixed in
place and marked dont_touch in the databases. The following table gives the
groups.

=============== =========== ====== ============ ==========================
Level           Region      Groups Area (um2)   Share of the cell area
=============== =========== ====== ============ ==========================
``botda_fiber`` Logic band  16     3,890        1.09%
``botda``       Spine       20     4,863        0.94%
``botda``       North band  7      1,702        0.33%
=============== =========== ====== ============ ==========================

No point of the partition's logic band, of the spine between its SRAMs or
of the north band between x 2,240 and 4,440 um lies farther than 200 um
(along x plus y) from a group. That reach keeps the detour of a fix with an
X1 spare to about 0.3 ns at the slow corner.

9 Antennas
==========

Antennas are repaired after detailed routing to 85% of the kit's
cumulative-area limit. The kit's antenna deck, run with only diodes over
0.16 um2 counted, finds no marker in either level's GDS, and its highest
cumulative metal ratio is 169.0 against 200 at both levels (run r11, on the
same GDS as release 1.1). Nets that the chip adds to the block's pins are
the chip's to judge.

10 Metal density
================

Metal fill is left to the chip. The kit's density deck ran as shipped on the
top's merged GDS (``make density``, 27.5 minutes), and the project's script
measured the drawn density of each metal and of its 800 um windows at a 400
um step, as the deck lays them. The following table gives the figures
against the deck's global limits and the rules of the deck that fired.

=========== ========== ======== ======== ============ ============= ==============
Layer       Density    Min      Max      Lowest       Highest       Deck's rules
                                         window       window        that fired
=========== ========== ======== ======== ============ ============= ==============
Metal1      28.37%     35%      60%      26.84%       31.74%        M1.j
Metal2      23.07%     35%      60%      15.00%       22.57%        M2.j, M2Fil.h
Metal3      26.52%     35%      60%      17.81%       25.72%        M3.j, M3Fil.h
Metal4      25.91%     35%      60%      17.00%       24.82%        M4.j, M4Fil.h
Metal5      12.81%     35%      60%      8.77%        13.81%        M5.j, M5Fil.h
TopMetal1   23.26%     25%      70%      17.26%       27.30%        TM1.c
TopMetal2   32.39%     25%      70%      30.07%       34.18%        none
=========== ========== ======== ======== ============ ============= ==============

Only minimum rules fired: the global minimum of each metal but TopMetal2
(``Mn.j``, ``TM1.c``), the minimum of 25% in 800 um windows on Metal2 to
Metal5 (``MnFil.h``, in 51, 19, 51 and 51 windows), and the global minimum
of Activ, at 32.38% against 35% (``AFil.g``). No maximum, window maximum or
slit rule fired, so the chip's fill must reach into the block but has room
there. Metal5 needs the most. The deck counts Metal1 a little higher than the
script (28.41% against 28.37%), because it adds the area of shapes that
overlap across cell instances twice. The partition's own report, in which
only minimum rules fired as well, is in the hand-off folder.

Release 1.2's fix adds wire on Metal2 to Metal4 of the partition. On its
merged GDS the top's Metal3 and Metal4 are 26.55% and 25.93% dense, and the
same rules fire, with the Metal3 window minimum in 18 windows in place of 19
(run r15).

11 Release 1.2
==============

Release 1.2 adds the register ``FORMAT`` at address 0x04 of each partition
(interface specification, sections 4.7 and 7.1). Bit 0 at 1 takes the ADC
samples as offset binary. Its reset value, 0, keeps release 1.1's behaviour,
and each partition copy is set through its own configuration packets.

The change was made in metal on the release 1.1 base layers of the
partition, with its spare cells, and the top's own layout is release 1.1's.
The following table gives the layers that changed. Every other layer of both
levels, the base layers, Metal1, Metal5, TopMetal1 and TopMetal2 with their
vias included, is as release 1.1 drew it (run r14).

=============== =============================================================
Level           Layers changed
=============== =============================================================
``botda_fiber`` Metal2, Metal3, Metal4, Via1, Via2 and Via3 on 70 nets
``botda``       none: the top's DEF is release 1.1's, and its merged GDS
                differs only inside the partition cell
=============== =============================================================

The partition's abstract is unchanged. Its GDS, netlist, parasitics and
timing views are new, and so are the top's merged GDS and timing views,
which hold the partition's. ``make eco-handoff`` collects release 1.2's
views into ``build/eco/handoff/`` as section 2 describes, with the manifest
naming the release. In run r15 its constraints read alone gave every slack
within 63 ps of sign-off's, against 95 ps allowed. The new register is clocked 1 ps after the
other seven registers of its clock leaf, and the reset and scan-enable
leaves that it joined are within the fanout limit of eight.

The fix used 28 spare cells in seven of the partition's 16 groups. The
following table gives the logic cells left in each group, tie cells not
counted. Each group held 14 before the fix.

=================== ========================================= ==========
Groups              Used                                      Left each
=================== ========================================= ==========
``band05``          7, the decode and the first tap read      7
``band06``          11, the register, its mux and fan-out     3
                    buffer, decode, a tap read and a reset
                    branch
``band13``          5, strobe, its buffer and the window term 9
``band12``          2, the flag's next state                  12
``band04``,         1 each, a decode NOR or a tap read        13
``band07``,
``band15``
the other nine      none                                      14
=================== ========================================= ==========

12 Release 1.3
==============

Release 1.3 lays out the top anew on release 1.2's partition, which it
takes byte for byte (GDS, abstract, timing views and netlist). The scan
chains are balanced across the two levels and the spine's clock is matched
to the partitions' (implementation plan, sections 6.1 and 8.1). The top's
ports, pin shapes, pin order and outline are release 1.2's, which sign-off's
frozen check holds, so sections 3 and 5 stand as they are, and the RTL and
constraints are release 1.2's. ``make signoff`` builds release 1.3, and
``make r13-handoff`` collects its views into ``build/botda13/handoff/`` as
section 2 describes, with the scan chain description in
``test/scan_chains.txt``.

12.1 Scan chains
----------------

Each partition chain now starts at its ``scan_in`` port with a segment of
spine flops, which ends in a lockup latch, and then passes through the
partition to its ``scan_out`` port, as before. In functional mode the
partition's scan input takes the port directly, through a select on
``scan_en``. The spine's four chains keep the rest of the spine's flops.
The following table gives the chains (run r16).

=========== =============== ========================= ======= ============
Chains      Place           Flops each                Latches Shift cycles
=========== =============== ========================= ======= ============
0 to 3      Fiber 0         732: 74, 74, 73 and 73 of 1 each  732
                            the spine, then 658, 658,
                            659 and 659 of the
                            partition
4 to 7      Fiber 1         as chains 0 to 3          1 each  732
8 to 11     Spine           734                       none    734
12 to 15    Fiber 2         as chains 0 to 3          1 each  732
16 to 19    Fiber 3         as chains 0 to 3          1 each  732
=========== =============== ========================= ======= ============

A load or unload takes 734 shift cycles, 29.4 us at the shift clock of 40
ns, where releases 1.1 and 1.2 took 1,028 (41.1 us). The 16 latches are
``scan_lockup_u_fiberF_C`` (``sg13g2_dllrq_1``, open while the clock is
low, reset tied inactive), clocked by the spine's tree. A latch adds no
shift cycle: it passes the segment's last bit on the falling edge, and the
partition captures it on the next rising edge. The description that test
generation needs, every chain in shift order with its ports, flops, latch
and partition, is ``build/botda13/checks/scan_description.txt``, written
by ``make r13-chains``. The scan shift simulation passes a pattern through
all 20 chains of the routed netlists, and shift-mode hold at each latch is
met at both corners (run r16): from the last spine flop into the latch at
least 0.462 ns at the slow corner and 0.202 ns at the fast one in flat
timing, and from the latch into the partition about half a shift period.

12.2 Clock
----------

The H-tree's trunk, branches and the partitions' four taps are as in
releases 1.1 and 1.2. The spine branch now feeds two taps: ``clk_tap_band`` for the north band's registers
and ``clk_tap_spine``, dropped on TopMetal1 to the middle of the spine's
body, for the rest of the spine, the lockup latches included. Each has a
delay chain that matches the spine to the partitions. The following table
gives the clock arrivals by level, from the project's flat timing with each
level's own extraction (run r16), from the clock port.

======== ============ ============ =========== ========= =========== ==========
Corner   Partitions'  Spine's mean Difference  Latest    Skew (ns)   Tap spread
         mean (ns)    (ns)         (ns)        (ns)                  (ps)
======== ============ ============ =========== ========= =========== ==========
slow     1.899        1.897        -0.002      1.996     0.270       3
typical  1.168        1.174        +0.006      1.239     0.178       2
fast     0.755        0.762        +0.006      0.805     0.122       1
======== ============ ============ =========== ========= =========== ==========

The limits are 50 ps on the difference at the slow corner, 5.1 ns of
insertion delay, 0.350 ns of skew at the slow corner in this release (0.6
ns in the specification) and 100 ps of tap spread. The lockup latches'
gates, counted apart since they are not edge-triggered, see the clock's
rising edge 1.860 to 1.963 ns after the port at the slow corner and 0.719
to 0.766 ns at the fast one.

12.3 Spare cells
----------------

The spare groups keep their count and mix: 27 groups of 19 cells in the
top, 20 in the spine and 7 in the north band, in the places that release
1.1 gave them (section 8, and the release notes, section 7), and the
partition's 16 groups as release 1.2 left them. The top's groups stand at
the following places, lower left corners, in um.

================= ===================================================
Groups            Places
================= ===================================================
``spare_spine00`` x 3,090.24, 3,302.88, 3,515.04 and 3,727.68 (west to
to ``spine19``    east) in rows at y 325.08, 491.40, 653.94, 816.48
                  and 979.02 (south to north), numbered west to east
                  and then north
``spare_north00`` y 1,281.42, x 2,380.80, 2,695.20, 3,009.60, 3,324.00,
to ``north06``    3,637.92, 3,952.32 and 4,266.72
================= ===================================================

12.4 Antennas, extra DRC rules and density
------------------------------------------

The kit's antenna deck, run with only diodes over 0.16 um2 counted (``make
r13-antenna``, 34.6 minutes), finds no marker in release 1.3's merged GDS,
and its highest cumulative metal ratio is 169.2 against 200 (run r16). The
spine's body tap, whose TopMetal1 drop joins its driver only through
TopMetal2, has an ``sg13g2_antennanp`` under the drop for that reason.
The top's DRC with the kit's extra rules (``make r13-drc-extra``, the
sign-off command's drc check with ``extra_rules`` on) ran 862 rules on the
same GDS, alone on the machine, and found no marker, with the partitions
and SRAMs as black boxes checked in their own runs (run r16).

The kit's density deck ran as shipped on release 1.3's merged GDS (``make
r13-density``, 58.6 minutes beside other runs), and the project's script
measured each metal. As in section 10, only minimum rules fired (the global
minimum of each metal but TopMetal2 and of Activ, and the 800 um window
minimum on Metal2 to Metal5, in 51, 19, 51 and 51 windows), and no maximum
or slit rule, so the chip's fill must reach into the block. The following
table gives the drawn density (run r16).

=========== ========== ============ =============
Layer       Density    Lowest       Highest
                       window       window
=========== ========== ============ =============
Metal1      28.38%     26.84%       31.40%
Metal2      23.07%     15.09%       22.57%
Metal3      26.51%     17.68%       25.91%
Metal4      25.98%     17.18%       24.87%
Metal5      12.82%     8.79%        13.81%
TopMetal1   23.33%     17.30%       27.30%
TopMetal2   32.36%     30.07%       34.18%
=========== ========== ============ =============

12.5 Hand-off
-------------

``make r13-handoff`` collects release 1.3's views into
``build/botda13/handoff/``, in the layout of section 2: the merged GDS,
the top's LEF, whose pins and outline are release 1.2's, and the
partition's, Liberty of both levels at the slow, typical and fast corners,
the routed netlists, sign-off's SPEF at each corner, the constraints of
each level and mode, release 1.3's H-tree script and tap arrivals, the
density notes, and ``test/scan_chains.txt``, the chain description of
section 12.1. Its manifest names release 1.3 and the commit. In run r16 it held 30
files from the release run's clean clone (commit cdec69c), and its
constraints read alone gave every slack within 63 ps of sign-off's (the
partition's typical setup; the top's largest difference was 47 ps, shift
hold at the slow corner), against 95 ps allowed in functional mode and 400
ps in shift.

13 Release 2.0, the 115 MHz grade
=================================

Release 2.0 is the block at 115 MHz (8.6957 ns) with the function of
release 1.2, ``FORMAT`` included, and new base layers at both levels
(implementation plan, section 14). Its ports, pin shapes, pin order and
outlines are those of release 1.2's partition and release 1.3's top, which
sign-off's frozen check holds, so sections 3 and 5 stand as they are and
either grade drops into one chip floorplan. The clock port's period and the
reset bound are 8.6957 ns, and scan shift stays at 25 MHz. The port delays
of the top are the same in nanoseconds as in release 1.3: 3.8 ns on the ADC
bus and trigger and 4.8 ns on the streams. A shot of 4,096 cycles covers
about 3.56 km of fiber and a bin about 7.0 m (interface specification,
section 9). ``make g115-signoff`` builds and signs off release 2.0, and
``make g115-handoff`` collects its views into ``build/g115/handoff/`` as
section 2 describes.

13.1 Partition port budgets
---------------------------

One set of budgets holds in all four placements, counted from the
partition's mean register arrival. Every chain port has its buffer at its
pin, so a chain input presents at most 0.0054 pF. The following table
gives the budgets.

=========================== ======== ======== =================================
Ports                       Max (ns) Min (ns) Note
=========================== ======== ======== =================================
``adc_sample``,             4.50     -0.30    The top's 3.8 ns and 0.7 ns of
``adc_trigger``                               wiring, as in release 1.3
Chain inputs                4.45     -0.10    4.85 ns in release 1.3
Chain outputs               4.45     -0.25    4.85 ns in release 1.3
``scan_*``, ``test_mode``,  25%      0        A quarter of the mode's period
``fiber_id``
``rst_n``                   8.6957   none     Asynchronous, no hold check
=========================== ======== ======== =================================

13.2 Clock
----------

The H-tree, its taps and the spine's delay chains are release 1.3's. The
following table gives the clock arrivals by level, from the project's flat
timing with each level's own extraction (run r17), from the clock port.

======== ============ ============ =========== ========= =========== ==========
Corner   Partitions'  Spine's mean Difference  Latest    Skew (ns)   Tap spread
         mean (ns)    (ns)         (ns)        (ns)                  (ps)
======== ============ ============ =========== ========= =========== ==========
slow     1.851        1.880        +0.029      1.966     0.247       6
typical  1.136        1.167        +0.031      1.223     0.168       4
fast     0.739        0.761        +0.023      0.801     0.115       2
======== ============ ============ =========== ========= =========== ==========

The lockup latches' gates see the clock's rising edge 1.839 to 1.911 ns
after the port at the slow corner and 0.731 to 0.765 ns at the fast one.
Within a partition its sum SRAMs are clocked about 0.05 ns before its
registers' mean, as the tree builds them, and no SRAM clock is moved.

13.3 Scan chains
----------------

The grade's spine holds 4,196 scan flops, 84 more than release 1.3's, for
the ratio divider's multiples, and each partition 2,634 in chains of 658,
659, 658 and 659. The following table gives the chains (run r17).

=========== =============== ========================= ======= ============
Chains      Place           Flops each                Latches Shift cycles
=========== =============== ========================= ======= ============
0 to 3      Fiber 0         737: 79, 78, 79 and 78 of 1 each  737
                            the spine, then 658, 659,
                            658 and 659 of the
                            partition
4 to 7      Fiber 1         as chains 0 to 3          1 each  737
8 to 11     Spine           735                       none    735
12 to 15    Fiber 2         as chains 0 to 3          1 each  737
16 to 19    Fiber 3         as chains 0 to 3          1 each  737
=========== =============== ========================= ======= ============

A load takes 737 shift cycles, 29.5 us at 25 MHz, against 769 allowed. The
latches and selects are as in section 12.1. The chain description for test
generation is ``test/scan_chains.txt`` in the hand-off (``make
g115-chains``). Shift-mode hold from the last spine flop into each latch is
at least 0.416 ns at the slow corner and 0.170 ns at the fast one in flat
timing.

13.4 Spare cells
----------------

The partition's 16 groups stand where release 1.1 put them, and none is
used, since ``FORMAT`` is in the base layers. The top's 27 groups keep the
places of section 12.3.

13.5 Reset
----------

The partition's synchronizer stands beside the bypass mux at the root of
its reset tree (implementation plan, section 14.2). The following table
gives each level's synchronized reset in functional mode, from ``make
g115-checks`` (run r17), the partition's as a copy timed in the top.

=============== ====== ====== ================ ============== ==============
Level           Pins   Depth  Latest arrival,  Recovery,      Removal,
                              slow / fast (ns) slow / fast    slow / fast
=============== ====== ====== ================ ============== ==============
``botda``       4,194  6      4.209 / 1.693    5.616 / 7.317  1.502 / 0.551
``botda_fiber`` 2,632  5      3.876 / 1.525    5.907 / 7.448  1.589 / 0.574
=============== ====== ====== ================ ============== ==============

13.6 Antennas, extra DRC rules and density
------------------------------------------

The kit's antenna deck, run with only diodes over 0.16 um2 counted (``make
g115-antenna``), finds no marker in either level's GDS of release 2.0, and
its highest cumulative metal ratio is 166.3 in the partition and 168.3 in
the merged top against 200 (run r17). The partition's sign-off ran its drc
check with the kit's extra rules in a run of its own and found no marker.
The top's run with the extra rules (``make g115-drc-extra``) had not
finished when these notes were written.

The kit's density deck ran as shipped on both levels' GDS (``make
g115-density``). As in section 12.4, only minimum rules fired, so the
chip's fill must reach into the block. The following table gives the top's
drawn density (run r17).

=========== ========== ============ =============
Layer       Density    Lowest       Highest
                       window       window
=========== ========== ============ =============
Metal1      28.51%     26.45%       32.07%
Metal2      23.10%     15.05%       22.85%
Metal3      26.64%     18.03%       26.27%
Metal4      25.96%     17.19%       25.26%
Metal5      13.03%     9.07%        14.48%
TopMetal1   23.33%     17.30%       27.30%
TopMetal2   32.36%     30.07%       34.18%
=========== ========== ============ =============

13.7 Hand-off
-------------

``make g115-handoff`` collects release 2.0's views into
``build/g115/handoff/``, in the layout of section 2: the merged GDS, both
levels' LEF and Liberty at the slow, typical and fast corners, the routed
netlists, sign-off's SPEF at each corner, the constraints of each level and
mode at 8.6957 ns, the H-tree script and tap arrivals, the density notes,
the drain-latency report in ``notes/drain_latency.txt``, and
``test/scan_chains.txt``, the chain description of section 13.3. Its
manifest names release 2.0 and the commit. In run r17 it held 31 files from
the release run's clean clone (commit 4bf0ab7), and its constraints read
alone gave every slack within 6 ps of sign-off's, against 87 ps allowed in
functional mode and 400 ps in shift.

13.8 Release 2.1
----------------

Release 2.1 takes the place of release 2.0 in the grade with the same
ports, pin shapes, pin order, outlines, port budgets and constraints, so
every subsection above holds for it, and ``make g115-signoff`` and ``make
g115-handoff`` build it in place of release 2.0. The following differs for
integration:

* The partition's registers are clocked later behind its clock pin
  (mean 1.63 ns at the slow corner against 1.20 ns), which its timing views
  carry. The top's delay chains match the spine to it, and the strip's
  insertion delay is 2.396 ns (run r18).
* The packet parser's buffer words are clock-gated. They keep their
  asynchronous reset, so the interface specification's reset section holds
  as it is.
* The strip draws 140.23 mW at the workload, typical corner, against
  148.71 mW (run r18).
* The hand-off's manifest names release 2.1 and its commit.

14 Releases 1.4 and 2.2
=======================

Releases 1.4 and 2.2 take the places of releases 1.3 and 2.1 in their
grades with the same ports, signal pin shapes, pin order, outlines, port
budgets and constraints, so every section above holds for them, and ``make
r14-signoff``, ``make r14-handoff``, ``make g115-signoff`` and ``make
g115-handoff`` build them. Both levels of each are laid out anew. The
following differs for integration:

* A fiber whose bit in ``DRAIN_MASK`` is clear no longer holds the drains of
  the other fibers (interface specification, section 6.2). Software clears
  the bit of an unused fiber, or of one whose pump has stopped, in its first
  configuration packet or at any later time. A frame already draining is
  sent whole, and a window that closed while the bit was clear is drained,
  whole, once the bit is set again.
* The chain carries the withdraw command and the withdrawn flit (section
  5.1 of that specification) between the spine and the partitions only.
  No port changes.
* Release 1.4's partition is clocked later behind its clock pin than
  release 1.3's (1.741 ns against 1.269 ns mean at the slow
  corner), which its timing views carry, and the top's delay chains take up
  to twelve buffers to match the spine to it.
* The VSS pins, the sides of the inner ring, lie 1 um nearer the core than
  in releases 1.3 and 2.1 and are 2 um shorter (section 5), so that the
  rings keep the 5 um of rule TM2.bR. VDD's pins are unchanged.
* The hand-offs' manifests name releases 1.4 and 2.2 and their commit.
