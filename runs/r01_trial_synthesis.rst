===============================================================================
r01: trial synthesis and the choice of TAPS
===============================================================================

1 Purpose
=========

The first full-size synthesis of both levels sets ``TAPS``, the FIR taps per
branch, so that four partitions and the spine come nearest the planned
76,000 cells. Synthesis ran at the slow corner with every register kept and
the technology LEF for wire loads, from commit 5f83810 with ``TAPS`` set by
the partition's default parameter.

2 Counts
========

The following table gives the synthesized cells. The partition counts
include the four SRAMs and 49 (TAPS = 6) or 33 (TAPS = 4) clock gates. Buffers and ties are shown
apart, since the layout replaces most of them.

=============== ======= ========= ============== ===================
Netlist         Cells   Registers Buffers, ties  Area (um2, no SRAM)
=============== ======= ========= ============== ===================
botda_fiber, 6  20,933  3,113     815            322,804
botda_fiber, 4  18,572  2,633     702            281,765
botda_spine     23,714  4,112     1,454          380,376
=============== ======= ========= ============== ===================

Four partitions and the spine give 107,446 cells at ``TAPS`` = 6 and 97,998
at ``TAPS`` = 4, so ``TAPS`` = 4 comes nearest 76,000 and is set. Both totals
lie above the plan because three units are larger than planned:

* The FFT takes 6,741 cells against 3,000, because the plan's figure left out
  the ``W32^n`` twiddle multipliers (about 3,400 cells).
* The fitter takes 13,354 cells against 10,000. Its three multiply-accumulates
  and the residual squarer work in every cycle, so none can be shared.
* The packet parser takes 4,997 cells against 1,500, because its 64-word
  packet buffer is 1,024 reset flops with hold multiplexers.

3 Outcome
=========

``TAPS`` is 4 from commit dd86b1a. The prototype is then 32 taps long. The
partition stays within its locked planned size (30,000 cells, of which 1.5
times may be synthesized), and so does the spine within the top's 32,000.

4 Not checked
=============

The slacks that synthesis reports (-1.22 ns for the partition and -1.96 ns
for the spine) are estimates before any repair, with ideal clocks, and were
not used. Timing is judged at placement.
