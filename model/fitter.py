# -----------------------------------------------------------------------------
# fitter.py : bit-exact model of the Lorentzian gain fitter
# -----------------------------------------------------------------------------

import math

# =============================================================================
# Formats
# =============================================================================

TONES             = 8
INVALID           = (1 << 64) - 1

WEIGHT_FRACTION   = (14, 15, 18)
WEIGHT_MIN        = -(1 << 15)
WEIGHT_MAX        = (1 << 15) - 1

COEFFICIENT_SHIFT = 10
SHIFT_LIMIT       = 7 << 13
ERROR_LIMIT       = (1 << 15) - 1
RESIDUAL_BIAS     = 64

SEED = [(2 * (1 << 17) + 257 + 2 * index) // (2 * (257 + 2 * index)) for index in range(128)]


# =============================================================================
# Integer helpers
# =============================================================================

def signed16(value):
    value &= 0xFFFF
    return value - (1 << 16) if value & 0x8000 else value


def divide(numerator, divisor, steps):
    """Restoring division: floor(numerator * 2^(steps - 1) / divisor).

    The numerator must be below twice the divisor, so every quotient bit is
    settled by one compare.
    """
    assert 0 <= numerator < 2 * divisor
    remainder = numerator
    quotient = 0
    for _ in range(steps):
        bit = int(remainder >= divisor)
        quotient = 2 * quotient + bit
        remainder = 2 * (remainder - bit * divisor)
    return quotient


def square_root(radicand, bits):
    """Digit-by-digit integer square root, two radicand bits per root bit."""
    root = 0
    remainder = 0
    for position in reversed(range(bits)):
        remainder = 4 * remainder + ((radicand >> (2 * position)) & 3)
        trial = 4 * root + 1
        bit = int(remainder >= trial)
        remainder -= bit * trial
        root = 2 * root + bit
    return root


# =============================================================================
# Reciprocal of one sum
# =============================================================================

def reciprocal(total):
    """Return (R, e) with 1/total close to R * 2^-(e + 16), R from 2^15 to 2^16 - 1."""
    exponent = total.bit_length() - 1
    mantissa = ((total << (31 - exponent)) & 0xFFFFFFFF) >> 16
    seed = SEED[(mantissa >> 8) - 128]
    error = ((1 << 24) - mantissa * seed) >> 7
    value = (seed << 7) + ((seed * error) >> 10)
    return value, exponent


# =============================================================================
# Fit of one bin
# =============================================================================

def coefficients(sums, weights):
    """Block exponent, aligned reciprocals and the truncated coefficients."""
    pairs = [reciprocal(total) for total in sums]
    block = min(exponent for _, exponent in pairs)
    aligned = [value >> (exponent - block) for value, exponent in pairs]
    codes = [signed16(weight) for weight in weights]
    sums_a = sum(codes[tone] * aligned[tone] for tone in range(TONES))
    sums_b = sum(codes[8 + tone] * aligned[tone] for tone in range(TONES))
    sums_c = sum(codes[16 + tone] * aligned[tone] for tone in range(TONES))
    return (block, aligned, sums_a >> COEFFICIENT_SHIFT, sums_b >> COEFFICIENT_SHIFT,
            sums_c >> COEFFICIENT_SHIFT)


def residual_code(aligned, a, b, c, block):
    """Residual field, or None when a tone's error overflows."""
    total = 0
    for tone, value in enumerate(aligned):
        fit = 16 * a + 8 * tone * b + tone * tone * c
        error = (256 * value + 128 - fit) >> 8
        if abs(error) > ERROR_LIMIT:
            return None
        total += error * error
    if total == 0:
        return 0
    position = total.bit_length() - 1
    if position >= 9:
        mantissa = total >> (position - 9)
    else:
        mantissa = total << (9 - position)
    return ((RESIDUAL_BIAS + position - 2 * block) << 9) | (mantissa - 512)


def fit_bin(sums, weights):
    """64-bit result word of one bin: {shift, gain, linewidth, residual}."""
    return fit_steps(sums, weights)[0]


def fit_steps(sums, weights):
    """Result word and the validity step that rejected the bin (0 when valid)."""
    assert len(sums) == TONES and len(weights) == 3 * TONES
    if any(total == 0 for total in sums):
        return INVALID, 1
    block, aligned, a, b, c = coefficients(sums, weights)
    if c <= 0:
        return INVALID, 2

    # Shift
    if b > 0 or -b >= 2 * c:
        return INVALID, 3
    position = divide(-b, c, 21)
    shift = position >> 5
    if shift > SHIFT_LIMIT:
        return INVALID, 4

    # Peak reciprocal gain
    q = a + ((b * position) >> 20)
    if q <= 0:
        return INVALID, 5

    # Linewidth
    if q >= 4 * c:
        return INVALID, 6
    ratio = divide(q, 2 * c, 21)
    linewidth = square_root(ratio << 11, 16)

    # Peak gain
    order = q.bit_length() - 1
    inverse = divide(1 << order, q, 13)
    if inverse == 1 << 12:
        gain_exponent = block + 20 - order
        gain_mantissa = 0
    else:
        gain_exponent = block + 19 - order
        gain_mantissa = inverse - 2048
    if not 0 <= gain_exponent <= 31:
        return INVALID, 7
    gain = (gain_exponent << 11) | gain_mantissa

    residual = residual_code(aligned, a, b, c, block)
    if residual is None:
        return INVALID, 8

    return (shift << 48) | (gain << 32) | (linewidth << 16) | residual, 0


# =============================================================================
# Result fields
# =============================================================================

def decode_result(word):
    """(shift, gain, linewidth, residual) as floats, or None for an invalid result."""
    if word == INVALID:
        return None
    shift = (word >> 48) / 8192
    gain_field = (word >> 32) & 0xFFFF
    gain = (1 + (gain_field & 0x7FF) / 2048) * 2.0 ** (gain_field >> 11)
    linewidth = ((word >> 16) & 0xFFFF) / 4096
    residual_field = word & 0xFFFF
    if residual_field == 0:
        residual = 0.0
    else:
        residual = (1 + (residual_field & 0x1FF) / 512) * 2.0 ** ((residual_field >> 9) - 96)
    return shift, gain, linewidth, residual


# =============================================================================
# Host weights
# =============================================================================

def least_squares_rows(tone_weights=None):
    """Rows of the weighted least-squares solution for y = a + b x + c x^2, x = 0..7."""
    if tone_weights is None:
        tone_weights = [1.0] * TONES
    normal = [[sum(w * x ** (i + j) for x, w in enumerate(tone_weights)) for j in range(3)]
              for i in range(3)]
    inverse = _invert3(normal)
    return [[sum(inverse[row][j] * tone_weights[x] * x ** j for j in range(3)) for x in range(TONES)]
            for row in range(3)]


def weight_codes(rows):
    """Register codes WA(0..7), WB(0..7), WC(0..7) for three rows of floats."""
    codes = []
    for row, fraction in zip(rows, WEIGHT_FRACTION):
        for value in row:
            code = math.floor(value * (1 << fraction) + 0.5)
            codes.append(min(max(code, WEIGHT_MIN), WEIGHT_MAX))
    return codes


def unit_weight_codes():
    return weight_codes(least_squares_rows())


def _invert3(matrix):
    (a, b, c), (d, e, f), (g, h, i) = matrix
    cofactors = [[e * i - f * h, c * h - b * i, b * f - c * e],
                 [f * g - d * i, a * i - c * g, c * d - a * f],
                 [d * h - e * g, b * g - a * h, a * e - b * d]]
    determinant = a * cofactors[0][0] + b * cofactors[1][0] + c * cofactors[2][0]
    return [[value / determinant for value in row] for row in cofactors]


# =============================================================================
# Floating-point reference
# =============================================================================

def fit_bin_float(sums, weights):
    """(shift, gain, linewidth, residual) in floating point, or None when invalid."""
    if any(total == 0 for total in sums):
        return None
    codes = [signed16(weight) for weight in weights]
    y = [1.0 / total for total in sums]
    a, b, c = (sum(codes[8 * row + x] * y[x] for x in range(TONES)) / (1 << fraction)
               for row, fraction in enumerate(WEIGHT_FRACTION))
    if c <= 0:
        return None
    shift = -b / (2 * c)
    q = a - b * b / (4 * c)
    if not 0 <= shift <= 7 or q <= 0:
        return None
    linewidth = 2 * math.sqrt(q / c)
    gain = 1 / q
    if linewidth >= 16 or not 1 <= gain < 2.0 ** 32:
        return None
    residual = sum((y[x] - (a + b * x + c * x * x)) ** 2 for x in range(TONES))
    return shift, gain, linewidth, residual
