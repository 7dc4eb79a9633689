===============================================================================
Alappuzha-BOTDA design review
===============================================================================

1 Plan review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it in three passes: ordinary operation,
limits and errors, and budgets. The following table lists every fault that
was shown, with its fix and the test or run that covers it. Bench runs are
named as ``BENCH:RUN``, where ``fiber`` is the partition testbench and
``top`` the top-level testbench.

===== ======== ========================================= ======================================== ================================
ID    Severity Failing case                              Fix                                      Covered by
===== ======== ========================================= ======================================== ================================
DR-1  High     A real tone at fs/8 gives equal power in  Odd-stacked 16-channel bank with a hop   ``fiber:test=tones``, model test
               tones 1 and 7, because an 8-point DFT of  of 8. Even and odd taps are summed       ``test_tone_centres``
               a real frame is conjugate-symmetric.      apart and the FFT input is
                                                         ``W32^n (u - j u')``.
DR-2  Medium   Eight reciprocals per bin from one        Pipelined reciprocal for the gains,      ``top:test=workload``
               iterative unit take 64 cycles, against 8. iterative units only once per bin.       (``fit_cycles_per_bin``)
DR-3  High     Noise-only bins give ``q`` below zero,    Invalid flag with every field            ``top:test=invalid``, model
               so the peak gain is negative and the      saturated when a sum is zero, ``c`` or   fitter cases
               square root gets a negative input.        ``q`` is not positive, the shift lies
                                                         outside the tones, or a field overflows.
DR-4  High     SRAM contents at power-up are added to    Clear of all four banks through port B   ``fiber:test=reset_mid_window``,
               by the first window, and a reset in       after every reset, triggers in that      gate-level runs from random
               mid-window wraps the sums.                time counted as missed.                  states
DR-5  Medium   Four-entry buffers with a 6-cycle credit  Eight-entry receive buffers with         ``top:test=workload`` on fibers
               loop give 12 cycles per bin.              pass-through when empty.                 0 and 1
DR-6  Medium   A reset in mid-packet makes the parser    Marker and length checked against        ``top:test=packets``
               take a data word as a header. An early    ``tlast`` before acting, drop to
               ``tlast`` puts a decoder out of step.     ``tlast``, resynchronize on the marker.
DR-7  Medium   With 1 bin, a drain started at the shot   Last-frame tag through the pipeline,     ``fiber:test=short_windows``
               count reads sums before their last        drain after the last write, early end
               writes. An early end in mid-shot gives    at the end of the current shot.
               bins unequal shot counts.
DR-8  Medium   A receiver that grants credits at once    Same synchronizer at every level, first  ``fiber:test=reset_skew``
               loses them when its sender leaves reset   credit 16 cycles after reset.
               later.
===== ======== ========================================= ======================================== ================================

2 Second review
===============

A second reading of the plan raised four cases. The following table keeps
those that held for the plan and gives the outcome of each.

===== ======== ========================================= ======================================== ================================
ID    Severity Failing case                              Fix                                      Covered by
===== ======== ========================================= ======================================== ================================
SR-1  High     The plan did not say which sample each    Tap ``i`` of branch ``q`` multiplies     Model tests against a
               tap multiplies. With tap 0 the newest     the sample ``i`` frames older than       floating-point filter bank and
               sample and the plan's formula, taps 0     sample ``q`` of the frame, by            with a two-tap boxcar,
               and 1 at 1 and ``cos(pi n / 16)`` give    ``COEF(8i + 7 - q)``, and the FFT input  ``fiber:test=tones``,
               equal power in tones 0 and 1.             ``n`` takes branch ``7 - n``             ``fiber:test=config_during_
                                                         (interface specification, section 4.2).  window`` (asymmetric taps)
SR-2  Medium   A reset during an output frame leaves the A reset beat with ``tlast`` is sent      ``top:test=reset_mid_frame``
               receiver inside the cut packet, which     before the first frame after every
               joins the next frame.                     reset.
SR-3  Medium   A weight packet applied while the fitter  Spine writes wait until the fitter is    ``top:test=config_during_frame``,
               is inside a frame mixes two weight sets   between frames. Fiber ``COEF`` and       ``fiber:test=config_during_window``
               in one bin. A scale change in mid-window  ``SCALE`` writes act at once and set
               mixes two scales in every sum.            ``config_written`` in the window header.
                                                         ``BINS`` and ``SHOTS`` act at the next
                                                         window.
===== ======== ========================================= ======================================== ================================

The fourth case, an ADC hold budget that leaves out the H-tree latency, does
not hold for this design. Port budgets count from the mean clock arrival at
the registers, which includes the H-tree, so the top's 0 ns minimum on the
ADC inputs is already relative to the partitions' own clock. The remaining
difference is the tap spread and the OCV on the branches that are not
shared, which the partition's negative minimum input delay reserves (see the
plan, section 7). Flat hold timing at the fast corner is the check.

3 Changes during implementation
===============================

The following changes to the plan were made while the design was built.
Each was worked through against the same concrete cases as the review, and
the table gives the case that decided it and the test that covers it.

===== ========================================= ======================================== ================================
ID    Case                                      Change                                   Covered by
===== ========================================= ======================================== ================================
IC-1  Four partitions and the spine synthesize  ``TAPS`` set to 4, within the range      Run r01, every bench run
      to 107,446 cells at ``TAPS`` = 6 against  that the plan accepts. The prototype is
      a plan of 76,000.                         32 taps long.
IC-2  A trigger missed during the clear or a    The missed count runs from one drain     ``fiber:test=short_windows``,
      drain was cleared when the next window    header to the next, so such triggers     ``fiber:test=reset_mid_window``
      opened and never reported.                reach the following window's header.
IC-3  An inner partition cannot know that a     Commands for the outer fiber cut         ``fiber:test=chain``
      command for the outer fiber is malformed  through. A head always starts a new
      before it has forwarded its head.         command, and the outer decoder drops
                                                what is cut.
IC-4  ADC and partition scan ports reached      Rows along the south edge under each     Sign-off electrical check of the
      partition pins with no buffer at the      partition hold the port buffers.         top
      top.
===== ========================================= ======================================== ================================

4 Release 1.2 sample format
===========================

Release 1.2 adds the ``FORMAT`` register (interface specification, section
4.7) as a change in metal on the release 1.1 base layers. The following
table gives each decision of the change with the case that decided it and
the test or run that covers it.

===== ========================================= ======================================== ================================
ID    Case                                      Decision                                 Covered by
===== ========================================= ======================================== ================================
FC-1  Frames 0 to 2 of a shot read samples from The bit acts at the four tap reads of    ``fiber:test=format_window``,
      up to 31 cycles before the trigger, so an the delay line, where ``COEF`` acts,     mutant "format applied at the
      inversion at the pins would mix two       and not at the pins or the line's input. delay line's input", run r14
      formats in one shot after a late write.
FC-2  The registers are write-only, and a       ``FORMAT`` has an address of its own,    ``fiber:test=format_registers``,
      ``SCALE`` write with bits 15 to 5 at 0    0x04. The release 1.1 case that wrote    ``fiber:test=config_during_window``
      would rewrite a bit of ``SCALE``.         0x04 as an unused address uses 0x05.     with its release 1.2 data
FC-3  Each reset leaf holds 8 loads but one,    The new flop takes a clock leaf with     ``make eco-leaves``, sign-off
      and ``state_q[1]`` already drives 8.      room. A spare buffer takes one reset     electrical check, run r14
                                                load and drives it and the flop, and
                                                another takes the scan load of
                                                ``state_q[1]``.
FC-4  The router moves neighbours and clock     Every untouched net is held special,     ``[frozen]`` of both sign-off
      nets, and three tap nets have wire on     Metal5 and Via4 are blocked but for the  configurations,
      Metal5, a grid layer.                     touched nets' own wire, and the XOR      ``reports/eco_layers.txt``, run
                                                takes each old wire from its driving     r14
                                                end.
===== ========================================= ======================================== ================================

5 Release 1.3 scan and clock revision
=====================================

Release 1.3 revises the top's own layout on release 1.2's partition, so that
the 20 scan chains hold the same number of flops and the spine is clocked
with the partitions (plan, sections 6.1 and 8.1). The following table gives
each decision of the revision with the case that decided it and the test or
run that covers it.

===== ========================================= ======================================== ================================
ID    Case                                      Decision                                 Covered by
===== ========================================= ======================================== ================================
SC-1  A spine segment ahead of a partition      The segment ends in an active-low        ``make r13-crossings`` (shift
      chain crosses from the spine's clock      ``sg13g2_dllrq_1`` clocked by the        hold at each of the 16
      branch to the partition's. A latch on the spine's own tree, the launching side.    crossings, slow and fast),
      capturing side's clock gives no hold      It passes the last spine flop's data on  flat timing in shift mode,
      protection, and the partition's           the falling edge, half a cycle before    ``make r13-selftests`` (latch
      ``scan_out`` reserves no hold margin.     the partition captures it.               held closed stops its chain),
                                                                                         run r16
SC-2  Release 1.1's top is also release 1.2's   Release 1.3 has its own flow variant     Release run r16 (release 1.1's
      top and the start of its frozen check,    (``flow/botda13``), build folder         and 1.2's GDS unchanged),
      and a 1.3 top built on the 1.1 partition  (``build/botda13``) and sign-off         ``[frozen]`` of the 1.3
      would lose ``FORMAT``.                    configuration (``botda13``), and takes   configuration
                                                release 1.2's partition views and GDS.
SC-3  A partition chain's run from its south-   Spans of repeater rows, 60.48 um long    Sign-off electrical check in
      edge pins to its spine segment is 1 to    every 240 um along the south strip,      every mode, run r16
      2.4 mm long, and the south strip had      give the router's repair sites for
      rows only under the partitions' pins.     the runs' buffers.
SC-4  The clock-tree stage's estimate of the    The spine's taps get delay chains in     Flat timing's latency match
      spine's mean latency differs from routed  steps of about 30 ps, chosen at the      (at most 50 ps at the slow
      timing by about 60 ps, so a match made    clock-tree stage and sized again on      corner), ``make r13-selftests``
      there misses the 50 ps window.            extracted wires in the top's route ECO   (release 1.2's top must miss),
                                                stage.                                   run r16
===== ========================================= ======================================== ================================

6 Release 2.0, the 115 MHz grade
================================

Release 2.0 builds the newest function at 8.6957 ns with new base layers
(plan, section 14). The following table gives the three findings on the
grade's plan (GR-1 to GR-3) and three from its layout (GR-4 to GR-6),
each with its fix and the test or run that covers it.

===== ========================================= ======================================== ================================
ID    Case                                      Decision                                 Covered by
===== ========================================= ======================================== ================================
GR-1  ``u_ratio`` loads in one cycle and takes  No cycle is added to any iterative unit. ``top:test=workload`` at 8.6957
      3 quotient bits in each of the other 7,   The ratio's 3 bits a cycle are one       ns (``fit_cycles_per_bin``
      so a stage in its loop breaks 8 cycles a  radix-8 digit chosen against the seven   8.000), ``tests/test_ratio_divider.py``
      bin. Its path was -0.253 ns at 8.6957 ns  divisor multiples, the odd ones formed   (proof against the restoring
      in release 1.3's layout.                  in the load cycle.                       divider), ``make g115-fitter-bench``,
                                                                                         ``make g115-classes`` (26
                                                                                         ``remainder_q`` endpoints at
                                                                                         +1.116 ns), run r17
GR-2  The drain from an outer partition's SRAM  E0 to E6 keep exactly their registers    ``make g115-drain`` (6 edges on
      read to the fitter's input register is    and close by placement. A check counts   the grade's RTL and routed
      exactly six edges against a limit of 6,   the edges on the RTL and on both levels' netlists, 7 on copies with one
      and no bench measured it.                 routed netlists.                         register added), run r17
GR-3  A shot of 4,096 cycles and a bin of 8     The grade keeps the function in cycles   Interface specification,
      samples cover 3.56 km and 7.0 m at 115    and gives its own reach and bin length.  section 9, README targets
      MHz, not the 3.9 km and 7.6 m of the      Nothing is claimed at 3.9 km for it.     table of the grade
      requirements at 105 MHz.
GR-4  The body tap's TopMetal1 drop landed      The H-tree stage keeps the drop clear    Sign-off routing and drc of the
      2.45 um from the spine branch buffer's,   of the branch's other drops, as of the   grade's top, release 1.3's GDS
      and their 1.9 um TopVia2 pads broke       grid's straps.                           unchanged by SHA-256, run r17
      TopMetal1 spacing.
GR-5  Chain port buffers placed up to 885 um    Each chain port's buffer is placed at    Sign-off electrical check of the
      from their pins gave the neighbouring     its pin after the clock tree, and its    grade's top (slew at every chain
      partition 0.127 pF pins and the top 22    internal net is buffered again (plan,    pin), run r17
      chain pins over their slew limit.         section 14.4).
GR-6  The grade's timing drew more spine logic  The grade's top is placed at a density   Global route with every edge
      into the north band, and the two 33 um    of 0.72 (plan, section 5.3).             within its tracks, routing and
      channels beside the north SRAM                                                     drc checks of sign-off, run r17
      overflowed at global route.
===== ========================================= ======================================== ================================

7 Release 2.1, area and power recovery
======================================

Release 2.1 recovers area and power in the 115 MHz grade with the same
function, boundary and limits (plan, section 15). The following table gives
the findings of the job, each with its decision and the test or run that
covers it.

===== ========================================= ======================================== ================================
ID    Case                                      Decision                                 Covered by
===== ========================================= ======================================== ================================
GS-1  The packet parser's buffer words are      Each word's two bytes are clocked        ``make g115-parser-proof``
      gated in place of held, so the parser     through a gate each, and the parser is   (induction, fails on a wrong
      must stay equal to release 2.0's at its   proved equal to release 2.0's at every   enable and a wrong marker),
      ports from reset.                         output from reset.                       ``make g115-parser-bench``
                                                                                         (fails on a wrong enable)
GS-2  The fitter's datapath is already gated    No gate is added in the fitter, and no   Unit table of run r18 (every
      and runs every cycle of a bin during a    gate is put behind a gated clock.        gate's clock comes from the
      drain.                                                                             root)
GS-3  A gate's stuck-at-0 mutant leaves its     The mutants run through the locked top   ``make g115-gate-mutants``: the
      bytes at their reset value, which the     bench and a unit bench of the parser.    top bench kills 378 of 384 and
      locked cases cannot see where they write  The 6 that the locked cases cannot       leaves 6 stuck-at-0 (a listed
      zero bytes.                               reach stay listed against them.          miss), the unit bench kills 384
GS-4  The new gated clocks need an equivalence  The spine's synthesized netlist is       ``make
      proof with the control rule on, and the   proved with the rule on. The routed top  g115-equivalence-control-fault``
      top's lockup latches have no partner in   keeps the rule off, with the checker's   (two broken gates found);
      the RTL.                                  verdict listed.                          the top's verdict in run r18
GS-5  Release 2.0's top had no verdict from     The check ran again alone to a verdict.  ``make g115-drc-extra`` on 2.0's
      the DRC with the kit's extra rules.                                                GDS: 0 markers of 862 rules,
                                                                                         run r18
GS-6  The repair after placement gave every     Shared tie nets are kept whole.          Floorplan and placement logs of
      shared tie pin its own cell again.                                                 run r18 (166 and 88 ties)
GS-7  The word gates behind trees of their own  Gates of up to 8 registers stand at      Flat skew and spine match, and
      got two to six buffers each and raised    their registers and drive them through   sign-off's clock slew item
      the spine's skew to 0.46 ns; alone, a     one leaf buffer at the gate (plan,       (259 ps before the buffer),
      gate gave its registers 259 ps edges.     section 15.3).                           run r18
GS-8  The grade's partition tree clocked its    The leaf drivers of those registers are  Flat timing of run r18 (sum
      sum bank read registers only 0.04 to      one size smaller. A leaf buffer was      bank read class)
      0.08 ns after their SRAM, and the read    tried and raised the flat skew to 0.396
      closed at +0.170 ns.                      ns.
GS-9  ``make ci`` must cover release 2.1 and    The grade's CI steps build 2.1 and run   Step times of a CI run alone on
      its step times are recorded.              the parser's proof and bench, and CI     a clean clone, run r19 (20
                                                prints each step's time.                 steps, 1,850 s)
GS-10 The floorplan check's band of 49 to 55%   Release 2.1 takes a band of its own,     ``tests/test_check_floorplan.py``
      at global placement, set at the RTL       45.6 to 51.6%, centred on its figure at  (a grade's band misses a layout
      freeze, failed release 2.1's smaller      its RTL freeze. The routed ceiling of    outside it), CI step
      partition (48.6%), and CI's               52.0% stays with the run record.         ``g115-flow``, run r19
      ``g115-flow`` step with it.
GS-11 A CI step named without a rule passed,    The steps are no longer declared         ``make ci`` with a step of no
      since every step was declared phony.      phony, so make stops on such a step.     rule fails, run r19
===== ========================================= ======================================== ================================

8 Release 3.0, the single-port derivative
=========================================

Release 3.0 holds each partition's sums in two single-port memories (plan,
section 16). The following table gives the faults found in that plan, each
with its fix and the test that covers it.

===== ========================================= ======================================== ================================
ID    Case                                      Fix                                      Covered by
===== ========================================= ======================================== ================================
DR-25 With one port a bank, a pair's word can   A pair's word is read when its second    ``make sp-compare`` (every output
      be neither read for each tone nor         tone arrives, with the first held up to  of 2.1's partition and the
      written at E3 of every tone: the reads    7 cycles. Bank 1 reads in slots 4 and 6  derivative's in every cycle),
      and writes of one frame would meet in a   and writes in 7 and 9, bank 0 reads in   ``make sp-bank-monitor``, locked
      bank. The drain's zero at E3 of a word's  5 and 7 and writes in 8 and 10. The      partition bench
      second read meets the same bank's next    drain writes the zero at E1 of the
      read three credits later.                 second read, when only the other bank
                                                can be read.
DR-26 The locked bank monitor binds to the      The derivative's extra bench binds a     ``make sp-bank-monitor``,
      two-port macro, expects four banks and    monitor of its own to the single-port    ``make sp-bank-monitor-fault``
      counts one drain read a word, so it       macro: two banks, one access a bank a    (two accesses in one cycle, a
      cannot judge the derivative.              cycle, S N / 4 + N / 2 reads a bank in   missing drain read)
                                                a window. The locked monitor stays for
                                                releases 1.x and 2.x.
DR-27 The comparison bench needs release 2.1's  2.1's side is a copy made by a script    ``make sp-compare``,
      partition and the derivative in one       that puts a prefix on every module       ``make sp-compare-fault`` (the
      build, whose modules have the same        name, the kit's cells and macros aside.  two halves of a word swapped)
      names.
===== ========================================= ======================================== ================================

9 Release 1.4, 2.2 and 3.0, the drain schedule
==============================================

A fiber whose window never closes (an unused fiber, or a pump that has
failed) held the drain schedule of all four, and clearing its bit in
``DRAIN_MASK`` did not release it (interface specification, sections 6.2
and 8). The following table gives the fault, its fix in every release built
from the current RTL, and the tests that cover it.

===== ========================================= ======================================== ================================
ID    Case                                      Fix                                      Covered by
===== ========================================= ======================================== ================================
DR-28 The spine waited for the last sum of a    While the spine waits for a fiber whose  ``make drain-mask-bench`` (12
      fiber whose drain command its partition   bit is clear, it sends a withdraw        runs on the three designs),
      held until the window closed, and read    command. A partition whose drain has not ``make drain-mask-before`` (the
      ``DRAIN_MASK`` only when it chose the     started drops the held command and       tests of an unused fiber and a
      next fiber. After reset the first         answers with a withdrawn flit, which     stopped pump fail on the RTL
      command went to fiber 0 before the first  ends the wait. A started drain runs      before the fix), locked benches
      packet could be taken.                    whole and ends it with its last sum.
===== ========================================= ======================================== ================================

The withdraw command is a drain command with address bit 0 set, because the
locked partition bench requires heads of operations 2 and 3 to be dropped.
No bench reaches a withdraw command that meets a drain in the cycle in which
it starts, which sections 4.5 and 8 of the interface specification settle.

10 Releases 1.4 and 2.2, the top's ring
=======================================

The top's VDD and VSS rings were 10 um wide and 4 um apart, so their
TopMetal2 sides broke the kit's rule TM2.bR, which asks 5 um beside a line
wider than 5 um over a run of more than 50 um. Neither the sign-off
command's DRC nor the kit's own deck reported it. The following table gives
the fault, its fix and the check that covers it.

===== ========================================= ======================================== ================================
ID    Case                                      Fix                                      Covered by
===== ========================================= ======================================== ================================
DR-29 The rings' TopMetal2 sides ran 6,808 um   The rings stand 5 um apart and the inner ``make r14-wide-space`` and
      side by side at 4 um on the north and     ring 5 um from the core. VDD's pins stay ``make g115-wide-space`` (two
      south edges.                              and VSS's move 1 um towards the core.    markers on the top of 4db6c97,
                                                                                         none after), the script's tests
===== ========================================= ======================================== ================================
