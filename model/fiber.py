# -----------------------------------------------------------------------------
# fiber.py : reference model of the botda_fiber partition
# -----------------------------------------------------------------------------

import math
from dataclasses import dataclass, field
from typing import NamedTuple

# =============================================================================
# Sizes
# =============================================================================

TAPS          = 4
BRANCHES      = 8
TONES         = 8
SHOT_CYCLES   = 4096
MAX_BINS      = SHOT_CYCLES // BRANCHES
SUM_WORDS     = MAX_BINS * TONES
CLEAR_CYCLES  = 1024
MISSED_LIMIT  = 511

SAMPLE_BITS   = 12
COEF_BITS     = 16
PRODUCT_BITS  = 28
BRANCH_BITS   = 18
TWIDDLE_BITS  = 20
STAGE_BITS    = (21, 22, 23)
POWER_BITS    = 20
SUM_MASK      = (1 << 32) - 1

K             = 11585
COS           = [round(16384 * math.cos(2 * math.pi * n / 32)) for n in range(8)]
SIN           = [round(16384 * math.sin(2 * math.pi * n / 32)) for n in range(8)]

BIT_REVERSED  = [0, 4, 2, 6, 1, 5, 3, 7]

# Chain flit kinds and operations
KIND_HEADER   = 0
KIND_SUM      = 1
KIND_LAST     = 2
KIND_WITHDRAWN = 3
OP_WRITE      = 0
OP_DRAIN      = 1

# Register addresses
ADDRESS_BINS    = 0x00
ADDRESS_SHOTS   = 0x01
ADDRESS_SCALE   = 0x02
ADDRESS_CONTROL = 0x03
ADDRESS_COEF    = 0x40


# =============================================================================
# Arithmetic helpers
# =============================================================================

def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def check_signed(value, bits, name):
    if not fits_signed(value, bits):
        raise OverflowError(f"{name} = {value} does not fit {bits} signed bits")
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sample_at(stream, t):
    """Sample t of the stream, 0 before the stream starts (after reset)."""
    if t < 0:
        return 0
    return stream[t]


def tone_of_output(p):
    """Tone number carried by FFT output Z(p)."""
    return 2 * p if p < 4 else 2 * (7 - p) + 1


# =============================================================================
# Channelizer
# =============================================================================

def branch_sums(stream, frame_start, taps, coefficients):
    """u(0) to u(15) of the frame whose sample 0 is stream[frame_start]."""
    u = [0] * (2 * BRANCHES)
    for q in range(BRANCHES):
        even = 0
        odd = 0
        for i in range(taps):
            sign = -1 if (i // 2) % 2 else 1
            x = check_signed(int(sample_at(stream, frame_start - BRANCHES * i + q)), SAMPLE_BITS, "x")
            h = check_signed(int(coefficients[BRANCHES * i + 7 - q]), COEF_BITS, "h")
            product = check_signed(sign * h * x, PRODUCT_BITS, "p")
            if i % 2:
                odd += product
            else:
                even += product
        u[q] = check_signed(even >> 12, BRANCH_BITS, "u")
        u[q + BRANCHES] = check_signed(odd >> 12, BRANCH_BITS, "u")
    return u


def twiddle_inputs(u):
    """FFT inputs z(0) to z(7) as (re, im), each multiplied by W32^n."""
    z = []
    for n in range(BRANCHES):
        a = u[7 - n]
        b = -u[15 - n]
        re = (COS[n] * a + SIN[n] * b) >> 14
        im = (COS[n] * b - SIN[n] * a) >> 14
        z.append((check_signed(re, TWIDDLE_BITS, "z.re"), check_signed(im, TWIDDLE_BITS, "z.im")))
    return z


def add(x, y):
    return (x[0] + y[0], x[1] + y[1])


def sub(x, y):
    return (x[0] - y[0], x[1] - y[1])


def minus_j(x):
    return (x[1], -x[0])


def rotate_w8(d, n):
    if n == 0:
        return d
    if n == 1:
        return (((d[0] + d[1]) * K) >> 14, ((d[1] - d[0]) * K) >> 14)
    if n == 2:
        return minus_j(d)
    return (((d[1] - d[0]) * K) >> 14, ((-d[0] - d[1]) * K) >> 14)


def check_stage(values, bits, name):
    for re, im in values:
        check_signed(re, bits, name)
        check_signed(im, bits, name)
    return values


def fft8(z):
    """Three radix-2 DIF stages, output A(0) to A(7) in bit-reversed order."""
    # stage 1
    e = [None] * 8
    for n in range(4):
        e[n] = add(z[n], z[n + 4])
        e[n + 4] = rotate_w8(sub(z[n], z[n + 4]), n)
    check_stage(e, STAGE_BITS[0], "e")

    # stage 2
    g = [None] * 8
    for half in (0, 4):
        for k in (half, half + 1):
            g[k] = add(e[k], e[k + 2])
            difference = sub(e[k], e[k + 2])
            g[k + 2] = difference if k == half else minus_j(difference)
    check_stage(g, STAGE_BITS[1], "g")

    # stage 3
    a = [None] * 8
    for k in (0, 2, 4, 6):
        a[k] = add(g[k], g[k + 1])
        a[k + 1] = sub(g[k], g[k + 1])
    return check_stage(a, STAGE_BITS[2], "A")


def frame_tones(stream, frame_start, taps, coefficients):
    """Tones 0 to 7 as (re, im) of the frame whose sample 0 is stream[frame_start]."""
    a = fft8(twiddle_inputs(branch_sums(stream, frame_start, taps, coefficients)))
    tones = [None] * TONES
    for r in range(8):
        tones[tone_of_output(BIT_REVERSED[r])] = a[r]
    return tones


# =============================================================================
# Power and accumulation
# =============================================================================

def tone_power(re, im, scale):
    return min((re * re + im * im) >> scale, (1 << POWER_BITS) - 1)


def window_sums(stream, shot_starts, bins, taps, coefficients, scale):
    """Sums at index bin * 8 + tone over the shots, bins 0 to bins (the BINS register)."""
    sums = [0] * SUM_WORDS
    for start in shot_starts:
        for bin_number in range(bins + 1):
            tones = frame_tones(stream, start + BRANCHES * bin_number, taps, coefficients)
            for tone, (re, im) in enumerate(tones):
                index = bin_number * TONES + tone
                sums[index] = (sums[index] + tone_power(re, im, scale)) & SUM_MASK
    return sums


def sum_location(index):
    """SRAM bank and word of a sum index."""
    bin_number, tone = divmod(index, TONES)
    return tone & 3, (bin_number << 1) | (tone >> 2)


# =============================================================================
# Drain flits
# =============================================================================

class DrainHeader(NamedTuple):
    flags: int
    window: int
    shots: int
    missed: int


def make_flit(kind, fiber, data):
    return (kind << 34) | ((fiber & 3) << 32) | (data & SUM_MASK)


def split_flit(flit):
    """(kind, fiber, data) of a drain flit."""
    return (flit >> 34) & 3, (flit >> 32) & 3, flit & SUM_MASK


def pack_header(flags, window, shots, missed):
    missed = min(missed, MISSED_LIMIT)
    return ((flags & 3) << 30) | ((window & 0xFF) << 22) | ((shots & 0x1FFF) << 9) | missed


def unpack_header(data):
    return DrainHeader(
        flags=(data >> 30) & 3,
        window=(data >> 22) & 0xFF,
        shots=(data >> 9) & 0x1FFF,
        missed=data & 0x1FF,
    )


def drain_flits(fiber, window, shots, missed, flags, sums, bins):
    """Header flit, then the sums of bins 0 to bins (the latched BINS), the last one tagged."""
    flits = [make_flit(KIND_HEADER, fiber, pack_header(flags, window, shots, missed))]
    count = (bins + 1) * TONES
    for index in range(count):
        kind = KIND_LAST if index == count - 1 else KIND_SUM
        flits.append(make_flit(kind, fiber, sums[index]))
    return flits


def read_drain(flits):
    """(fiber, DrainHeader, sums) of one drained window, checking the kinds."""
    kind, fiber, data = split_flit(flits[0])
    if kind != KIND_HEADER:
        raise ValueError(f"first flit has kind {kind}, not header")
    sums = []
    for position, flit in enumerate(flits[1:], start=1):
        kind, flit_fiber, data = split_flit(flit)
        expected = KIND_LAST if position == len(flits) - 1 else KIND_SUM
        if kind != expected or flit_fiber != fiber:
            raise ValueError(f"flit {position} has kind {kind} fiber {flit_fiber}")
        sums.append(data)
    return fiber, unpack_header(split_flit(flits[0])[2]), sums


# =============================================================================
# Configuration flits
# =============================================================================

def head_flit(fiber, operation, address):
    return (1 << 15) | ((fiber & 3) << 13) | ((operation & 3) << 11) | (address & 0x7FF)


def data_flit(byte):
    return byte & 0xFF


def config_flits(fiber, address, value):
    """Head and two data flits of a register write, high byte first."""
    return [head_flit(fiber, OP_WRITE, address), data_flit(value >> 8), data_flit(value)]


def drain_command(fiber):
    return [head_flit(fiber, OP_DRAIN, 0)]


def withdraw_command(fiber):
    """A drain command with address bit 0 set."""
    return [head_flit(fiber, OP_DRAIN, 1)]


def withdrawn_flit(fiber):
    return make_flit(KIND_WITHDRAWN, fiber, 0)


def decode_commands(flits):
    """Well-formed commands in a dn flit sequence, as ("write", fiber, address, value), ("drain", fiber)
    or ("withdraw", fiber)."""
    commands = []
    pending = None
    for flit in flits:
        if flit >> 15:
            fiber = (flit >> 13) & 3
            operation = (flit >> 11) & 3
            address = flit & 0x7FF
            pending = None
            if operation == OP_DRAIN:
                commands.append(("withdraw" if address & 1 else "drain", fiber))
            elif operation == OP_WRITE:
                pending = [fiber, address]

        # a data flit with bits 14:8 set drops its command, so the next one is unexpected
        elif pending is None or (flit >> 8) & 0x7F:
            pending = None
        else:
            pending.append(flit & 0xFF)
            if len(pending) == 4:
                fiber, address, high, low = pending
                commands.append(("write", fiber, address, (high << 8) | low))
                pending = None
    return commands


def encode_commands(commands):
    flits = []
    for command in commands:
        if command[0] == "drain":
            flits += drain_command(command[1])
        elif command[0] == "withdraw":
            flits += withdraw_command(command[1])
        else:
            flits += config_flits(*command[1:])
    return flits


def route_commands(flits, fiber_id):
    """(own commands, flits forwarded to the outer edge) of a partition.

    Forwarding cuts through: a head for the outer fiber with operation 0 or 1
    is passed on at once, followed by the data flits that its operation
    expects, and a head that arrives earlier ends the forwarding. The outer
    decoder then drops what is cut or malformed.
    """
    outer = {1: 0, 2: 3}.get(fiber_id)
    own = [command for command in decode_commands(flits) if command[1] == fiber_id]
    forwarded = []
    expected = 0
    for flit in flits:
        if flit >> 15:
            expected = 0
            fiber = (flit >> 13) & 3
            operation = (flit >> 11) & 3
            if fiber == outer and operation in (OP_WRITE, OP_DRAIN):
                forwarded.append(flit)
                expected = 2 if operation == OP_WRITE else 0
        elif expected:
            forwarded.append(flit)
            expected -= 1
    return own, forwarded


# =============================================================================
# Registers
# =============================================================================

@dataclass
class FiberRegisters:
    bins: int = MAX_BINS - 1
    shots: int = SHOT_CYCLES - 1
    scale: int = 0
    coefficients: list = field(default_factory=lambda: [0] * (BRANCHES * TAPS))

    def write(self, address, value):
        """Apply one write, returning "end" for an end-of-window command, "config" for COEF or SCALE."""
        value &= 0xFFFF
        if address == ADDRESS_BINS:
            self.bins = value & 0x1FF
        elif address == ADDRESS_SHOTS:
            self.shots = value & 0xFFF
        elif address == ADDRESS_SCALE:
            self.scale = value & 0x1F
            return "config"
        elif address == ADDRESS_CONTROL:
            return "end" if value & 1 else None
        elif ADDRESS_COEF <= address < ADDRESS_COEF + BRANCHES * TAPS:
            self.coefficients[address - ADDRESS_COEF] = to_signed(value, COEF_BITS)
            return "config"
        return None


# =============================================================================
# Shots and windows
# =============================================================================

@dataclass
class Window:
    number: int
    opened: int
    shots: int
    shot_starts: list = field(default_factory=list)
    missed: int = 0
    early_end: bool = False
    config_written: bool = False
    closed: int = None
    drain_start: int = None
    header: DrainHeader = None

    @property
    def flags(self):
        return int(self.early_end) | (int(self.config_written) << 1)


def _per_window(setting, number):
    if callable(setting):
        return setting(number)
    if isinstance(setting, (list, tuple)):
        return setting[number - 1]
    return setting


class WindowSequencer:
    """Shot, window and drain sequence of one partition, one event at a time."""

    def __init__(self, clear_end, shots, drain_cycles, flush):
        self.clear_end = clear_end
        self.shots = shots
        self.drain_cycles = drain_cycles
        self.flush = flush
        self.windows = []
        self.window = None
        self.phase = "clear"
        self.missed = 0
        self.drain_held = False
        self.close = None
        self.reopen = None

    def open_window(self, cycle):
        count = len(self.windows) + 1
        self.window = Window(number=count & 0xFF, opened=cycle, shots=_per_window(self.shots, count))
        self.windows.append(self.window)
        self.phase = "open"
        self.close = None

    def start_drain(self, cycle):
        window = self.window
        window.drain_start = cycle
        window.missed = self.missed
        window.header = DrainHeader(window.flags, window.number, len(window.shot_starts),
                                    min(self.missed, MISSED_LIMIT))
        self.missed = 0
        self.drain_held = False
        self.phase = "drain"
        self.reopen = cycle + _per_window(self.drain_cycles, len(self.windows))

    def in_shot(self, cycle):
        starts = self.window.shot_starts if self.window else []
        return bool(starts) and cycle < starts[-1] + SHOT_CYCLES

    def advance(self, cycle):
        while True:
            if self.phase == "clear" and self.clear_end <= cycle:
                self.open_window(self.clear_end)
            elif self.phase == "open" and self.close is not None and self.close <= cycle:
                self.window.closed = self.close
                self.phase = "closed"
                if self.drain_held:
                    self.start_drain(self.close)
            elif self.phase == "drain" and self.reopen <= cycle:
                self.open_window(self.reopen)
            else:
                return

    def end_command(self, cycle):
        if self.phase != "open" or self.close is not None:
            return
        self.window.early_end = True
        starts = self.window.shot_starts
        self.close = max(cycle, starts[-1] + SHOT_CYCLES + self.flush) if starts else cycle
        self.advance(cycle)

    def drain_command(self, cycle):
        self.drain_held = True
        if self.phase == "closed":
            self.start_drain(cycle)

    def withdraw_command(self, cycle):
        """True when a held drain command is dropped, so a withdrawn flit follows."""
        self.advance(cycle)
        if not self.drain_held:
            return False
        self.drain_held = False
        return True

    def config_write(self, cycle):
        if self.phase == "open":
            self.window.config_written = True

    def trigger(self, cycle):
        if self.phase != "open" or self.close is not None or self.in_shot(cycle):
            self.missed += 1
            return
        self.window.shot_starts.append(cycle)
        if len(self.window.shot_starts) == self.window.shots + 1:
            self.close = cycle + SHOT_CYCLES + self.flush


def run_windows(triggers, clear_end, shots, drain_commands, drain_cycles,
                end_commands=(), config_writes=(), flush=0, until=None):
    """Windows of one partition from event cycles on the sample time base.

    A trigger cycle is the cycle of a trigger event at the pin registers, and
    is also the stream position of sample 0 of a shot it starts. shots and
    drain_cycles are a value, a list by window (window 1 first) or a function
    of the window count. shots is the SHOTS register latched at the window
    opening. A drain starts at the later of the window closing and a held
    drain command, sends its header at once, and the next window opens
    drain_cycles later. flush is the number of cycles from the end of the
    last shot to its last accumulator write. Events on one cycle act in the
    order window changes, end commands, drain commands, writes, triggers.
    The windows are followed up to cycle until, or else until none can
    change without a further event.

    The missed count is read into the header and cleared when the drain
    starts, so a trigger missed during a clear or a drain is reported with
    the next window.
    """
    sequencer = WindowSequencer(clear_end, shots, drain_cycles, flush)
    events = [(cycle, 0, sequencer.end_command) for cycle in end_commands]
    events += [(cycle, 1, sequencer.drain_command) for cycle in drain_commands]
    events += [(cycle, 2, sequencer.config_write) for cycle in config_writes]
    events += [(cycle, 3, sequencer.trigger) for cycle in triggers]
    events.sort(key=lambda event: event[:2])

    for cycle, _, action in events:
        sequencer.advance(cycle)
        action(cycle)

    sequencer.advance(math.inf if until is None else until)
    if sequencer.phase in ("open", "closed"):
        sequencer.window.missed = sequencer.missed
    return sequencer.windows
