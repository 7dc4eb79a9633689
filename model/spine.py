# -----------------------------------------------------------------------------
# spine.py : reference model of the botda_spine packet parser and results
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field

from . import fiber
from .fitter import fit_bin

# =============================================================================
# Sizes
# =============================================================================

MARKER        = 0xB7
SPINE_TARGET  = 4
MAX_COUNT     = 64
DROPPED_LIMIT = 255
RESET_FLAG    = 1 << 5

ADDRESS_WA         = 0x00
ADDRESS_WB         = 0x08
ADDRESS_WC         = 0x10
ADDRESS_DRAIN_MASK = 0x18


# =============================================================================
# Configuration packets
# =============================================================================

def split_header(word):
    """(marker, target, address, count) of a packet header word."""
    return (word >> 24) & 0xFF, (word >> 20) & 0xF, (word >> 12) & 0xFF, word & 0xFFF


def make_header(target, address, count, marker=MARKER):
    return ((marker & 0xFF) << 24) | ((target & 0xF) << 20) | ((address & 0xFF) << 12) | (count & 0xFFF)


def parse_packets(words):
    """(writes, dropped) of the words accepted after reset.

    words holds (tdata, tlast) in arrival order. writes holds
    (target, address, value) in order, and dropped counts the packets
    dropped. Words before the first header with the marker are dropped
    without being counted, because they belong to a packet cut by the reset.
    A packet without its tlast at the end of words is neither written nor
    counted.
    """
    writes = []
    dropped = 0
    synchronized = False
    packet = None

    for tdata, tlast in words:
        tdata &= 0xFFFFFFFF

        # resynchronize after reset
        if not synchronized:
            if (tdata >> 24) != MARKER:
                continue
            synchronized = True

        if packet is None:
            packet = [tdata]
        else:
            packet.append(tdata)
        if not tlast:
            continue

        # check a complete packet
        marker, target, address, count = split_header(packet[0])
        data = packet[1:]
        packet = None
        if marker != MARKER or target > SPINE_TARGET or not 1 <= count <= MAX_COUNT or len(data) != count:
            dropped += 1
            continue
        for offset, word in enumerate(data):
            writes.append((target, address + offset, word & 0xFFFF))

    return writes, dropped


def chain_flits(writes):
    """Configuration flits of the fiber writes, by chain ("west", "east")."""
    chains = {"west": [], "east": []}
    for target, address, value in writes:
        if target < SPINE_TARGET:
            chain = "west" if target < 2 else "east"
            chains[chain] += fiber.config_flits(target, address, value)
    return chains


# =============================================================================
# Registers
# =============================================================================

@dataclass
class SpineRegisters:
    wa: list = field(default_factory=lambda: [0] * fiber.TONES)
    wb: list = field(default_factory=lambda: [0] * fiber.TONES)
    wc: list = field(default_factory=lambda: [0] * fiber.TONES)
    drain_mask: int = 0xF

    def write(self, address, value):
        value &= 0xFFFF
        for base, weights in ((ADDRESS_WA, self.wa), (ADDRESS_WB, self.wb), (ADDRESS_WC, self.wc)):
            if base <= address < base + fiber.TONES:
                weights[address - base] = value
                return
        if address == ADDRESS_DRAIN_MASK:
            self.drain_mask = value & 0xF

    @property
    def weights(self):
        """Weight codes in register order, as the fitter takes them."""
        return self.wa + self.wb + self.wc


def drain_order(drain_mask, count):
    """The first count fibers drained, starting after reset."""
    order = []
    fiber_number = 0
    while drain_mask & 0xF and len(order) < count:
        if drain_mask >> fiber_number & 1:
            order.append(fiber_number)
        fiber_number = (fiber_number + 1) % 4
    return order


# =============================================================================
# Result stream
# =============================================================================

def header_beats(fiber_number, header_fields, bins, dropped):
    """H0 and H1 of a frame. bins is the latched BINS register."""
    flags, window, shots, missed = header_fields
    h0 = ((fiber_number & 3) << 30) | ((flags & 3) << 24) | ((window & 0xFF) << 16) | ((bins + 1) & 0xFFFF)
    h1 = ((shots & 0x1FFF) << 19) | ((min(missed, fiber.MISSED_LIMIT) & 0x1FF) << 10) | min(dropped, DROPPED_LIMIT)
    return h0, h1


def result_frame(fiber_number, header_fields, sums, bins, weights, dropped):
    """Beats (tdata, tlast) of the frame of one drained window.

    header_fields is the drain header (flags, window, shots, missed), sums
    holds the sums at index bin * 8 + tone, bins is the latched BINS
    register, so the frame carries bins + 1 results, and weights holds the
    codes WA(0) to WC(7) in register order.
    """
    beats = list(header_beats(fiber_number, header_fields, bins, dropped))
    for bin_number in range(bins + 1):
        result = fit_bin(sums[bin_number * fiber.TONES:(bin_number + 1) * fiber.TONES], weights)
        beats += [(result >> 32) & 0xFFFFFFFF, result & 0xFFFFFFFF]
    return [(beat, int(position == len(beats) - 1)) for position, beat in enumerate(beats)]


def reset_beat():
    return (RESET_FLAG << 24, 1)
