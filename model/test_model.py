# -----------------------------------------------------------------------------
# test_model.py : self-checks of the reference model
# -----------------------------------------------------------------------------

import math
import random

import numpy
import pytest

from model import fiber, spine

# =============================================================================
# Helpers
# =============================================================================

def lowpass_prototype(length, cutoff):
    """Hann-windowed sinc quantized to 16 bits, peak 32767."""
    n = numpy.arange(length)
    taps = numpy.sinc(2 * cutoff * (n - (length - 1) / 2)) * numpy.hanning(length)
    return [int(round(value)) for value in 32767 * taps / taps.max()]


def cosine(frequency, amplitude, length):
    return [int(round(amplitude * math.cos(2 * math.pi * frequency * t))) for t in range(length)]


def float_tones(stream, frame_start, coefficients):
    """Floating-point filter bank, scaled and conjugated to match frame_tones."""
    newest = frame_start + 7
    response = list(coefficients)
    delays = numpy.arange(len(response))
    samples = numpy.array([fiber.sample_at(stream, newest - d) for d in delays], dtype=float)
    tones = []
    for k in range(fiber.TONES):
        y = numpy.sum(numpy.array(response) * samples * numpy.exp(-1j * math.pi * (2 * k + 1) * delays / 16))
        tones.append((y if k % 2 == 0 else numpy.conj(y)) / 4096)
    return tones


# =============================================================================
# Channelizer
# =============================================================================

def test_channelizer_matches_float_filter_bank():
    """Integer channelizer against the filter bank taken from its definition.

    With t0 = frame_start + 7 the newest sample of the frame, tap i of branch
    q multiplies x(t0 - d) by h(d) at delay d = 8i + 7 - q. The sign
    s(i), the split into even and odd taps and b = -u(15 - n) together give
    the factor (-j)^i, which equals exp(-j pi (2k + 1) 8i / 16) for even k,
    and W32^n W8^(pn) with n = 7 - q completes the phase, so

        Y_k = sum over d of h(d) x(t0 - d) exp(-j pi (2k + 1) d / 16)

    and tone k is 2^-12 Y_k for even k and 2^-12 conj(Y_k) for odd k, since
    the odd tones are computed at the negative frequency. The twiddles are
    unity gain (2^14 with >>> 14) and K is 2^14 / sqrt(2), so the remaining
    difference is rounding alone.
    """
    generator = random.Random(1)
    stream = [generator.randint(-2048, 2047) for _ in range(2000)]
    coefficients = [generator.randint(-32768, 32767) for _ in range(8 * fiber.TAPS)]

    worst = 0.0
    for frame_start in [0, 8, 24, 64, 1000, 1600, 1984]:
        model = fiber.frame_tones(stream, frame_start, fiber.TAPS, coefficients)
        reference = float_tones(stream, frame_start, coefficients)
        full_scale = max(abs(value) for value in reference)
        for (re, im), expected in zip(model, reference):
            worst = max(worst, abs(complex(re, im) - expected) / full_scale)
    assert worst < 1e-3, f"relative error {worst:.2e}"


@pytest.mark.parametrize("tone", range(fiber.TONES))
def test_tone_centre_lands_in_its_tone(tone):
    coefficients = lowpass_prototype(8 * fiber.TAPS, 1 / 32)
    stream = cosine((tone + 0.5) / 16, 2000, 1200)
    bins = 63
    scale = 14
    sums = fiber.window_sums(stream, [256], bins, fiber.TAPS, coefficients, scale)
    totals = [sum(sums[bin_number * 8 + k] for bin_number in range(bins + 1)) for k in range(fiber.TONES)]

    assert totals[tone] < (bins + 1) * ((1 << fiber.POWER_BITS) - 1), "power saturated"
    for k in range(fiber.TONES):
        if abs(k - tone) > 1:
            assert totals[k] * 100 <= totals[tone], f"tone {k} holds {totals[k]} against {totals[tone]}"
    assert totals[tone] == max(totals)


def test_two_tap_boxcar_separates_tones_0_and_1():
    """Taps 0 and 1 of every branch at 32767 (unity in Q15), the rest 0.

    The response is then a 16-sample boxcar, whose nulls at multiples of
    fs / 16 put a cosine at fs / 32 into tone 0 and nothing into tone 1. A
    tap multiplied by the wrong frame or with the wrong sign moves power into
    tone 1.
    """
    coefficients = [32767 if n < 16 else 0 for n in range(8 * fiber.TAPS)]
    stream = [int(round(2000 * math.cos(math.pi * t / 16))) for t in range(600)]
    power = [0] * fiber.TONES
    for frame_start in range(64, 512, 8):
        for k, (re, im) in enumerate(fiber.frame_tones(stream, frame_start, fiber.TAPS, coefficients)):
            power[k] += fiber.tone_power(re, im, 8)
    assert power[0] > 0
    assert power[1] * 1000 <= power[0], f"tone 1 holds {power[1]} against {power[0]}"


def test_power_shift_and_saturation():
    assert fiber.tone_power(3, -4, 0) == 25
    assert fiber.tone_power(3, -4, 2) == 6
    assert fiber.tone_power(1 << 10, 0, 1) == 1 << 19
    assert fiber.tone_power(1 << 10, 0, 0) == (1 << 20) - 1
    assert fiber.tone_power(-(1 << 22), -(1 << 22), 31) == (1 << 14)


def test_samples_before_reset_count_as_zero():
    coefficients = lowpass_prototype(8 * fiber.TAPS, 1 / 32)
    stream = [1000] * 64
    padded = [0] * 64 + stream
    assert fiber.frame_tones(stream, 0, fiber.TAPS, coefficients) == \
        fiber.frame_tones(padded, 64, fiber.TAPS, coefficients)


def test_window_sums_wrap_modulo_2_32():
    coefficients = [32767 if n < 16 else 0 for n in range(8 * fiber.TAPS)]
    stream = [2047] * 9000
    single = fiber.window_sums(stream, [4096], 0, fiber.TAPS, coefficients, 0)
    assert single[0] == (1 << 20) - 1
    starts = [4096] * 4097
    assert fiber.window_sums(stream, starts, 0, fiber.TAPS, coefficients, 0)[0] == (4097 * single[0]) % (1 << 32)
    assert all(value == 0 for value in single[8:])


def test_sum_location():
    assert fiber.sum_location(0) == (0, 0)
    assert fiber.sum_location(7) == (3, 1)
    assert fiber.sum_location(511 * 8 + 5) == (1, 1023)


# =============================================================================
# Drain and configuration flits
# =============================================================================

def test_drain_flit_round_trip():
    generator = random.Random(2)
    sums = [generator.getrandbits(32) for _ in range(fiber.SUM_WORDS)]
    flits = fiber.drain_flits(2, 0x5A, 4096, 700, 0b10, sums, 9)

    assert len(flits) == 1 + 10 * 8
    fiber_number, header, read_back = fiber.read_drain(flits)
    assert fiber_number == 2
    assert header == fiber.DrainHeader(flags=0b10, window=0x5A, shots=4096, missed=511)
    assert read_back == sums[:80]


def test_drain_flit_layout():
    flits = fiber.drain_flits(3, 1, 3, 2, 0b01, [0xDEADBEEF, 1, 2, 3, 4, 5, 6, 7], 0)
    expected_header = (0 << 34) | (3 << 32) | (0b01 << 30) | (1 << 22) | (3 << 9) | 2
    assert flits[0] == expected_header
    assert flits[1] == (1 << 34) | (3 << 32) | 0xDEADBEEF
    assert flits[-1] == (2 << 34) | (3 << 32) | 7
    assert all(flit < 1 << 36 for flit in flits)


def test_config_flits():
    assert fiber.config_flits(2, 0x47, 0xABCD) == [0xC047, 0x00AB, 0x00CD]
    assert fiber.drain_command(1) == [0xA800]


def test_command_decoder_drops_malformed():
    write = fiber.config_flits(1, 0x02, 0x1234)
    flits = (
        write
        + [0xD000 | 0x01]                      # operation 2
        + [0x0012]                             # data with no head
        + [write[0], 0x0112, write[2]]         # bits 14:8 set
        + [write[0], write[1]]                 # cut by the next head
        + fiber.drain_command(3)
        + fiber.config_flits(0, 0x40, 0xFFFF)
    )
    assert fiber.decode_commands(flits) == [
        ("write", 1, 0x02, 0x1234),
        ("drain", 3),
        ("write", 0, 0x40, 0xFFFF),
    ]


def test_withdraw_command():
    assert fiber.withdraw_command(1) == [0xA801]
    flits = fiber.drain_command(0) + fiber.withdraw_command(0) + fiber.withdraw_command(2)
    assert fiber.decode_commands(flits) == [("drain", 0), ("withdraw", 0), ("withdraw", 2)]
    assert fiber.encode_commands([("withdraw", 3)]) == [0xE801]
    assert fiber.withdrawn_flit(2) == (3 << 34) | (2 << 32)


def test_withdraw_drops_held_command_only():
    sequencer = fiber.WindowSequencer(clear_end=1024, shots=0, drain_cycles=200, flush=0)
    sequencer.advance(10)
    sequencer.drain_command(10)
    assert sequencer.withdraw_command(20)
    assert not sequencer.withdraw_command(30)
    sequencer.advance(1100)
    sequencer.trigger(1100)
    sequencer.advance(1100 + fiber.SHOT_CYCLES)
    assert sequencer.phase == "closed"
    sequencer.drain_command(6000)
    assert sequencer.phase == "drain"
    assert not sequencer.withdraw_command(6010)


def test_inner_partition_routing():
    flits = fiber.config_flits(0, 0x01, 7) + fiber.drain_command(1) + fiber.config_flits(3, 0x01, 9)
    own, forwarded = fiber.route_commands(flits, 1)
    assert own == [("drain", 1)]
    assert forwarded == fiber.config_flits(0, 0x01, 7)


def test_fiber_registers():
    registers = fiber.FiberRegisters()
    assert registers.write(0x00, 0xFFFF) is None and registers.bins == 511
    assert registers.write(0x02, 0x0025) == "config" and registers.scale == 5
    assert registers.write(0x5F, 0x8000) == "config" and registers.coefficients[31] == -32768
    assert registers.write(0x60, 0x0001) is None
    assert registers.write(0x03, 0x0001) == "end"
    assert registers.write(0x03, 0x0002) is None
    assert registers.write(0x80, 0x0001) is None


# =============================================================================
# Shots and windows
# =============================================================================

def test_windows_count_shots_and_missed_triggers():
    shot = fiber.SHOT_CYCLES
    triggers = [500, 2000 + 1024, 1100, 1100 + shot, 1100 + shot + 100, 1100 + 2 * shot, 30000, 30100]
    windows = fiber.run_windows(sorted(triggers), clear_end=1024, shots=1, drain_commands=[10],
                                drain_cycles=700, flush=20)
    first = windows[0]
    assert first.number == 1
    assert first.shot_starts == [1100, 1100 + shot]
    assert first.closed == 1100 + 2 * shot + 20
    assert first.drain_start == first.closed
    assert first.header == fiber.DrainHeader(flags=0, window=1, shots=2, missed=4)

    second = windows[1]
    assert second.opened == first.closed + 700
    assert second.shot_starts == [30000]
    assert second.missed == 1
    assert second.closed is None


def test_end_command_closes_window_early():
    shot = fiber.SHOT_CYCLES
    windows = fiber.run_windows([2000, 2000 + shot], clear_end=1024, shots=4095, drain_commands=[],
                                drain_cycles=100, end_commands=[2500], config_writes=[3000])
    assert windows[0].closed == 2000 + shot
    assert windows[0].flags == 0b11
    assert windows[0].shot_starts == [2000]
    assert windows[0].missed == 1

    idle = fiber.run_windows([], clear_end=1024, shots=4095, drain_commands=[5000], drain_cycles=100,
                             end_commands=[4000])
    assert idle[0].closed == 4000
    assert idle[0].drain_start == 5000
    assert idle[1].opened == 5100


def test_window_number_wraps_after_255():
    triggers = [2000 + 5000 * count for count in range(257)]
    windows = fiber.run_windows(triggers, clear_end=1024, shots=0, drain_commands=triggers,
                                drain_cycles=100)
    assert [window.number for window in windows[253:258]] == [254, 255, 0, 1, 2]
    assert all(len(window.shot_starts) == 1 for window in windows[:257])


# =============================================================================
# Configuration packets
# =============================================================================

def packet(target, address, data, marker=spine.MARKER, count=None, last_at=None):
    count = len(data) if count is None else count
    words = [spine.make_header(target, address, count, marker)] + list(data)
    last_at = len(words) - 1 if last_at is None else last_at
    return [(word, int(position == last_at)) for position, word in enumerate(words)]


def test_good_packet():
    writes, dropped = spine.parse_packets(packet(1, 0x40, [0xFFFF0001, 0x0002, 0x8003]))
    assert writes == [(1, 0x40, 0x0001), (1, 0x41, 0x0002), (1, 0x42, 0x8003)]
    assert dropped == 0


def test_spine_packet_of_64_words():
    data = list(range(64))
    writes, dropped = spine.parse_packets(packet(4, 0x00, data))
    assert [value for _, _, value in writes] == data
    assert writes[-1][:2] == (4, 63)
    assert dropped == 0


@pytest.mark.parametrize("words", [
    packet(0, 0x01, [1, 2, 3], last_at=2)[:3],
    packet(0, 0x01, [1, 2, 3], count=2),
    packet(0, 0x01, [1], marker=0xB6),
    packet(5, 0x01, [1]),
    packet(15, 0x01, [1]),
    packet(0, 0x01, [], count=0),
    packet(0, 0x01, list(range(65))),
    packet(0, 0x01, [1, 2], last_at=0)[:1],
], ids=["early tlast", "late tlast", "bad marker", "target 5", "target 15", "count 0", "count 65",
        "tlast on header"])
def test_malformed_packet_is_dropped(words):
    good = packet(2, 0x02, [9])
    writes, dropped = spine.parse_packets(good + words + good)
    assert writes == [(2, 0x02, 9), (2, 0x02, 9)]
    assert dropped == 1


def test_words_after_early_tlast_form_a_new_packet():
    words = packet(0, 0x01, [1, 2, 3], last_at=1) + [(5, 1)] + packet(2, 0x02, [9])
    writes, dropped = spine.parse_packets(words)
    assert writes == [(2, 0x02, 9)]
    assert dropped == 2


def test_resynchronization_after_reset():
    # tail of a cut packet
    tail = [(0x00000001, 1), (0x12345678, 0), (0x0000ABCD, 1)]
    writes, dropped = spine.parse_packets(tail + packet(3, 0x02, [4]))
    assert writes == [(3, 0x02, 4)]
    assert dropped == 0

    # a data word with the marker is taken as a header
    words = [(0x55, 0), (spine.make_header(1, 0x00, 1), 0), (7, 1)] + packet(3, 0x02, [4])
    writes, dropped = spine.parse_packets(words)
    assert writes == [(1, 0x00, 7), (3, 0x02, 4)]
    assert dropped == 0

    # first marker header with tlast
    words = [(0x55, 1), (spine.make_header(0, 0x00, 2), 1)] + packet(3, 0x02, [4])
    writes, dropped = spine.parse_packets(words)
    assert writes == [(3, 0x02, 4)]
    assert dropped == 1


def test_chain_flits_split_by_chain():
    writes = [(0, 0x02, 1), (3, 0x02, 2), (4, 0x18, 3), (1, 0x40, 0x1234)]
    chains = spine.chain_flits(writes)
    assert chains["west"] == fiber.config_flits(0, 0x02, 1) + fiber.config_flits(1, 0x40, 0x1234)
    assert chains["east"] == fiber.config_flits(3, 0x02, 2)


def test_drain_order():
    assert spine.drain_order(0xF, 6) == [0, 1, 2, 3, 0, 1]
    assert spine.drain_order(0b1010, 3) == [1, 3, 1]
    assert spine.drain_order(0, 3) == []


# =============================================================================
# Result stream
# =============================================================================

def test_header_beats_and_reset_beat():
    h0, h1 = spine.header_beats(2, fiber.DrainHeader(0b11, 0xA5, 4096, 600), 511, 300)
    assert h0 == (2 << 30) | (0b11 << 24) | (0xA5 << 16) | 512
    assert h1 == (4096 << 19) | (511 << 10) | 255
    assert spine.reset_beat() == (1 << 29, 1)


def test_spine_registers_give_weights_in_register_order():
    registers = spine.SpineRegisters()
    for address in range(24):
        registers.write(address, 0x100 + address)
    registers.write(0x18, 0x0005)
    registers.write(0x19, 0x0001)
    assert registers.weights == [0x100 + address for address in range(24)]
    assert registers.drain_mask == 0b0101


def test_result_frame_beats():
    from model import fitter

    curve = [int(4_000_000 / (1 + ((tone - 3.2) / 2.5) ** 2)) for tone in range(fiber.TONES)]
    sums = [curve[index % 8] + index // 8 for index in range(fiber.SUM_WORDS)]
    weights = fitter.unit_weight_codes()
    beats = spine.result_frame(1, fiber.DrainHeader(0b10, 3, 10, 4), sums, 2, weights, 300)

    assert len(beats) == 2 + 2 * 3
    assert [last for _, last in beats] == [0] * 7 + [1]
    assert beats[0][0] == (1 << 30) | (0b10 << 24) | (3 << 16) | 3
    assert beats[1][0] == (10 << 19) | (4 << 10) | 255
    for bin_number in range(3):
        result = fitter.fit_bin(sums[bin_number * 8:bin_number * 8 + 8], weights)
        assert result != fitter.INVALID
        assert beats[2 + 2 * bin_number][0] == result >> 32
        assert beats[3 + 2 * bin_number][0] == result & 0xFFFFFFFF
