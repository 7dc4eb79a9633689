===============================================================================
Alappuzha-BOTDA implementation plan
===============================================================================

1 Design
========

Alappuzha-BOTDA is the probe channelizer and gain fitter of a four-fiber
Brillouin optical time-domain analysis (BOTDA) interrogator, built in IHP
SG13G2 for one 105 MHz clock. Each fiber has its own hardened partition,
``botda_fiber``, placed four times in a strip. The shared logic of the
central spine, ``botda_spine``, is flat in the top level ``botda``. What is
seen at the ports and registers is specified in the interface
specification. This document gives the structure, floorplan, clocking,
power and test of the implementation, with the main sizes and margins.

The following table gives the main figures.

======================== ==================================================
Item                     Value
======================== ==================================================
Clock                    ``clk``, 9.5238 ns (func), 40 ns (shift)
Fibers                   4, one partition each
Tones                    8, at ``(k + 1/2) fs / 16``, 3.28 to 49.2 MHz
Range bins               1 to 512, 8 samples (about 7.6 m of fiber) each
Shot                     4,096 cycles (about 3.9 km of fiber)
Window                   1 to 4,096 shots
Sums                     4,096 of 32 bits per partition, in four SRAMs
Fit rate                 one bin per 8 cycles
Planned cells            15,000 per partition, 16,000 in the spine
SRAMs                    16 two-port 1024x32, 2 single-port 512x64
======================== ==================================================

2 Partition
===========

2.1 Pipeline
------------

The units of the partition are listed below in data-flow order. Each is one
module.

================= =========================================================
Unit              Function
================= =========================================================
fiber_sequencer   Triggers, shots, frames, windows, drain and clear control
fiber_fir         Eight-branch polyphase FIR, even and odd taps summed apart
fiber_fft         Twiddle and streaming 8-point FFT, one tone a cycle
fiber_power       Squared magnitude with scale, 20 bits
fiber_accum       Read-modify-write of the sums, clear and drain
fiber_chain       Chain ports, receive buffers, credits, command decode
fiber_regs        Configuration registers
================= =========================================================

The accumulator reads a sum at edge E0, registers the SRAM read data at its
pins at E1, registers the sum at E2 and writes it at E3. The same address
recurs after 8 cycles at the earliest, so the read-modify-write needs no
bypass. The SRAM access takes about 79% of the period at the slow corner,
so no logic lies between the SRAM's output pins and the first register.

2.2 Sizing of ``TAPS``
----------------------

``TAPS`` is set at the first synthesis so that four partitions and the
spine come nearest 76,000 cells. The counts are in the run record of that
synthesis.

3 Chain
=======

3.1 Credits and buffers
-----------------------

A drain flit takes its credit when its SRAM read is issued, two cycles
before its output register, and the credit comes back from the next
receiver three cycles after the flit leaves the output register (one cycle
in the receiver's input register, one to leave its buffer and one in the
credit register). The loop is therefore 6 cycles. A receive buffer must
hold at least 6 entries to sustain one flit a cycle. It holds 8, so that a
buffer that passes a flit straight through when empty still keeps two
entries of slack, and a credit counter of 4 bits covers it.

3.2 Reset release
-----------------

Every level releases its reset through the same two-flop synchronizer, so
two levels leave reset at most one cycle apart, plus the skew of ``rst_n``
at their pins. A receiver grants its first credit 16 cycles after its own
release, which covers any sender that leaves reset up to 15 cycles later.

3.3 Drain latency
-----------------

A sum read from an outer partition reaches the fitter's input register at
E6, six edges after its read address is sampled (interface specification,
section 5.3). Both inner-partition hops are a pass-through of an empty
buffer.

4 Spine
=======

The spine holds ``spine_axis_rx`` (configuration parser), ``spine_chain``
(both chain endpoints and the drain scheduler), ``spine_fitter``,
``spine_result`` (result ping-pong and output stream) and ``spine_regs``
(weights and settings). Back-pressure on ``m_axis_`` stalls the result
stream, then the fitter, then the chain credits, and last the drain.

5 Floorplan
===========

5.1 Partition
-------------

The partition's width is set by its SRAM rows. Each row holds two SRAMs of
685.49 um and a gap of 79 um, so the partition is 1,450 um wide. The two
rows take 2 x 385.37 um of its height, and the logic band between them
takes the rest. The band's height ``h`` follows from the utilization
target of 52%, counted as standard-cell area over core area less the
macros, where the free area holds the band and the two gaps between the
SRAMs:

    free area = 1450 h + 2 x 79 x 385.37 um2 = 1450 h + 60,888 um2

    h = (cell area / 0.52 - 60,888 um2) / 1450 um

With the planned band of 400 um the partition was 1,450 um by 1,171 um
until the RTL was frozen. The frozen RTL routes to 355,508 um2 of
standard cells, so the free area at 52% is 683,669 um2 and the core is
1,740,338 um2 with the SRAMs, which gives a height of 1,200.17 um. Rounded
up to 318 rows, the partition is 1,450.08 um by 1,202.04 um (1,743,054 um2)
and the logic band is 431.3 um high. The outline is a whole number of
sites (3,021 of 0.48 um) and rows (318 of 3.78 um), because an outline that
is not would shrink the core and leave the SRAMs off the edges. The SRAMs carry
halos of 40 um at their sides, which keep the 79 um gaps free of logic, and
12 um above and below.

The routed partition is shown below, with its four sum SRAMs in two rows
and their pins facing the logic band between them.

.. image:: images/botda_fiber_final.png
   :width: 420
   :alt: Routed botda_fiber partition

The north SRAMs are placed R0 and the south SRAMs MX, so that every SRAM
pin faces the logic band and no chain signal crosses a macro. The ADC bus
and the scan ports enter in the south gap and the clock in the north gap.
The chain pins sit on the west (inner) and east (outer) edges at the height
of the band, each ``ochn_`` bit at the height of its ``ichn_`` bit, so that
copies placed side by side, mirrored or not, face each other across the
channel.

5.2 Top
-------

The strip holds, from west to east, fiber 0 (MY), fiber 1 (MY), the spine,
fiber 2 (R0) and fiber 3 (R0). The channels between two partitions are
39.84 um wide, because 40 um is not a whole number of sites and would move
every later partition off the site grid, and the spine keeps 20.16 um from
its neighbours. The following
table derives the width.

============================== ==========
Item                           Width (um)
============================== ==========
Four partitions                5,800
Spine                          850
Two channels between fibers    80
Two spine clearances           40
Ring and margin, both sides    80
Total                          6,850
============================== ==========

A north band holds the H-tree trunk and its buffers, the stream and clock
ports at the centre and the stream logic, and the ring runs outside the
core. Rows under each partition's ADC and scan pins hold a buffer for each
port that only reaches a partition pin, because the sign-off electrical
check wants a buffer at every port. The following table derives the
height.

============================== ===========
Item                           Height (um)
============================== ===========
Ring and margin, south         41.58
Port rows (4 rows)             15.12
Partitions (318 rows)          1,202.04
North band (16 rows)           60.48
Ring and margin, north         41.58
Total                          1,360.80
============================== ===========

The strip is 6,851.04 um by 1,360.80 um (9.32 mm2).

In release 1.3 each partition chain runs from its scan pins on the south
edge to a segment of spine flops and back (section 8.1): about 2.4 mm each
way for fibers 0 and 3 and about 1 mm for fibers 1 and 2, 32 runs and about
54 mm of wire in all. The platform's signal wire estimate, 2.07 ohm/um and
0.173 fF/um, gives a 2.4 mm run 5.0 kohm and 415 fF, so no cell drives one
within the repair's slew bound of 0.9 ns at the slow corner: a run needs a
repeater about every millimetre, where a stage of 1 mm (2.1 kohm, 173 fF)
behind an ``sg13g2_buf_4`` keeps its edge near 0.8 ns. The three lower port
rows therefore get repeater spans along the whole south strip, wherever a
span keeps a site's gap from the port rows under the partitions' pins. The
following table derives their size.

============================================ ================================
Item                                         Value
============================================ ================================
Repeaters, fibers 0 and 3 (16 runs of 2.4    2 a run, 32
mm)
Repeaters, fibers 1 and 2 (16 runs of 1 mm)  1 a run, 16
Runs passing one place at most               16 (8 chains, both ways)
Span pitch                                   240 um, so a repeater stands
                                             within 120 um of its ideal place
Span                                         60.48 um x 3 rows = 181 um2,
                                             room for 45 ``sg13g2_buf_4``
                                             (3.84 um wide), against 16
                                             runs that may need one there
Spans                                        28 places x 3 rows = 84
Span area                                    19,204 um2
============================================ ================================

A span is wider than the TopMetal1 strap pitch of 50.16 um, so at least one
strap crosses it and feeds its rails. In run r16 the repair put 57 slew
buffers and 14 timing buffers into the spans, with the spine's eight scan
port buffers and a few other cells: 86 cells in all, about 6% of the span
area. The rows take no height of their own: they lie inside the 15.12 um of
port rows of the table above.

5.3 Area in the 115 MHz grade
-----------------------------

The 115 MHz grade (release 2.0) keeps the partition's outline of section
5.1 and the strip of section 5.2, so that either grade drops into one chip
floorplan. Its partition synthesizes ``FORMAT`` in the base layers, and
repair at the shorter period takes a little more area. The following table
gives the routed partition against the requirements' target of 52%, counted
as in section 5.1 (run r17).

=============================== ============== ==============
Figure                          Release 1.2    Release 2.0
=============================== ============== ==============
Standard cells                  22,810         23,591
Standard-cell area              357,981 um2    363,548 um2
Utilization, core less macros   52.2%          53.0%
Hold buffers, share of area     1.34%          1.21%
=============================== ============== ==============

The grade may reach 54% before the outline is reopened, so the partition
keeps its 1,450.08 by 1,202.04 um.

The top's spine meets its north band only through the two 33 um channels
beside the north SRAM, since the SRAM blocks Metal2 and Metal4, the
vertical layers. At release 1.3's placement density of 0.68, the grade's
timing drew 3,780 cells into the band above the spine (3,392 in release
1.3), and the global route was left with 1,886 gcell edges short of tracks
in the channels. The grade's top is placed at a density of 0.72, which
keeps more of the spine's logic in its body: 3,192 cells in the band, and
a global route with every edge within its tracks. The spine's rows are
65.7% full after routing.

6 Clock
=======

The clock enters at the centre of the north edge. The H-tree runs on
TopMetal2 (horizontal) and TopMetal1 (vertical) in tracks left free by the
top grid, from the root buffer to one tap above each partition's clock pin
and one for the spine. The following table gives the tap positions from the
west edge of the strip.

========== ====== ===============================================
Tap        x (um) Distance from the root (um)
========== ====== ===============================================
Fiber 0    765    2,660
Fiber 1    2,255  1,170
Spine      3,425  0
Fiber 2    4,595  1,170
Fiber 3    6,085  2,660
========== ====== ===============================================

The west and east branch buffers sit midway between their two taps, 1,915
um from the root and 745 um from each tap. The spine branch is matched to
them in stages and load. Every branch uses the same cells, and the arrival
spread of the taps must stay within 100 ps at the slow corner.

The H-tree's root, branch and tap buffers are one cell (``sg13g2_buf_16``).
The spine's branch carries one tap load where the others carry two, so its
wire is folded to the side branches' length. On the routed layouts the
taps arrive within 2 ps of each other at the slow corner.

Each partition builds its own tree from its clock pin, and its timing views
give that latency. The top builds the spine's tree from its tap to the same
latency. Insertion delay is at most 5.1 ns from the clock port to every
flop and SRAM clock pin, and skew at most 0.6 ns across all of them.

6.1 Spine latency in release 1.3
--------------------------------

In releases 1.1 and 1.2 the spine's tree hangs from one tap in the north
band and crosses the whole spine, and the spares and the reset tree made it
deeper than the partitions'. In flat timing of release 1.2 with extracted
parasitics at the slow corner its registers are clocked 0.140 ns after the
partitions' on average, and the skew is 0.475 ns (run r16). Release 1.3
keeps the H-tree's trunk, branches and the partitions' four taps as drawn,
and changes only the spine's side:

* The spine branch feeds two taps. The band's tap stands 24 um west of the
  branch buffer and drives the registers of the north band. The body's tap
  stands at the middle of the body's registers, 24 um east of their
  centroid, and is reached by a TopMetal1 drop from the branch's track. An
  antenna diode beside the body tap, with a via stack from the drop onto
  its pin, takes the drop's charge while TopMetal1 is etched (section 12).
  Every other sink, the lockup latches included, hangs on the body's tap.
* Each tap's tree is built with clusters of 8, the library's fanout limit
  for clock nets, so it is shallow and lands early.
* A delay chain between each tap and its tree brings it to the partitions'
  mean register arrival at the slow corner. The chain's last buffer
  (``sg13g2_buf_16``, ``_8`` or ``_4``) drives the tree's first level and
  sets steps of 40 to 120 ps; up to three buffers ahead of it
  (``sg13g2_buf_2``, ``_4`` or ``_16``), each driving one input, fill in
  between in steps of about 30 ps. The clock-tree stage builds and times
  each chain of that set, and keeps the one that lands nearest, once before
  hold repair and once after it.
* The target is the partitions' mean register arrival: the latency that
  the partition's slow view gives at its clock pin, plus the difference
  between the partition's mean register arrival and that latency, 0.105 ns
  when the partition is timed alone with its own extraction.
* The clock-tree stage's estimate of the spine's mean differs from routed
  timing by 20 to 60 ps, so the top's route ECO stage sizes each
  chain's buffers again from ``sg13g2_buf_2`` to ``_16`` on extracted
  wires, keeping the chain's length and nets, and keeps a new set only where
  it lands more than 5 ps nearer. In run r16 it changed the body tap's
  chain from one ``sg13g2_buf_8`` (31 ps late) to one ``sg13g2_buf_16``
  (10 ps early), and the band tap's from four ``sg13g2_buf_4`` (21 ps
  late) to ``sg13g2_buf_2``, ``_4``, ``_4`` and ``_4`` (0 ps).

The match is measured after routing in flat timing with both levels'
extracted parasitics, which reports the lockup latches' clock arrivals on
their own, since they are not edge-triggered. The following table gives
the targets and the figures of run r16 at the slow corner.

================================= =========== ============ ============
Figure                            Target      Release 1.2  Release 1.3
================================= =========== ============ ============
Spine minus partitions, mean      <= 0.050 ns +0.140 ns    -0.002 ns
Flat skew                         <= 0.350 ns 0.475 ns     0.270 ns
Tap spread                        <= 100 ps   2 ps         3 ps
Insertion delay                   <= 5.1 ns   2.204 ns     1.996 ns
================================= =========== ============ ============

6.2 Clock of the 115 MHz grade
------------------------------

The 115 MHz grade runs the same H-tree, taps, delay chains and latency match
as release 1.3 at a period of 8.6957 ns. Scan shift stays at 25 MHz.

The sum banks' read binds the period. The accumulator registers the read
data at the SRAM pins, so one cycle holds the SRAM's access, the capturing
scan flop's setup, the 5% late derate and 0.3 ns of uncertainty. The
following table gives that floor over the whole of the slow corner's
Liberty tables (``make g115-sram-floor``), with the scan flop's setup at up
to 0.78 ns.

=================================== ================ ================
SRAM                                Access (ns)      Floor (ns)
=================================== ================ ================
``RM_IHPSG13_2P_1024x32`` (sums)    7.30 to 7.71     8.75 to 9.18
``RM_IHPSG13_1P_512x64`` (results)  6.31 to 6.73     7.70 to 8.14
=================================== ================ ================

The tables' corners overstate the floor, because the read path sees a short
clock edge and the load of one flop. In flat timing of the routed grade the
worst sum read takes 7.825 ns of access (with the derate) and 0.322 ns of
setup, and its SRAM is clocked 0.09 ns after the capturing flop, which
leaves +0.245 ns. The result SRAMs keep +1.228 ns. No SRAM clock is taken
early. The kit gives no cycle time for either SRAM (no ``min_period`` in the
Liberty files, none in the datasheet), so that stays unchecked.

The following table gives the clock figures of the routed grade in flat
timing with both levels' extraction at the slow corner (run r17).

================================= =========== ============ ============
Figure                            Target      Release 1.3  Release 2.0
================================= =========== ============ ============
Spine minus partitions, mean      <= 0.050 ns -0.002 ns    +0.029 ns
Flat skew                         <= 0.350 ns 0.270 ns     0.247 ns
Tap spread                        <= 100 ps   3 ps         6 ps
Insertion delay                   <= 5.1 ns   1.996 ns     1.966 ns
================================= =========== ============ ============

The grade's placement put the body tap's TopMetal1 drop 2.45 um from the
spine branch buffer's, and their TopVia2 pads, 1.9 um wide, broke the
TopMetal1 spacing. The H-tree stage now keeps the body tap's drop clear of
the branch's other drops, as it does of the grid's straps. Release 1.3 built
with that change gives the same GDS.

7 Timing
========

7.1 Corners and margins
-----------------------

Setup is timed at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners, with a derate of 5% early and late on cells and nets, 0.3 ns
of setup uncertainty and 0.05 ns of hold uncertainty.

7.2 Chain hops
--------------

A chain hop launches and captures on clock branches that share only the
root. About 2 ns of latency on each side is not common, so OCV costs about
0.2 ns of hold at the slow corner and 0.1 ns at the fast one. With the tap
spread of 0.1 ns and the hold uncertainty of 0.05 ns, a hop needs about
0.35 ns of hold margin at the slow corner. Each partition reserves it with
registers at its pins and a negative minimum input delay on every chain and
ADC input, and flat timing with extracted parasitics across both levels
confirms it.

7.3 Partition port budgets
--------------------------

One set of budgets holds for all four placements, because every budget is
symmetric across the two edges and the two directions, and counts from the
mean clock arrival at the partition's registers. The following table gives
the budgets of ``botda_fiber``.

=========================== ======== ======== =================================
Ports                       Max (ns) Min (ns) Derivation
=========================== ======== ======== =================================
``adc_sample``,             4.50     -0.30    Top's 3.8 ns, plus 0.7 ns for
``adc_trigger``                               the top's wiring to the pins
Chain inputs                4.85     -0.10    See below
Chain outputs               4.85     -0.25    See below
``scan_*``, ``test_mode``,  25%      0        A quarter of the period of the
``fiber_id``                                  mode
``rst_n``                   9.5238   none     Asynchronous, bounded by one
                                              period, no hold check
=========================== ======== ======== =================================

A chain hop is a register at the sender's pin, about 0.1 ns of wire across
the channel and a register at the receiver's pin. Each side pays the setup
uncertainty of 0.3 ns in its own analysis, and the hop pays 0.2 ns of OCV on
the branches that it does not share and 0.1 ns of tap spread, so the two
budgets must meet

    out + 0.1 + in + 0.2 + 0.1 + 0.3 <= 9.5238 ns,  out + in <= 8.82 ns

With 4.85 ns on each side, each partition keeps 4.37 ns for its own pin
paths, and the sum of 8.75 ns leaves 0.07 ns. For hold, the sender's output
may change no earlier than 0.25 ns after its own mean clock, and the
receiver's input register is constrained as if data came 0.10 ns early, so a
hop reserves the 0.35 ns of section 7.2.

The ADC minimum of -0.30 ns covers the branch OCV and tap spread between the
top's mean clock arrival, to which the top's budget counts, and the
partition's own. Hold at the ADC pin registers is met with delay cells
inside the partition.

7.4 RTL freeze
--------------

The RTL is frozen at commit ea6b134, with ``TAPS`` = 4. After the freeze an
RTL change needs a reason from a report, a review or a failing test, and is
recorded with that reason. The partition's outline was derived at the
freeze, as section 5.1 gives.

7.5 Timing of the 115 MHz grade
-------------------------------

Release 1.3's routed layouts were first timed flat with both levels'
extraction at 8.6957 ns (``make g115-baseline``). The following table gives
every path class that missed setup or came within 0.1 ns, by unit, with its
worst slack and number of endpoints.

========================== =================================== ======= =====
Unit                       Path class                          Slack   Ends
========================== =================================== ======= =====
Partition FIR              ``FORMAT`` spare flop to            -0.318  24
                           ``branch_odd``
Spine fitter, ``u_ratio``  ``divisor_q`` to ``remainder_q``    -0.253  25
Spine chain                ``active_side_q`` to ``fill_q``     -0.004  3
Partition FIR              ``FORMAT`` spare flop to            +0.021  28
                           ``branch_even``
Spine fitter accumulator   ``align_tone_q`` to ``product_a_q`` +0.098  8
========================== =================================== ======= =====

Each miss had its own cause:

* ``FORMAT`` was a spare flop in release 1.2, wired in metal to the four tap
  reads across the band through a spare buffer and an XOR. The grade
  synthesizes it as RTL in the base layers, with the XOR at each tap read
  as before, so a write still acts on every product formed after it. The
  register then stands by the taps, and its path is an ordinary tap path.
  No stage was added, so no sample, XOR and coefficient had to move
  together.
* ``u_ratio`` chained three 26-bit subtractions in each cycle. The grade's
  divider (``spine_fitter_ratio``) takes the same 3 bits a cycle as one
  radix-8 digit: it compares four times the remainder with all seven
  multiples of the divisor at once and keeps the largest that fits. The
  odd multiples are formed in the load cycle. It still loads in one cycle
  and takes 7 more, so the fitter keeps 8 cycles a bin. The digit equals
  the restoring divider's three bits while the remainder is below twice the
  divisor, which holds for every valid bin (``0 < peak < 4c`` with the
  divisor ``2c``). A formal proof checks that equality for any start within
  that bound, and finds a difference without it
  (``tests/test_ratio_divider.py``).
* The chain's 4 ps closed by placement.

``u_inverse``, ``u_position`` and the square root kept their steps, at
+0.389, +0.341 and more than +0.5 ns in the same timing, and no iterative
unit gained a cycle. No stage was added anywhere, so the clock gates'
enables and the fitter's bin counter are as in release 1.3.

The grade placed at +0.182 ns in the partition and +0.410 ns in the top at
the slow corner, with scan flops, clock gates, OCV and uncertainty in, and
closed with the flow's own repair and the top's scripted route ECO stage of
release 1.3. The following table gives the path classes within
0.5 ns of a miss in flat timing of the routed grade (``make g115-classes``,
run r17).

========================== =================================== ======= =====
Unit                       Path class                          Slack   Ends
========================== =================================== ======= =====
Partition FFT              ``branch_odd`` to ``z_re``          +0.171  32
Partition accumulator      Sum bank read to ``read_data_q``    +0.245  512
Partition FFT              ``branch_odd`` to ``z_im``          +0.297  32
========================== =================================== ======= =====

The FFT's class is the FIR-to-FFT twiddle multiply-add, which the earlier
runs named next after the two that missed. The 26 ``remainder_q`` endpoints
of ``u_ratio`` have +1.116 ns.

The partition's port budgets count from its mean register arrival as in
section 7.3, and one set holds in all four placements. The ADC budget stays
4.50 ns, the top's 3.8 ns and 0.7 ns of wiring, since both are the
neighbours' own delays. The chain budgets follow from the hop equation of
section 7.3 at the new period,

    out + 0.1 + in + 0.2 + 0.1 + 0.3 <= 8.6957 ns,  out + in <= 8.00 ns

With 4.45 ns on each side, each partition keeps 3.95 ns for its own pin
paths, and the sum of 7.89 ns leaves 0.10 ns. The minimum delays, and so the
hold reserve of a hop, are unchanged. The scan and strap budgets stay a
quarter of the mode's period, and ``rst_n`` is bounded by 8.6957 ns.

8 Test
======

Every flop is a muxed-D scan flop. Each partition has four chains and the
spine four, so the top has 20 chains. Chains are stitched by location after
global placement and balanced within 5% at each level: 658 or 659 flops in
a partition chain and 1,028 in a spine chain in releases 1.1 and 1.2.
Shifting the longest chain at 25 MHz takes 41 us. Release 1.3 balances the
chains across the levels (section 8.1). In ``shift`` (``scan_en`` and
``test_mode`` at 1), every clock gate is forced on, the reset synchronizers
are bypassed and the SRAM memory enables are held low.

8.1 Chains across levels in release 1.3
---------------------------------------

The partition's four chains are fixed by its layout (658, 658, 659 and 659
flops in release 1.2), so release 1.3 balances the 20 chains at the top:
each partition chain gets a segment of spine flops ahead of its partition,
and the spine's four chains keep the rest. Of the spine's 4,112 scan flops,
each partition copy takes 74, 74, 73 and 73 into its chains 0 to 3, so
every partition chain holds 732 flops, and each spine chain 734. The mean
over the 20 chains is 732.4 and the longest is within 0.22% of it, against
5% (at most 769 flops), so a load takes 734 shift cycles where it took
1,028: 29.4 us at the shift clock of 40 ns, against 41.1 us.

The spine's stitch stage takes the segments from the south of the spine's
body, nearest the strip that the runs follow: the west partitions' from its
west half and the east partitions' from its east half, each half from the
south up in serpentine columns of 40 um, the outer partition's first. The
spine's south end is its result SRAM, so the segments' flops lie about 200
um north of it. Each segment runs from the chain's input port buffer,
which stays in the port row under the partition's pin, to the spine,
through its flops, and back to an ``sg13g2_mux2`` on ``scan_en`` at the
partition's scan input: in functional mode the partition's scan input
takes the port as before, and in shift the segment.

A segment passes from the spine's clock branch to its partition's, whose
taps share only the H-tree's root. Each segment therefore ends in an
active-low lockup latch, ``sg13g2_dllrq_1`` with its reset tied inactive,
clocked by the launching side, the spine's body tap. The latch is open
while the clock is low, so it passes the last spine flop's bit on the
falling edge, half a cycle before the partition captures it, and holds it
through the rising edge on which the spine launches the next bit. A latch
on the partition's clock would give no hold protection, and the partition's
``scan_out`` reserves no hold margin. The other crossings of the chains
need no latch: the port into the segment's first flop is a port path, and
the partition's ``scan_out`` goes to its port as in release 1.1, so release
1.3 adds no partition-to-spine crossing.

Two kinds of paths are new, and both are timed, with no exception, in the
shift mode and in the functional mode's constraints, where scan paths are
timed, as the sign-off configuration lists: the last spine flop into the
latch, a full-cycle path on the spine's clock, and the latch through its run
and the select into the partition's first scan flop, a half-cycle path from
the falling edge. Shift-mode hold at each of the 16 crossings is read from
the top's sign-off with its parasitics and the partitions' views
(``make r13-crossings``), and from flat timing of both levels with their
extraction. The chains' runs take repeaters in the south strip's spans
(section 5.2).

The scan shift simulation shifts a pattern through all 20 chains of the
routed netlists, latches included, and compares each chain's length with
the stitch record, and ``make r13-chains`` writes the chain description
that test generation needs, with the latches in their place.

9 Power
=======

Each partition has Metal1 rails, Metal5 straps over the SRAM rows that
cross the SRAMs' Metal4 supply pins, and TopMetal1 straps over the whole
partition, which are its supply pins. The TopMetal1 straps are 2.2 um wide,
one per net every 16.72 um. The via stacks from the rails to TopMetal1 set
the drop, because the technology LEF gives 20 ohm per cut: straps every
50.16 um gave 9.3% of drop at an estimated 160 mW, every 25.08 um gave 3.1%,
and every 16.72 um gave 1.8%. The Metal5 straps over the SRAMs are 2.0 um
wide, every 20.16 um per net. The top has a ring and TopMetal2
straps over the strip that join the partitions' TopMetal1 pins, and the
spine has its own Metal1, Metal5 and TopMetal1 grid. The ring's VDD and VSS
sides are 10 um wide on TopMetal1 and TopMetal2, with VSS inside, 5 um from
the core and 5 um from VDD, because the kit's recommended rule TM2.bR asks
5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um. The supply is fed
along the north and south edges of the ring. The static IR drop limit of 3%
per rail is shared out as 1.5% in a partition and 1.5% in the top, because
the two drops add.

10 Spare cells
==============

10.1 Group contents
-------------------

A fix made in metal after the base masks can only rewire cells that are
already placed. Most fixes in this design change a control term of the
sequencer, the chain or the registers (an inverted or gated enable, a
missing qualifier), select a different source ahead of a register, correct
a compare or a sign, add a state or pipeline bit, or mend hold or drive on
a long net. Each spare group therefore holds the cells in the following
table, with two of each of the smallest gates, which are the most used.

==================== ===== ================================================
Cell                 Count Use
==================== ===== ================================================
``sg13g2_inv_1``     2     Inverted term
``sg13g2_inv_4``     1     Drive on a long net
``sg13g2_buf_1``     1     Hold delay
``sg13g2_buf_4``     1     Drive on a long net
``sg13g2_nand2_1``   2     Gated term
``sg13g2_nor2_1``    2     Gated term
``sg13g2_a21oi_1``   1     Combined term in one stage
``sg13g2_mux2_1``    1     Different source ahead of a register
``sg13g2_xor2_1``    1     Compare, sign or parity
``sg13g2_sdfrbpq_1`` 1     State or pipeline bit, the design's scan flop
``sg13g2_dllrq_1``   1     Lockup latch between chains (active-low gate)
``sg13g2_tiehi``     1     New constant
``sg13g2_tielo``     4     Ties the group's 29 inputs, eight to a cell
==================== ===== ================================================

A group is 19 cells and 243.1 um2, laid in two neighbouring rows about
33 um long. Every input is tied low, so the flop takes no clock and the flop
and latch are held in reset, and every output is open. Each cell's name
starts with ``spare_``, then the region and group number.

10.2 Reach and spacing
----------------------

A fix routes from the logic to a spare and back, so its extra wire is twice
the distance to the nearest group. At the slow corner an X1 gate of the kit
loads at 4.3 to 4.9 ns/pF, and signal wire carries 0.173 fF/um, so each um
of that detour costs about 0.75 ps. The worst setup slack of either level
at sign-off is about 1 ns. A fix is allowed a third of it, 0.3 ns, for the
detour, which leaves the rest for the spare's own delay (about 0.2 ns at a
light load) and the slower edge that it passes on. That gives a reach of

    reach = 0.3 ns / (2 x 0.75 ps/um) = 200 um

The weakest spare, the AOI, loads at 8.7 ns/pF and reaches half as far,
and the X4 buffer four times as far. Within each region the groups stand
on a grid of the fewest columns and rows that leave no point farther than
the reach from a group centre, counted along x plus y.

10.3 Regions
------------

The spare stage runs on the globally placed design and finds its regions
from the database: the partition's logic band between its SRAM rows, the
spine between its two SRAMs, and the stretch of the top's north band that
holds the top's placed logic. The north band is where the top's longest
wires run, between the partitions and the spine. The south edge of the top
holds only three rows under each partition's ADC and scan pins, 66 um long
and about half filled with port and hold buffers, which leave no room for a
group. The groups are placed fixed and are kept out of resizing, buffering
and repair, and in the north band they keep out of the three rows that the
H-tree's buffers take. The following table gives the regions of the
release 1.1 layouts (run r12). The north band's stretch is found anew in
each run from where global placement put the top's cells.

=========== =========================== ============= ====== ==========
Level       Region                      Size (um)     Groups Farthest
                                                             point (um)
=========== =========================== ============= ====== ==========
botda_fiber Logic band                  1,450 x 401   8 x 2  191
botda       Spine between its SRAMs     850 x 818     4 x 5  188
botda       North band, x 2,240 to      2,200 x 60    7 x 1  187
            4,440
=========== =========================== ============= ====== ==========

The spares take 3,890 um2 in the partition and 6,565 um2 in the top,
1.09% and 1.27% of each level's standard-cell area. The partition's
utilization is 52.2% with them and 51.6% without, and the top's spine, with
the north band above it, is filled to 62.4% with them and 61.7% without.

11 Reset distribution
=====================

Each level's synchronized reset leaves its bypass mux and reaches every
register's asynchronous reset. Liberty limits each buffer to eight loads,
so a tree of 8-way clusters needs ``ceil(log8 N)`` levels for ``N`` loads:
four for the partition's 2,631 reset pins and five for the spine's 4,110.

The reset-tree stage takes out the buffers that global placement put on the
net and splits the loads in halves across the longer side of their box
until each part fits one buffer. Each cut takes whole clusters, and moves
to the widest gap within a quarter of the loads from the middle, so that no
cluster straddles an SRAM. Each buffer stands at the centre of its loads,
level by level, up to one root buffer, which stands beside the mux so that
the mux drives no long wire. Each buffer takes the smallest size that
drives its estimated load (5 fF a pin, and the wire to each load taken half
as long again) with an edge of 0.4 ns or less at the slow corner. Repair
may size the buffers later, but adds no buffer to the tree's nets.

12 Antenna margin
=================

The router repairs antennas after detailed routing. Its stock repair adds
a diode or a metal jumper only to a net that is over the limit, and only
until it is under, so a net can end just below the limit. The layout
repairs instead every net over 85% of the cumulative-area limit, and
routes again after each round, so that no net ends above a ratio of 170
against 200 by the router's count. At the top this runs while the H-tree's
nets are still special, so that the reroute leaves the trunk as drawn.

The repair leaves the trunk alone, so the trunk is drawn to need none. In
release 1.3 the spine's body tap is reached by a TopMetal1 drop that joins
its driver only through TopMetal2, so while TopMetal1 is etched the drop
hangs on the tap's gate alone: 92.4% of the limit by the router's count and
184.8 in the kit's deck with diodes of 0.16 um2 or less not counted. An
``sg13g2_antennanp`` in the row beside the tap, with its own via stack from
the drop, takes that charge (run r16).

13 Metal fix of release 1.2
===========================

Release 1.2 adds the ``FORMAT`` register (interface specification, section
4.7) to the routed partition of release 1.1 with spare cells and metal
alone. No cell is added, removed, resized or moved, and no fill changes.
The fix is a stage of its own on release 1.1's final database, in three
steps.

The edit finds every net from the RTL's register names, as synthesis keeps
them. It builds the decode of ``write_valid & (write_address == 0x004)`` as
three NAND terms of NOR pairs, so that it needs only NOR2, NAND2 and
inverters, with an AOI21 whose A inputs are joined standing in for a NOR2
where a group has none left. The register holds its value through a mux, as
the other settings do. The flag ``config_written`` gains ``write_format &
window_open`` through an AOI21 and an inverter on its next state, where
``window_open`` is ``state_q == 1``, a state in which ``open_window`` is 0.
Each tap read gets an XOR. Every gate is a spare of the group nearest to the
cells that it joins. A strobe that runs to both the mux and the flag, 400 um
apart, gets a spare ``sg13g2_buf_4``, as does the register's output, which
reaches the four tap reads over 450 um.

A net that would pass its fanout limit of eight hands one load, a scan load
where it has one, to a spare buffer, which then drives that load and the new
one. The reset leaves are full but one, so the new register takes its reset
that way, and its clock from a leaf of the ungated tree with room within
the 200 um reach. The register joins the chain hop on its own clock leaf
that adds the least wire, so its scan path sees no skew.

The router reroutes touched nets, but it also moves other wires, clock
wires included, and trims any wire end that leads to no pin. So every net
that the fix does not touch is made special while the touched nets route,
and its wire stays as drawn. The grid layers, Metal5 and TopMetal1, and the
vias Via4 and TopVia1 must not change. Three tap nets have wire on Metal5,
so each keeps its old wire and its loads, and the XOR that now drives it
stands near the register, at the wire's driving end, so that none of the
held wire is left dangling. The touched nets' wire is first cut back from
the pins that each lost, but never on a held layer. Metal5 and Via4 are
then blocked for the router but for 0.37 um round each touched net's own
Metal5 wire and 0.6 um round its Via4 cuts. The first keeps 0.21 um of
spacing from the wire's 0.1 um half width and the via pad, and still
covers the next track at 0.42 um. The second keeps the cut spacing of 0.29
um, so no new Via4 can stand on a held wire.

14 Release 2.0, the 115 MHz grade
=================================

Release 2.0 builds the newest function, release 1.2's with ``FORMAT``, at
8.6957 ns with new base layers at both levels. Its area, clock and timing
are given in sections 5.3, 6.2 and 7.5.

14.1 Sources
------------

The grade's changed units stand as readable RTL in ``rtl/grade115``: the
partition's top, FIR and registers with ``FORMAT``, the fitter's solver, and
the radix-8 ratio divider. The grade's design descriptions
(``designs/botda_fiber_115.json``, ``designs/botda_115.json``) list them in
place of the base units, and every other unit is shared. A grade define in
the shared units was not taken, because release 1.2's patch must still apply
exactly to ``rtl/`` and releases 1.1 to 1.3 must keep their GDS, which any
edit of a shared unit would put at risk. The grade has its own constraints
(``constraints/botda_fiber_115.sdc``, ``constraints/botda_115.sdc``), layout
settings (``flow/botda_fiber_115``, ``flow/botda_115``), build folder
(``build/g115``) and sign-off configurations, and its top runs release 1.3's
stage scripts. The benches are release 1.2's, unchanged.

14.2 Reset tree
---------------

In releases 1.1 to 1.3 the partition's synchronizer stands where placement
puts it, and five repair buffers carry its output 250 um to the bypass mux
at the tree's root (section 11). The grade's reset-tree stage builds the
tree as before, then moves both synchronizer registers beside the mux and
takes the buffers out, so that the asynchronous pin's net makes the run
and the synchronized reset is one short wire. The partition's reset is then
five cells deep (the mux and four levels) where it was ten, and reaches its
latest pin 3.289 ns after the clock at the slow corner, with 5.907 ns of
recovery (run r17). Two earlier attempts on release 1.1's layout moved the
placement so that other limits broke (run r11). In the grade every limit
holds with the new placement.

14.3 Drain latency
------------------

The drain keeps the six edges of section 3.3 from an outer partition's SRAM
read to the fitter's input register, since the limit is 6 cycles. No
register was added on that path, and it closes by placement. A check of the
project's own (``scripts/drain_latency.py``) counts the edges on the RTL and
on both levels' routed netlists: it follows data through every register from
each sum bank's read data to each bit of ``u_spine.u_fitter.input_sum_q``
(the buffers' empty pass-through is the shortest way) and names the
register at each edge. It reads 6 edges on all 128 paths from each outer
partition in the grade's RTL and routed netlists, and 7 on copies with one
register added on the spine's chain input (``make g115-drain``).

14.4 Chain ports of the partition
---------------------------------

A chain port's net crosses the 39.84 um channel to the neighbouring
partition, and the partition's abstract gives its input pin the capacitance
of its own wire up to the port buffer. In the grade's first layout global
placement had drawn the chain ports' buffers up to 885 um into the band,
so an inner partition's chain inputs read up to 0.127 pF, and the top's
sign-off found 22 chain pins with edges up to 1.095 ns against their
limits of 0.95 to 1.0 ns. The grade's hook after the clock tree places each
of the 112 chain ports' buffers at its pin, buffers their internal nets
again and legalizes, before the partition's own repair. The inputs now read
at most 0.0054 pF. The buffers move after the tree is built, because moving
them before it changed the tree builder's balance and raised the
partition's mean clock arrival from 1.20 to 2.10 ns.


15 Release 2.1, area and power recovery
=======================================

Release 2.1 takes the place of release 2.0 in the 115 MHz grade, with the
same function at the ports, the same ports, pin shapes, pin order and
outlines, and new base layers at both levels. It aims at a partition
utilization of at most 52.0% and at less workload power, with no setup or
hold slack given away in flat timing.

15.1 Measured starting point
----------------------------

``make g115-unit-table`` tabulates a release by unit and by group from its
routed netlists and its sign-off power tables, and attributes each unnamed
cell to the unit that its output reaches first. Release 2.0 (run r17) gives
the figures below at the workload, typical corner.

========================================= ========== ========== ==========
Item                                      Cells      Area, um2  Power, mW
========================================= ========== ========== ==========
Partition, all standard cells (a)         47,336     363,548    28.86
Partition, ``u_fft``                      8,249      111,589    8.90
Partition, tie cells at the SRAM pins     1,034      7,504      0
Partition, clock tree                     712        8,932      4.22
Top without partitions                    --         529,707    33.26
Spine, ``u_axis_rx`` (1,024 buffer flops) 4,700      97,669     5.40
Spine, fitter clock domain (1,502 flops)  --         --         11.01
Spine, root clock tree                    522        --         5.13
Strip                                     --         --         148.71
========================================= ========== ========== ==========

(a) with filler and tap cells; the area column holds standard cells alone.

The partition's four SRAMs have some 250 tied pins each (test and unused
port pins), and the floorplan's tie repair gives every one its own cell.
The parser's packet buffer holds 1,024 flops that take the clock on every
cycle and hold their value through a multiplexer, and they draw 5.04 mW
with their data still. The fitter's datapath is already gated, and during a
drain its iterative units run on every cycle of a bin, so it is no
candidate.

15.2 Changes and expected savings
---------------------------------

============================== ================================ ===============
Change                         Expected saving                  Where
============================== ================================ ===============
Word clock gates on the        buffer flops 4.9 mW, their leaf  top
packet buffer, 2 a word, 8     clock buffers about 1.3 mW, less
flops each, in place of the    0.7 mW for 128 gates and their
hold multiplexers              tree; 14,600 um2 of multiplexers
Shared SRAM tie cells, up to   about 6,300 um2 in the           both levels
8 pins within 50 um a cell     partition, 3,000 in the top
Synthesis at high effort       4,300 um2 in the partition by    both levels
                               the estimate, about 0.2 mW a
                               partition
============================== ================================ ===============

The power target that the table gives is at most 143.0 mW for the strip
(3.8% below release 2.0), from about 5.5 mW in the spine and 0.2 mW in each
partition. The utilization target is 52.0%, and the changes above give
about 51.4% at global route.

The FFT twiddle was studied and not changed. Alone, at 8.6957 ns, its
three table multipliers synthesize to 36,157 um2, and eight constant
products chosen by the branch index to 51,641 um2 (43% more), so the
table multipliers stay. Sizing recovery on paths with slack was not taken,
because 99% of the partition's logic area is already at the smallest drive.

15.3 Layout
-----------

Both levels keep release 2.0's flow, with four steps of the grade's own:

* Shared SRAM ties. The floorplan's tie repair gives every tied SRAM pin its
  own cell. The grade's floorplan hook lets up to 8 neighbouring pins of
  one SRAM and level (within 50 um along the edge) share a cell, and keeps
  the shared nets whole, since the repair after placement would split them
  again. The partition goes from 1,038 tie cells to 166 and the top from
  504 to 88.
* Word gates at their registers. Global placement put the top's small
  gates a median 80 um and up to 525 um from their registers. After scan
  stitching each gate with at most 16 registers moves to their centroid
  (then a median 9 um away), and detailed placement legalizes it.
* Word gates with one leaf buffer. Given trees of their own, the 128 word
  gates got two to six buffers each (some 450 in all), and the spine's skew
  at global route rose from 0.24 to 0.46 ns. Driving their 8 registers
  alone, a gate gave them edges of 259 ps at the typical corner, over
  sign-off's 150 ps. Each gate with at most 8 registers now drives them
  through one ``sg13g2_buf_4`` placed at the gate, and the spine's tree
  takes the gate as a sink.
* Longer delay chains. The grade's partition is clocked later than release
  2.0's (1.63 ns against 1.20 ns mean at the slow corner, with 507 clock
  buffers in place of 712), so the spine's taps need more delay. Four
  buffers left the band's registers 0.30 ns early, so a chain may hold up
  to 8, and the trim after routing sizes its last four, because sizing all
  eight would take 65,536 trials.

The top's placement density comes from the two channels beside the north
SRAM, which carry all vertical wire between the spine's body and the north
band. Global routes at three densities gave the following.

======================================== ======= ======= =======
Placement density                        0.72    0.76    0.80
======================================== ======= ======= =======
Gcells over capacity in the channels     271     284     184
Tracks over capacity in the channels     977     880     650
Cells in the north band                  2,307   2,206   2,055
Setup slack, slow, global route          +0.227  +0.346  +0.544 ns
Skew, slow, global route                 0.314   0.330   0.385 ns
======================================== ======= ======= =======

The top is placed at 0.80, which keeps the most logic in the spine's body
and leaves the channels least crowded. The skew at global route includes
the band tap's offset against the spine tap, which the trim after routing
takes out: the routed strip's flat skew is 0.177 ns (run r18).

16 Release 3.0, the single-port derivative
==========================================

Release 3.0 is a derivative of release 2.1 for chips that need the block in
less area. It has release 2.1's function at every port (the interface
specification, section 10) at 105 MHz, and holds each partition's sums in
two single-port memories in place of four two-port ones. It is a new
floorplan at both levels: the partition and the strip keep their heights,
so that the north and south neighbours abut as before, and both become
narrower. Releases 1.1 to 2.1 are not changed by it.

16.1 Memories
-------------

The following table compares the sum memories of one partition.

================================= ===================== =====================
Item                              Release 2.1           Release 3.0
================================= ===================== =====================
Macro                             2P 1024x32            1P 1024x64
Size, um                          685.49 x 385.37       784.48 x 336.46
Macros a partition                4                     2
Macro area a partition, um2       1,056,668             527,893
Bits a partition                  131,072               131,072
Ports                             read A, write B       one, read or write
Access, slow corner, ns           7.30 to 7.71          7.17 to 7.58
Margin at 9.5238 ns, ns           +0.34                 +0.48
================================= ===================== =====================

The access figures are the Liberty's clock-to-output range over the output
loads, and the margin adds the scan flop's setup, a late derate of 5% and
0.3 ns of uncertainty (scripts/sram_floor.py at 9.5238 ns). The result
memories of the spine (two 1P 512x64) are unchanged.

16.2 Bank map and schedule
--------------------------

Bank ``tone[1]``, word ``{bin, tone[2]}`` and half ``tone[0]`` put a tone
pair into one word. The FFT's tone order (0, 7, 4, 3, 2, 5, 6, 1) brings
the pairs' second tones in slots 4 to 7, one a cycle, alternately to bank 1
and bank 0, so the reads of a frame never meet in a bank and each bank has
two free slots between its reads and its writes (interface specification,
section 10.2). The first tone of each pair is held in one of four 20-bit
registers for up to 7 cycles, and the pipeline carries both powers, so the
E0 to E3 stages grow from 20 to 40 bits of power and from 32 to 64 bits of
sum. The drain reads each word twice and writes its zero at E1 of the
second read, when the other bank alone can be read. Each bank's port takes
the write address in a cycle with a write and the read address otherwise.

16.3 Partition floorplan
------------------------

One bank lies on the north edge (R0, pins facing south) and one on the
south edge (MX, pins facing north), both flush with the outline, and the
logic band between them faces the pins of both. The band is 1,202.04 -
2 x 336.46 = 529.12 um high. Both banks are flush with the west edge, so
a room of about 234 um lies east of each. The rooms are placeable and carry
the clock pin (north) and the ADC bus (south), and in the first pass they
took part of the FFT (north) and the FIR (south). The chain pins stand
on the inner and outer edges at band height, each outer pin at the height
of its inner twin, and the west pair is placed mirrored at the top, as in
release 2.1.

The width follows from the utilization target of 52% (standard-cell area
over core area less the banks):

    width = (cell area / 0.52 + 527,893 um2) / 1,202.04 um

Release 2.1's routed partition has 351,910 um2 of standard cells. The
derivative's accumulator adds some 140 flops and 32 adder bits, and half
the SRAM tie cells go, so about 359,000 um2 is expected, which gives about
1,014 um. The outline at RTL freeze is taken from the first full pass and
given in section 16.7.

16.4 Strip floorplan
--------------------

The strip keeps release 2.1's order (fiber 0 and fiber 1 mirrored, the
spine, fiber 2 and fiber 3), its height of 1,360.80 um, its north band,
port rows and ring, its spine of 850 um and its channels of at most 40 um.
Only the partition width changes:

    strip width = 4 x partition width + 1,050.72 um

where 1,050.72 um is release 2.1's strip (6,851.04 um) less its four
partitions. A partition of about 1,014 um gives about 5,107 um and 6.95
mm2, against 9.32 mm2. The top's placement density is chosen from the
congestion of the channels beside the spine's north SRAM, as in release
2.1 (section 15.3).

16.5 Clock, power and test
--------------------------

The H-tree keeps release 2.1's structure on TopMetal1 and TopMetal2: root
at the north centre, five taps (one above each partition's clock pin and
one for the spine), branch buffers midway between their taps, the same
cells on every branch, and the taps within 100 ps at the slow corner. The
narrower partitions bring the outer taps about 870 um nearer the root.

The power grid is release 2.1's at both levels: Metal1 rails, Metal5
straps that cross both banks' Metal4 supply pins, and TopMetal1 straps as
the partition's supply pins, joined at the top by TopMetal2. The static
drop limit stays at 1.5% in each level.

Each partition has 4 scan chains and the spine 4, 20 at the top, balanced
across the levels within 5% of the mean with lockup latches where a chain
crosses from the spine's tree to a partition's. Both banks' memory enables
are held low in ``shift``. Each partition has 16 spare groups and the top
27, placed by query, with groups on the top's south edge where rows allow.

16.6 Targets
------------

The following table gives the targets of the first full pass.

====================================== =====================================
Item                                   Target
====================================== =====================================
Partition utilization                  52% at global route
Placed timing, slow corner             within 5% of 9.5238 ns before clock
                                       trees (scan flops, clock gates, 5%
                                       OCV and uncertainty in)
Flat timing, both modes, three corners setup and hold met with extracted
                                       parasitics
Drain latency                          6 edges on RTL and routed netlists
Static IR drop                         1.5% a level
Workload power, typical                compared with release 1.3's 134.14
                                       mW, same workload and settings
====================================== =====================================

16.7 RTL freeze
---------------

The RTL of the derivative is frozen after the first full pass (run r20),
and later RTL changes need a reason from a report, a review or a failing
test. The following table gives the outlines fixed at the freeze.

================ ========================= ============== ===========================
Level            Outline, um               Die area, um2  Derivation
================ ========================= ============== ===========================
``botda_fiber``  1,018.56 x 1,202.04       1,224,350      2,122 sites of 0.48 um and
                                                          318 rows of 3.78 um; 52.3%
                                                          routed in run r20
``botda``        5,124.96 x 1,360.80       6,974,046      4 x 1,018.56 + 2 x 39.84 +
                                                          2 x 20.16 + 850.08 + 2 x
                                                          40.32; height as release 2.1
================ ========================= ============== ===========================

The partition's width comes from the synthesized cell area (290,759 um2)
scaled by release 2.1's growth from synthesis to routing (1.245) and taken
at 52% of the core less the banks, rounded up to whole sites. The first
pass routed 364,101 um2 of cells, 52.3%. The strip is 25.2% smaller than
release 2.1's (9,322,895 um2) and the partition 29.8% smaller than release
2.1's (1,743,054 um2).
