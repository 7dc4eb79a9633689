===============================================================================
Alappuzha-BOTDA interface specification
===============================================================================

1 Overview
==========

Alappuzha-BOTDA channelizes the probe signal of four fibers into eight tones,
accumulates the power of every tone in every range bin over a window of shots,
and fits a Lorentzian gain curve to each bin. It has one clock (``clk``,
105 MHz, period 9.5238 ns, or 115 MHz, period 8.6957 ns, in the 115 MHz
grade of section 9) and one active-low reset (``rst_n``). Each fiber is
handled by a copy of the partition ``botda_fiber``. The shared logic of the
spine (``botda_spine``) parses configuration packets, drains the partitions,
fits and streams the results.

All numbers are two's complement where signed. ``>>>`` is an arithmetic shift
right, which rounds toward minus infinity. ``sat_N(x)`` clamps ``x`` to the
range of an N-bit unsigned number.

2 Ports
=======

2.1 Top level ``botda``
-----------------------

The following table lists the ports of the top level. ``N`` is 0 to 3.

================== ===== ====== ============================================
Port               Width Dir    Function
================== ===== ====== ============================================
clk                1     in     Clock, 105 MHz (115 MHz grade: 115 MHz)
rst_n              1     in     Reset, active low, asynchronous assertion
adcN_sample        12    in     Probe sample of fiber N, signed, one a cycle
adcN_trigger       1     in     Pump-pulse trigger of fiber N
s_axis_tdata       32    in     Configuration stream data
s_axis_tvalid      1     in     Configuration stream valid
s_axis_tready      1     out    Configuration stream ready
s_axis_tlast       1     in     Last word of a configuration packet
m_axis_tdata       32    out    Result stream data
m_axis_tvalid      1     out    Result stream valid
m_axis_tready      1     in     Result stream ready
m_axis_tlast       1     out    Last beat of a result frame
scan_en            1     in     Scan shift enable
scan_in            20    in     Scan chain inputs
scan_out           20    out    Scan chain outputs
test_mode          1     in     Test mode: clock gates on, reset bypassed
================== ===== ====== ============================================

``test_mode`` and ``scan_en`` are 0 in functional operation. Every input is
sampled on the rising edge of ``clk`` and every output is driven by a
register.

2.2 Partition ``botda_fiber``
-----------------------------

The following table lists the ports of the partition. The inner edge faces
the spine and the outer edge faces the next partition away from it.

================== ===== ====== ============================================
Port               Width Dir    Function
================== ===== ====== ============================================
clk                1     in     Clock
rst_n              1     in     Reset, active low, asynchronous assertion
adc_sample         12    in     Probe sample, signed
adc_trigger        1     in     Pump-pulse trigger
fiber_id           2     in     Fiber number, tied at the top
ichn_up_data       36    out    Drain flit toward the spine
ichn_up_valid      1     out    Drain flit valid
ichn_up_credit     1     in     One credit for a drain flit
ichn_dn_data       16    in     Configuration flit from the spine
ichn_dn_valid      1     in     Configuration flit valid
ichn_dn_credit     1     out    One credit for a configuration flit
ochn_up_data       36    in     Drain flit from the outer partition
ochn_up_valid      1     in     Drain flit valid
ochn_up_credit     1     out    One credit for a drain flit
ochn_dn_data       16    out    Configuration flit to the outer partition
ochn_dn_valid      1     out    Configuration flit valid
ochn_dn_credit     1     in     One credit for a configuration flit
scan_en            1     in     Scan shift enable
scan_in            4     in     Scan chain inputs
scan_out           4     out    Scan chain outputs
test_mode          1     in     Test mode
================== ===== ====== ============================================

Every chain output is driven by a register and every chain input is captured
by a register. ``adc_sample`` and ``adc_trigger`` are captured by registers
at the pins.

2.3 Connection at the top
-------------------------

The following table gives the partition instances and their straps.

=========== ======== ========== ==========================================
Instance    fiber_id Chain      Outer edge
=========== ======== ========== ==========================================
u_fiber0    0        west       tied off (inputs 0)
u_fiber1    1        west       ``ochn_*`` to the inner edge of u_fiber0
u_fiber2    2        east       ``ochn_*`` to the inner edge of u_fiber3
u_fiber3    3        east       tied off (inputs 0)
=========== ======== ========== ==========================================

The inner edges of u_fiber1 and u_fiber2 connect to the spine. Scan chains
0 to 3 belong to u_fiber0, 4 to 7 to u_fiber1, 8 to 11 to the spine, 12 to
15 to u_fiber2 and 16 to 19 to u_fiber3.

3 Reset
=======

``rst_n`` is asserted asynchronously. Each partition and the spine
synchronize its release with the same two-flop synchronizer
(``botda_reset_sync``), with no further pipelining, so two levels can leave
reset one cycle apart. In ``test_mode`` the synchronizer is bypassed and
``rst_n`` drives the registers directly.

A reset clears every register of the block: configuration returns to the
reset values of section 7, every window, drain, packet and output frame in
progress is abandoned, and every credit counter is zero. The SRAM contents
are not reset by the reset itself, and are cleared by the accumulator
afterwards (section 4.5).

After the reset ends, a level behaves as follows:

* every chain receiver grants its first credit 16 cycles after its own reset
  ends, and then grants one credit a cycle until it has granted 8, so no flit
  is sent to logic that is still in reset;
* ``s_axis_tready`` is low for 16 cycles, and then the parser accepts words,
  dropping every word until a header with the marker arrives (section 5.1);
* the first beat on ``m_axis_`` is the reset beat of section 6.3, before any
  result frame.

4 Partition
===========

4.1 Shots and bins
------------------

A trigger event is a cycle in which ``adc_trigger`` is 1 after a cycle in
which it was 0, as seen at the pin registers. The reset clears the pin
registers, so a trigger that is still 1 at the first edge after the reset
gives one event, which the clear counts as missed. A trigger event starts a shot
when the partition is armed, that is, a window is open, no shot is in
progress, and no end of window is pending. Any other trigger event is
ignored and counted as missed. That includes triggers during the clear
after reset, during a shot, while the window waits for its drain, and during
the drain.

A shot lasts exactly 4,096 cycles. The sample that arrives at the pins in
the same cycle as the trigger event is sample 0 of frame 0. Frame ``f`` is
samples ``8f`` to ``8f + 7`` of the shot, and frame ``f`` is range bin ``f``.
Bins 0 to ``BINS`` of the shot are accumulated, where ``BINS`` is the
register of that name (bins minus one). The next trigger event can start a
shot at cycle 4,096 after the last one, at the earliest.

4.2 Channelizer
---------------

The channelizer runs on every sample, in and out of shots. Its delay line
and pipeline registers are cleared by the reset, so the samples before the
first one after reset count as 0.

Let ``x(t)`` be the sample stream and let frame ``m`` be ``x(8m)`` to
``x(8m + 7)``, counted from a trigger event as in section 4.1. The
prototype filter ``h(d)``, ``d`` = 0 to ``8 TAPS - 1``, is held in the
``COEF`` registers, where ``h(d)`` multiplies the sample ``d`` cycles older
than the newest sample of the frame. Branch ``q`` (0 to 7) takes sample
``q`` of each frame, and its tap ``i`` (0 to ``TAPS - 1``) multiplies the
sample ``i`` frames older, which lies ``8i + 7 - q`` cycles before the
newest sample:

    p(q, i) = s(i) * h(8i + 7 - q) * x(8(m - i) + q)

where ``s(i)`` is -1 when ``floor(i / 2)`` is odd and +1 otherwise. The
first frames of a shot take their older samples from before the trigger
event. The products are exact (28 bits). The branch sums are

    u(q)     = (sum of p(q, i) over even i) >>> 12     (18 bits)
    u(q + 8) = (sum of p(q, i) over odd i)  >>> 12     (18 bits)

The FFT input ``n`` (0 to 7) takes branch ``7 - n``:

    a = u(7 - n),  b = -u(15 - n)
    z(n).re = (C(n) a + S(n) b) >>> 14                  (20 bits)
    z(n).im = (C(n) b - S(n) a) >>> 14                  (20 bits)

with ``C(n) = round(16384 cos(2 pi n / 32))`` and
``S(n) = round(16384 sin(2 pi n / 32))``, which is multiplication by
``W32^n``.

The 8-point FFT is computed as three radix-2 decimation-in-frequency stages
with these exact rules, where ``K = 11585``:

* Stage 1, for ``n`` = 0 to 3: ``e(n) = z(n) + z(n + 4)``,
  ``d = z(n) - z(n + 4)``, and ``e(n + 4) = d W8^n``. ``W8^0`` is 1 and
  ``W8^2`` is ``-j`` (exact). ``d W8^1`` has real part
  ``((d.re + d.im) K) >>> 14`` and imaginary part ``((d.im - d.re) K) >>> 14``.
  ``d W8^3`` has real part ``((d.im - d.re) K) >>> 14`` and imaginary part
  ``((-d.re - d.im) K) >>> 14``. (21 bits)
* Stage 2, in each half ``{0..3}`` and ``{4..7}``, for the first two
  indices ``k`` of the half: ``g(k) = e(k) + e(k + 2)`` and
  ``g(k + 2) = (e(k) - e(k + 2)) W4^k``, with ``W4^0 = 1`` and
  ``W4^1 = -j`` for the second index of each half. (22 bits)
* Stage 3, for each pair ``{k, k + 1}`` with ``k`` even:
  ``A(k) = g(k) + g(k + 1)`` and ``A(k + 1) = g(k) - g(k + 1)``. (23 bits)

``A`` is then the 8-point DFT of ``z`` in bit-reversed order: ``A(0)`` is
``Z(0)``, ``A(1)`` is ``Z(4)``, ``A(2)`` is ``Z(2)``, ``A(3)`` is ``Z(6)``,
and so on. ``Z(p)`` is tone ``2p`` for ``p`` = 0 to 3 and tone
``2(7 - p) + 1`` for ``p`` = 4 to 7.

Tone ``k`` is then ``2^-12`` times the output of the prototype modulated
to the centre frequency ``(k + 1/2) fs / 16``, taken at the newest sample
``t0`` of the frame, apart from rounding:

    Y(k) = sum over d of h(d) x(t0 - d) exp(-j pi (2k + 1) d / 16)

The branch sums never exceed 65,536 in magnitude, so the widths given
above hold for every input and no stage overflows. A frame whose samples
are cut short by a trigger event gives no tones.

Even tones equal ``Y(k)`` and odd tones its complex conjugate, which has the
same power. A real input tone at a centre frequency therefore appears in its
own tone only, apart from the prototype's leakage.

4.3 Power
---------

The power of a tone with FFT output ``Z`` is

    P = sat_20((Z.re^2 + Z.im^2) >> SCALE)

where ``SCALE`` is the register of that name.

4.4 Accumulation
----------------

Sum index ``bin * 8 + tone`` holds a 32-bit unsigned sum. The bank is
``tone[1:0]`` and the word in the bank is ``{bin[8:0], tone[2]}``. During a
shot, the power of every tone of every accumulated bin is added to its sum,
modulo 2^32 (4,096 shots of the largest power do not wrap). One
read-modify-write starts every cycle. The same address recurs after 8 cycles
at the earliest, so no bypass is needed. Every read-modify-write and every
sum that a drain sends (section 4.5) reads one word of one bank, and no bank
is read at any other time, so at most one bank is read in a cycle.

A last-frame tag travels with the data from the FIR to the accumulator. The
window ends when the last write of its last shot has been done.

The single-port derivative (release 3.0) keeps the sum index and every
figure at the ports, but holds the sums in two banks of 64-bit words, a tone
pair a word, as section 10 describes.

4.5 Clear, window, wait and drain
---------------------------------

After every reset the accumulator writes zero to every word of the four
banks, all four in parallel, which takes 1,024 cycles. The first window then
opens: a trigger event seen at the pin registers on the 1,024th edge after
the partition's synchronized reset is released is the earliest that starts
a shot, and one on the 1,023rd edge is missed.

When a window opens, the partition latches ``BINS`` and ``SHOTS``, clears
its shot count and its flags, and adds one to its window number (the first window after reset is number 1, and 255 is followed by
0). Writes to ``BINS`` and ``SHOTS`` during the clear therefore set the
first window. The window closes at the end of the shot in which the shot
count reaches ``SHOTS + 1``, or, after an end-of-window command, at the end
of the current shot. With no shot in progress it closes once the frames
already in the pipeline have been written, which takes at most 32 cycles.
The closing is always marked by a last-frame tag that reaches the
accumulator after the window's last write.

The missed-trigger count is cleared by the reset and when the header flit
of a drain is formed, so a trigger missed during the clear or a drain is
reported with the next window.

A closed window waits for a drain command. A drain command that arrives
before the window closes, or during the clear or a drain, is held and acts
when the window closes, and several held commands act as one. A withdraw
command (section 5.1) drops a held drain command whose drain has not
started, and the partition then sends one withdrawn flit. The window goes
on as before: an open window stays open and a closed one waits, with its
sums kept. A withdraw command that arrives in the cycle in which the drain
starts, or when no drain command is held, is ignored and no withdrawn flit
is sent. The drain
sends one header flit and then the sums of bins 0 to ``BINS`` (as latched)
in index order, the last one tagged, and writes zero to each word after
reading it. When the last sum has been read, the next window opens.

4.6 Configuration writes
------------------------

A write to ``COEF``, ``SCALE`` or, from release 1.2, ``FORMAT`` takes effect
at once. If it arrives while a window is open, the window's flag
``config_written`` is set, because sums of that window may mix two
settings. The flag is set even when the value does
not change. A write to ``BINS`` or ``SHOTS`` takes effect when the next
window opens. A write to ``CONTROL`` with bit 0 set is an end-of-window
command. It sets ``early_end`` when it arrives while the window is open and
its end is not already pending, and it is ignored at any other time. The
delay from a packet's last word to the cycle in which its writes and end
command act in the partition is free.

4.7 Sample format (from release 1.2)
------------------------------------

Bit 0 of ``FORMAT`` selects the format of the partition's ADC samples: 0 is
two's complement, the format of release 1.1 and the reset value, and 1 is
offset binary. With the bit at 1, bit 11 of every sample is inverted before
it is multiplied, so that the channelizer, the power and the sums see
exactly the two's complement value of the same signal.

The bit acts where ``COEF`` acts: at the channelizer's four tap reads of its
delay line (``x(8(m - i) + q)`` in section 4.2), not at the ``adc_sample``
pins or at the delay line's input. Every product formed from the first edge
after the write uses the new format, including the products of frames 0 to
2 of a shot, whose older samples arrived before the trigger event. A shot
therefore never mixes two formats, however shortly before its window opens
the write was made, and such a write outside an open window does not set
``config_written``. A write while a window is open sets it (section 4.6).
With the bit at 1, the delay line's entries that the reset cleared read as
-2048. Samples replace them within 26 cycles of the reset's release, long
before the clear of section 4.5 ends, so no shot sees them.

``FORMAT`` has an address of its own, because the registers are write-only
and a write to ``SCALE`` with bits 15 to 5 at 0 would otherwise rewrite it.
A write to ``SCALE`` leaves ``FORMAT`` unchanged and a write to ``FORMAT``
leaves ``SCALE`` unchanged. The reset clears the bit. Each partition holds
its own ``FORMAT``, written through its own configuration packets (section
6.1), so the four fibers may use different formats.

5 Chain
=======

5.1 Flits and credits
---------------------

Each hop is a sender register and a receiver register with a credit counter
at the sender. A sender starts with no credits, sends a flit only when it
holds a credit, and gains one credit for each cycle in which the credit
input is 1. Each receiver has an 8-entry buffer, which a flit passes
straight through when the buffer is empty and the next hop has a credit. A
receiver returns one credit each time an entry leaves its buffer, after
granting its first 8 as in section 3.

A drain flit (36 bits, ``up``) is ``{kind[1:0], fiber[1:0], data[31:0]}``.

========= ========= ========================================================
kind      Name      data
========= ========= ========================================================
0         header    ``{flags[1:0], window[7:0], shots[12:0], missed[8:0]}``
1         sum       The sum
2         last      The last sum of the window
3         withdrawn Zero, after a withdraw command that dropped a held drain
                    command
========= ========= ========================================================

``shots`` is the number of shots accumulated, ``missed`` the number of
missed triggers (saturating at 511), ``flags[0]`` is ``early_end`` (the
window was ended by command) and ``flags[1]`` is ``config_written``.

A configuration flit (16 bits, ``dn``) is either a head flit
``{1, fiber[1:0], op[1:0], address[10:0]}`` or a data flit
``{0, 0000000, byte[7:0]}``. Operation 0 is a register write, followed by
two data flits with the high byte first. Operation 1 is a drain command
when address bit 0 is 0 and a withdraw command when it is 1, with no data
flits. Its other address bits are ignored. Operations 2 and 3 are not used.

A decoder drops a command that is malformed: a head with operation 2 or 3, a
data flit that no head expects, a data flit whose bits 14 to 8 are not zero,
or a head that arrives before the last command's data flits are complete
(the new head then starts its own command). A write to an address that
section 7.1 does not list is ignored.

5.2 Routing
-----------

The spine sends the commands for fibers 0 and 1 down the west chain and
those for fibers 2 and 3 down the east chain. A partition acts on a command
whose fiber field is its own ``fiber_id``. An inner partition (fiber 1 or 2)
forwards the whole command when the field names its outer neighbour (fiber
0 or 3), and every other command is dropped. The inner partition forwards
the head and the number of data flits that its operation expects without
checking their contents, and the outer partition's decoder applies the rules
of section 5.1. A head with operation 2 or 3 is dropped where it is first
decoded. An inner partition forwards
every drain flit that arrives at its outer edge to its inner edge. Drain
flits of the inner partition's own window and forwarded flits never
interleave within a window, because the spine drains one fiber at a time
and at most one partition holds a drain command. Should both be ready, the
partition's own drain or withdrawn flit goes first.

5.3 Drain latency
-----------------

With every buffer empty, a sum read from an outer partition's SRAM reaches
the fitter's input register 6 cycles after the read address is sampled.

========= ==================================================================
Edge      Register
========= ==================================================================
E0        Outer partition SRAM samples the read address
E1        Read data registered at the SRAM pins
E2        Outer partition inner-edge output register
E3        Inner partition outer-edge input register
E4        Inner partition inner-edge output register
E5        Spine chain input register
E6        Fitter input register
========= ==================================================================

6 Spine
=======

6.1 Configuration packets
-------------------------

A configuration packet on ``s_axis_`` is a header word and ``COUNT`` data
words, the last of which has ``tlast`` set.

=========== ================================================================
Bits        Header field
=========== ================================================================
31:24       Marker, 0xB7
23:20       Target: 0 to 3 for a fiber, 4 for the spine
19:12       First register address
11:0        ``COUNT``, 1 to 64
=========== ================================================================

Data word ``k`` (from 0) writes its bits 15 to 0 to register
``address + k`` of the target. Bits 31 to 16 are ignored.

The parser buffers the whole packet. It acts on a packet only if the marker
is 0xB7, the target is 0 to 4, ``COUNT`` is 1 to 64, and ``tlast`` comes with
data word ``COUNT - 1`` and not before. Any other packet is dropped up to its
``tlast`` and counted in the dropped count of the next frame header. A header
word without the marker is dropped with the words up to its ``tlast``. After
a reset the parser drops every word until a header word with the marker
arrives, whatever ``tlast`` is.

A fiber packet becomes ``COUNT`` write commands on the fiber's chain. A
spine packet is written only while the fitter is between frames, so that no
frame mixes two sets of weights. ``s_axis_tready`` is low while a packet is
being sent down a chain or is waiting for the fitter. The parser has an
input register, so ``s_axis_tready`` falls one cycle after the last word of
a good packet, and one more word can be accepted and held.

Write ``k`` of a packet goes to address ``address + k``, a 9-bit sum. An
address beyond a target's registers is ignored. Words dropped while the
parser resynchronizes after a reset are not counted. A bad packet is
counted once, when it is found bad, and a header word with ``tlast`` is a
bad packet.

6.2 Drain schedule
------------------

The spine drains the fibers whose bit in ``DRAIN_MASK`` is set, one at a
time, in the order 0, 1, 2, 3 and round again. It sends a drain command to
fiber ``f`` and waits until the fitter has taken that fiber's last sum before
it sends the next one. At a command boundary on one chain, a drain or
withdraw command goes ahead of a write command. After a write to
``DRAIN_MASK``, the round goes on with the next fiber of the mask after the
one last sent a drain command.

While the spine waits for fiber ``f`` and bit ``f`` of ``DRAIN_MASK`` is
clear, it sends fiber ``f`` one withdraw command. This covers a command sent
before the bit was cleared, and the command to fiber 0 that the spine sends
when its start-up ends, before it can take the first packet. If the
partition's drain has not started, the command is dropped, the window goes
on (section 4.5) and the spine goes on with the round when the withdrawn
flit arrives. If the drain has started, the frame is sent whole and the
spine goes on after its last sum. Either way the fiber then holds no drain
command, so it sends nothing more until the round reaches it with its bit
set again. A window that closed meanwhile is then drained whole, with its
own window number, shots and flags. A write to ``DRAIN_MASK`` has no other
effect on a window or a drain.

6.3 Result stream
-----------------

Each window of a fiber becomes one frame on ``m_axis_``: two header beats,
then two beats for each bin with the upper half of the result first. The
last beat of the frame has ``tlast`` set.

======= ====================================================================
Beat    Contents
======= ====================================================================
H0      ``{fiber[1:0], flags[5:0], window[7:0], bins[15:0]}``
H1      ``{shots[12:0], missed[8:0], 00, dropped[7:0]}``
R       Result bits 63 to 32, then bits 31 to 0, for each bin in order
======= ====================================================================

``bins`` is the number of results in the frame. Frames leave in the order
in which their result SRAM finished filling. ``flags[1:0]`` are the
fiber's header flags, ``flags[5]`` is ``reset`` and the others are 0.
``dropped`` counts the packets found bad since the previous frame's H1 was
formed, a few beats ahead of its transfer, at a point that is free
(saturating at 255).

The reset beat is one beat in the H0 format with only ``flags[5]`` set,
and with ``tlast`` set. It ends a frame that a reset cut, and a receiver
discards the packet that it ends.

Results of fibers 0 and 2 go into result SRAM 0 and those of fibers 1 and 3
into result SRAM 1, at the address of the bin. While one SRAM fills, the
other streams out. When ``m_axis_tready`` is held low, the output stalls,
then the fitter, then the chain credits, then the drain.

6.4 Fitter
----------

The fitter takes the eight sums of a bin, one a cycle, and forms one result
every 8 cycles at most. Its formats are given in section 6.5. A result is
invalid, with all 64 bits set, when a sum is zero, ``c`` or ``q`` is not
positive, the shift lies outside 0 to 7 tones, or a field overflows.

6.5 Fitter arithmetic
---------------------

The fitter works on the reciprocal gains ``y(k) = 1 / S(k)`` of the eight
tones of a bin. Near a Lorentzian gain peak they follow a parabola in the
tone number ``x``:

    y = q (1 + 4 (x - x0)^2 / w^2) = a + b x + c x^2

The host loads the rows of the least-squares solution for ``a``, ``b`` and
``c`` into the weights, so each coefficient is a weighted sum of the
``y(k)``. The shift, peak gain and linewidth then follow from

    x0 = -b / (2 c),    q = a - b^2 / (4 c),    G = 1 / q,    w = 2 sqrt(q / c)

with ``x0`` and ``w`` in tones and ``G`` in sum units. Every step below is
integer arithmetic. ``floor`` rounds toward minus infinity, ``>>`` on a
signed number is ``>>>``, and ``log2`` of a positive integer is the
position of its leading one.

6.5.1 Result word
~~~~~~~~~~~~~~~~~

The following table gives the fields of the 64-bit result. An invalid
result has all 64 bits set.

======= ========== ==========================================================
Bits    Field      Format
======= ========== ==========================================================
63:48   shift      ``x0 * 2^13``, unsigned, 0 to 57,344 (0 to 7 tones)
47:32   gain       ``{e[4:0], m[10:0]}``, ``G = (1 + m / 2^11) * 2^e``
31:16   linewidth  ``w * 2^12``, unsigned (below 16 tones)
15:0    residual   ``{e[6:0], m[8:0]}``, ``R = (1 + m / 2^9) * 2^(e - 96)``,
                   and 0 for a residual of exactly zero
======= ========== ==========================================================

The residual ``R`` is the sum over the tones of ``(y(k) - a - b k -
c k^2)^2``, in units of 1/sum^2.

6.5.2 Weights
~~~~~~~~~~~~~

``WA(k)``, ``WB(k)`` and ``WC(k)`` are signed 16-bit numbers with 14, 15 and
18 fraction bits. The host converts a row value ``v`` with ``F`` fraction
bits into the code ``floor(v * 2^F + 1/2)``, clamped to -32,768 to 32,767.
The following table gives the codes of the ordinary least-squares rows
(equal weight on every tone), whose largest values are 0.708, 0.375 and
0.042.

===== ======== ======== ========
Tone  WA       WB       WC
===== ======== ======== ========
0     11605    -12288   10923
1     6144     -3316    1560
2     2048     2926     -4681
3     -683     6437     -7802
4     -2048    7217     -7802
5     -2048    5266     -4681
6     -683     585      1560
7     2048     -6827    10923
===== ======== ======== ========

6.5.3 Reciprocals
~~~~~~~~~~~~~~~~~

Each nonzero sum ``S`` is normalized and inverted with a table seed and
one Newton step:

    e  = log2 S                                   (0 to 31)
    m  = floor(S * 2^(15 - e))                    (2^15 to 2^16 - 1)
    r0 = T(floor(m / 2^8) - 128)                  (257 to 510)
    d  = (2^24 - m * r0) >> 7                     (signed, abs(d) < 2^10)
    R  = 128 r0 + ((r0 * d) >> 10)                (2^15 to 2^16 - 1)

The seed table has 128 entries ``T(i) = floor(2^17 / (257 + 2 i) + 1/2)``,
which is the reciprocal of the centre of interval ``i`` of ``m``. Bit 8 of
every entry is 1 and is not stored. ``R`` lies within 3 units of
``2^31 / m``.

The bin then takes the block exponent ``E``, the smallest ``e`` of its
eight sums, and aligns every reciprocal to it:

    Y(k) = floor(R(k) / 2^(e(k) - E))             (0 to 2^16 - 1)

so that ``y(k)`` is ``Y(k) * 2^-(E + 16)``.

6.5.4 Coefficients
~~~~~~~~~~~~~~~~~~

The weighted sums are exact (35 bits, signed) and are then truncated to
25 bits:

    A = (sum over k of WA(k) Y(k)) >> 10          a = A * 2^-(E + 20)
    B = (sum over k of WB(k) Y(k)) >> 10          b = B * 2^-(E + 21)
    C = (sum over k of WC(k) Y(k)) >> 10          c = C * 2^-(E + 24)

The divisions use ``div(N, D, n) = floor(N * 2^(n - 1) / D)``, which is
defined for ``0 <= N < 2 D`` and takes ``n`` restoring steps.

6.5.5 Fields and validity
~~~~~~~~~~~~~~~~~~~~~~~~~

The steps below are taken in order. The first condition that holds makes
the result invalid, and no later step is evaluated.

1. Any ``S(k)`` is 0.
2. ``C <= 0`` (``c`` is not positive).
3. ``B > 0`` or ``-B >= 2 C`` (the shift is below 0 or at least 8 tones).
   Otherwise ``P = div(-B, C, 21)``, which is ``x0 * 2^18``, and the shift
   field is ``P >> 5``.
4. The shift field is above 57,344 (the shift is beyond 7 tones).
5. ``Q = A + ((B * P) >> 20)`` is 0 or negative (``q`` is not positive).
   ``Q`` is ``q * 2^(E + 20)``.
6. ``Q >= 4 C`` (the linewidth is 16 tones or more). Otherwise
   ``Z = div(Q, 2 C, 21)`` and the linewidth field is
   ``floor(sqrt(Z * 2^11))``.
7. The gain exponent ``g`` is outside 0 to 31. With ``n = log2 Q`` and
   ``V = div(2^n, Q, 13)``, ``g`` is ``E + 20 - n`` and the mantissa is 0
   when ``V = 2^12``, and otherwise ``g`` is ``E + 19 - n`` and the
   mantissa is ``V - 2^11``.
8. Any tone error ``r(k)`` is beyond -32,767 to 32,767, where

       F(k) = 16 A + 8 k B + k^2 C
       r(k) = (256 Y(k) + 128 - F(k)) >> 8

   is the misfit of tone ``k`` in units of ``2^-(E + 16)``, rounded.

The residual field follows from ``U``, the sum of the eight ``r(k)^2``
(below 2^33). It is 0 when ``U`` is 0. Otherwise, with ``p = log2 U``, its
exponent is ``64 + p - 2 E`` (2 to 96) and its mantissa is
``floor(U * 2^(9 - p)) - 2^9``.

Step 3 keeps ``P`` below 2^21 and step 6 keeps ``Z`` below 2^21, so the
shift and linewidth fields fit in 16 bits. ``P`` carries 5 bits below the
shift field because ``Q`` is the small difference of two large terms.

7 Registers
===========

7.1 Partition registers
-----------------------

The following table lists the registers of each fiber. All are 16 bits
wide, write-only, and written by configuration packets.

========= ============= ======= ============================================
Address   Name          Reset   Function
========= ============= ======= ============================================
0x00      BINS          511     Bins minus one, bits 8:0
0x01      SHOTS         4095    Shots per window minus one, bits 11:0
0x02      SCALE         0       Power scale, bits 4:0
0x03      CONTROL       0       Bit 0: end the window (not stored)
0x04      FORMAT        0       Bit 0: ADC samples in offset binary (1) or
                                two's complement (0), from release 1.2
                                (section 4.7)
0x40+n    COEF(n)       0       Prototype coefficient ``h(n)``, signed,
                                ``n`` = 0 to ``8 TAPS - 1``
========= ============= ======= ============================================

7.2 Spine registers
-------------------

The following table lists the registers of the spine.

========= ============= ======= ============================================
Address   Name          Reset   Function
========= ============= ======= ============================================
0x00+k    WA(k)         0       Weight of tone ``k`` in ``a``
0x08+k    WB(k)         0       Weight of tone ``k`` in ``b``
0x10+k    WC(k)         0       Weight of tone ``k`` in ``c``
0x18      DRAIN_MASK    0xF     Bit ``f``: fiber ``f`` is drained (section 6.2)
========= ============= ======= ============================================

8 Ordering rules
================

The following table gives the outcome wherever two requests meet on one
address or resource.

=============================================== ===========================
Case                                            Outcome
=============================================== ===========================
Read-modify-write against the next on one sum   Never within 8 cycles
Accumulation against drain and clear            Drain starts after the last
                                                write of the window
Trigger during a shot, clear, wait or drain     Ignored and counted
Configuration write during a window             Section 4.6
Spine write during a frame                      Waits until the frame ends
Drain command before the window closes          Held until it closes
``DRAIN_MASK`` bit cleared while the spine      Withdrawn unless the drain
waits for that fiber                            has started, section 6.2
Withdraw command and the start of the drain     The drain goes on and no
in one cycle                                    withdrawn flit is sent
Packet during reset                             Lost; parser resynchronizes
Drain command and write command on one chain    Drain command first
Own drain flit and forwarded flit               Own drain flit first
Several drain commands before a window closes   Act as one
End command in the cycle of a trigger event     The shot is taken and
that starts a shot                              ``early_end`` is set, also
                                                for the window's last shot
Output back-pressure                            Stalls back to the drain
=============================================== ===========================

9 Speed grades
==============

The block is built in two speed grades with the same function, ports, pin
shapes, pin order and outlines, so that either drops into one chip
floorplan. Release 1.3 is the 105 MHz grade and release 2.0 the 115 MHz
grade. The function is counted in cycles in both, so a shot is 4,096 cycles
and a bin 8 samples, and the four banks hold exactly 4,096 sums. The
following table gives what the clock changes in fiber terms, at the
requirements' conversion of 7.6 m for the 76.2 ns of a bin at 105 MHz
(about 0.1 m of fiber for each ns of round trip).

============================ ================== ==================
Figure                       105 MHz grade      115 MHz grade
============================ ================== ==================
Clock period                 9.5238 ns          8.6957 ns
Shot of 4,096 cycles         39.0 us            35.6 us
Fiber covered by a shot      3.9 km             3.56 km
Range bin of 8 samples       76.2 ns, 7.6 m     69.6 ns, 7.0 m
Bins per shot, at most       512                512
Fit cycles per bin, at most  8                  8
Drain latency (section 5.3)  6 cycles           6 cycles
Scan shift clock             25 MHz             25 MHz
============================ ================== ==================

Fiber beyond 3.56 km is not covered by the 115 MHz grade. The neighbours'
port delays (3.8 ns on the ADC bus and trigger, 4.8 ns on the streams) are
the same in nanoseconds in both grades, so the 115 MHz grade leaves the
block less of each period at its ports.

10 Single-port derivative (release 3.0)
========================================

Release 3.0 is a derivative of release 2.1 at 105 MHz (period 9.5238 ns)
with the same function at every port, in which each partition holds its
4,096 sums in two single-port memories of 1,024 words of 64 bits in place of
four two-port memories of 1,024 words of 32 bits. Sections 1 to 8 hold for
it, with the sum banks of this section in place of the bank organization of
sections 4.4 and 4.5. Every output of the partition is the same in every
cycle as release 2.1's for the same inputs from reset: the clear, the
window's close, the drain latency of section 5.3 and the flits are the same.

10.1 Bank organization
----------------------

Sum index ``bin * 8 + tone`` holds a 32-bit unsigned sum, as in section 4.4.

============ ==========================================================
Field        Value
============ ==========================================================
Bank         ``tone[1]`` (bank 0 holds tones 0, 1, 4, 5; bank 1 tones 2, 3, 6, 7)
Word         ``{bin[8:0], tone[2]}``
Half         ``tone[0]``: the even tone in bits 31 to 0, the odd tone in bits 63 to 32
============ ==========================================================

A word therefore holds a tone pair, ``{0, 1}`` or ``{4, 5}`` in bank 0 and
``{2, 3}`` or ``{6, 7}`` in bank 1. Each bank has one port, which reads or
writes one whole word in a cycle. A bank is accessed at most once in a
cycle, and only by the accumulation, the clear and the drain below. Both
memory enables are held low while ``test_mode`` is 1.

10.2 Accumulation
-----------------

The FFT delivers the tones of a frame in 8 consecutive cycles, slots 0 to
7, as tones 0, 7, 4, 3, 2, 5, 6, 1 (the order of section 4.2), and the next
frame's slot 0 comes 8 cycles after this frame's at the earliest. The first
tone of each pair to arrive (tones 0, 7, 4 and 3) is held until the second
(tones 2, 5, 6 and 1, that is, the tones whose bits 1 and 0 differ). When
the second arrives, the pair's word is read (edge E0), the read data is
registered at the memory's pins (E1), both halves are added to their tones'
powers, each modulo 2^32, and registered (E2), and the word is written
(E3).

====== ===== ====== ===================== ==================
Pair   Bank  Read   Write                 Held from slot
====== ===== ====== ===================== ==================
2, 3   1     4      7                     3 (tone 3)
4, 5   0     5      8                     2 (tone 4)
6, 7   1     6      9                     1 (tone 7)
0, 1   0     7      10                    0 (tone 0)
====== ===== ====== ===================== ==================

Bank 1 is accessed in slots 4, 6, 7 and 9 and bank 0 in slots 5, 7, 8 and
10, so the next frame's reads, in its slots 4 and later (slot 12 or later of
this frame), meet no access of this frame. A frame of a bin that is not
accumulated reads nothing. One update, the power of one tone, enters the
sums in every cycle of a shot's accumulated frames, as in release 2.1, and
no bypass is needed. The window's last write is the write of the pair
``{0, 1}`` at E3 of tone 1, the edge at which release 2.1 writes tone 1, so
the window closes in the same cycle.

10.3 Clear
----------

After every reset both banks write zero to their 1,024 words in parallel,
one word a cycle, which takes 1,024 cycles as in section 4.5, and the first
window opens in the same cycle as in release 2.1.

10.4 Drain
----------

The drain sends one header flit and then the sums of bins 0 to ``BINS`` in
index order, one for each credit, as in section 4.5. Each sum is read at the
edge at which its flit takes its credit (E0), so that every sum, the second
of a word too, reaches the fitter's input register 6 edges later (section
5.3): the word's read data is registered at the memory's pins at E1, and a
4:1 multiplexer chooses bank and half between that register and the
inner-edge output register at E2. A word is thus read once for each half,
the even tone first.

A word's zero is written at the edge after its second read (E1 of the odd
tone's read). In index order the banks take turns by pairs (tones 0 and 1
in bank 0, 2 and 3 in bank 1, 4 and 5 in bank 0, 6 and 7 in bank 1), so at
that edge only the other bank can be read, and the same bank's next read
falls two credits later at the earliest. This holds with any pattern of
credit stalls, since a stall only delays the next read.

10.5 Reads a window
-------------------

In a window of ``S`` shots that sends ``N`` sums (``N = 8 (BINS + 1)``),
each bank is read ``S N / 4`` times by the accumulation (half of each shot's
``N / 2`` pair reads) and ``N / 2`` times by the drain, ``S N / 4 + N / 2``
in all, and written ``S N / 4`` times by the accumulation and ``N / 4``
times by the drain, besides the clear.
