# ----------------------------------------------------------------------------
# dvbs2.py  DVB-S2 physical-layer tables and frame builder
# ----------------------------------------------------------------------------
"""DVB-S2 physical-layer framing as used by Heze-DEMOD (ETSI EN 302 307-1,
section 5.5). Pilots are always on. Pure Python integers and complex floats.

Constellation points are given in a fixed point order, not with the bit
labels of the standard, because no unit of the block demaps.
"""

import cmath
import math
import random

# ----------------------------------------------------------------------------
# MODCOD table
# ----------------------------------------------------------------------------

MODULATIONS = {2: "QPSK", 3: "8PSK", 4: "16APSK", 5: "32APSK"}

_QPSK_RATES = ["1/4", "1/3", "2/5", "1/2", "3/5", "2/3", "3/4", "4/5", "5/6", "8/9", "9/10"]
_8PSK_RATES = ["3/5", "2/3", "3/4", "5/6", "8/9", "9/10"]
_16APSK_RATES = ["2/3", "3/4", "4/5", "5/6", "8/9", "9/10"]
_32APSK_RATES = ["3/4", "4/5", "5/6", "8/9", "9/10"]

# ring ratios by code rate
GAMMA_16APSK = {"2/3": 3.15, "3/4": 2.85, "4/5": 2.75, "5/6": 2.70, "8/9": 2.60, "9/10": 2.57}
GAMMA_32APSK = {"3/4": (2.84, 5.27), "4/5": (2.72, 4.87), "5/6": (2.64, 4.64),
                "8/9": (2.54, 4.33), "9/10": (2.53, 4.30)}

MODCODS = {}
for _offset, _rate in enumerate(_QPSK_RATES):
    MODCODS[1 + _offset] = (2, _rate)
for _offset, _rate in enumerate(_8PSK_RATES):
    MODCODS[12 + _offset] = (3, _rate)
for _offset, _rate in enumerate(_16APSK_RATES):
    MODCODS[18 + _offset] = (4, _rate)
for _offset, _rate in enumerate(_32APSK_RATES):
    MODCODS[24 + _offset] = (5, _rate)

HEADER_LENGTH = 90
SLOT_LENGTH = 90
PILOT_LENGTH = 36
PILOT_PERIOD = 16
NORMAL_BITS = 64800
SHORT_BITS = 16200


def bits_per_symbol(modcod):
    """Bits per data symbol. Codes outside 1..28 follow the nearest group,
    as the hardware does (0 as QPSK, 29 to 31 as 32APSK)."""
    if modcod < 12:
        return 2
    if modcod < 18:
        return 3
    if modcod < 24:
        return 4
    return 5


def modulation(modcod):
    return MODULATIONS[bits_per_symbol(modcod)]


def code_rate(modcod):
    return MODCODS[modcod][1]


def slot_count(modcod, short):
    bits = SHORT_BITS if short else NORMAL_BITS
    return bits // bits_per_symbol(modcod) // SLOT_LENGTH


def pilot_block_count(modcod, short):
    """One pilot block after every 16 slots when more slots follow."""
    return (slot_count(modcod, short) - 1) // PILOT_PERIOD


def frame_length(modcod, short):
    """PL frame length in symbols, header and pilots included."""
    return (HEADER_LENGTH + SLOT_LENGTH * slot_count(modcod, short)
            + PILOT_LENGTH * pilot_block_count(modcod, short))


# ----------------------------------------------------------------------------
# Constellations, unit average power
# ----------------------------------------------------------------------------

def _ring(count, radius, phase):
    return [cmath.rect(radius, phase + 2.0 * math.pi * k / count) for k in range(count)]


def constellation(modcod):
    bits = bits_per_symbol(modcod)
    if bits == 2:
        return _ring(4, 1.0, math.pi / 4)
    if bits == 3:
        return _ring(8, 1.0, 0.0)
    if bits == 4:
        gamma = GAMMA_16APSK[code_rate(modcod)]
        inner = math.sqrt(16.0 / (4.0 + 12.0 * gamma ** 2))
        return _ring(4, inner, math.pi / 4) + _ring(12, gamma * inner, math.pi / 12)
    gamma1, gamma2 = GAMMA_32APSK[code_rate(modcod)]
    inner = math.sqrt(32.0 / (4.0 + 12.0 * gamma1 ** 2 + 16.0 * gamma2 ** 2))
    return (_ring(4, inner, math.pi / 4) + _ring(12, gamma1 * inner, math.pi / 12)
            + _ring(16, gamma2 * inner, 0.0))


# ----------------------------------------------------------------------------
# PL header
# ----------------------------------------------------------------------------

SOF = 0x18D2E82
SOF_LENGTH = 26
PLS_SCRAMBLE = 0x719D83C953422DFF
PLS_LENGTH = 64

# (32,6) first-order Reed-Muller generator rows, first code bit in the MSB
PLS_GENERATOR = (0x55555555, 0x33333333, 0x0F0F0F0F, 0x00FF00FF, 0x0000FFFF, 0xFFFFFFFF)


def sof_bits():
    return [(SOF >> (SOF_LENGTH - 1 - k)) & 1 for k in range(SOF_LENGTH)]


def pls_field(modcod, short, pilots=True):
    """7-bit PLS field: MODCOD (MSB first), frame type short, pilots."""
    return ((modcod & 0x1F) << 2) | ((1 if short else 0) << 1) | (1 if pilots else 0)


def pls_code(modcod, short, pilots=True):
    """64 scrambled PLS code bits, first transmitted bit first."""
    field = pls_field(modcod, short, pilots)
    word = 0
    for row in range(6):
        if (field >> (6 - row)) & 1:
            word ^= PLS_GENERATOR[row]
    code = []
    for k in range(32):
        bit = (word >> (31 - k)) & 1
        code.append(bit)
        code.append(bit ^ (field & 1))
    return [code[k] ^ ((PLS_SCRAMBLE >> (PLS_LENGTH - 1 - k)) & 1) for k in range(PLS_LENGTH)]


def header_bits(modcod, short):
    """90 header sign bits, SOF then PLS code, pilots on."""
    return sof_bits() + pls_code(modcod, short, True)


def header_pattern(modcod, short):
    """Header bits as an integer, bit k for header symbol k (plheader_pattern)."""
    value = 0
    for k, bit in enumerate(header_bits(modcod, short)):
        value |= bit << k
    return value


def pi2_bpsk(bit, k):
    """Header symbol k: (1-2b)(1+j)/sqrt2 for even k, (1-2b)(-1+j)/sqrt2 for odd k."""
    sign = 1 - 2 * bit
    base = complex(1, 1) if k % 2 == 0 else complex(-1, 1)
    return sign * base / math.sqrt(2.0)


def header_symbols(modcod, short):
    return [pi2_bpsk(bit, k) for k, bit in enumerate(header_bits(modcod, short))]


# ----------------------------------------------------------------------------
# PL scrambling Gold sequence
# ----------------------------------------------------------------------------

GOLD_DEGREE = 18
GOLD_PERIOD = (1 << GOLD_DEGREE) - 1
GOLD_OFFSET = 1 << 17
GOLD_MASK = GOLD_PERIOD

# State bit k holds x(i+k). Taps of x(i+18) = x(i+7)+x(i) and
# y(i+18) = y(i+10)+y(i+7)+y(i+5)+y(i).
X_TAPS = (1 << 0) | (1 << 7)
Y_TAPS = (1 << 0) | (1 << 5) | (1 << 7) | (1 << 10)
X_INIT = 1
Y_INIT = GOLD_MASK


def parity(value):
    return bin(value).count("1") & 1


def lfsr_step(state, taps):
    return (state >> 1) | (parity(state & taps) << (GOLD_DEGREE - 1))


def _poly_mulmod(a, b, taps):
    """Product of two GF(2) polynomials modulo x^18 + taps."""
    modulus = (1 << GOLD_DEGREE) | taps
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a >> GOLD_DEGREE:
            a ^= modulus
    return product


def _poly_powmod(exponent, taps):
    result = 1
    base = 2
    while exponent:
        if exponent & 1:
            result = _poly_mulmod(result, base, taps)
        base = _poly_mulmod(base, base, taps)
        exponent >>= 1
    return result


def _offset_mask(taps):
    """Mask m such that s(i + 2^17) = parity(state_i & m)."""
    return _poly_powmod(GOLD_OFFSET, taps)


X_OFFSET_MASK = _offset_mask(X_TAPS)
Y_OFFSET_MASK = _offset_mask(Y_TAPS)


def lfsr_jump(state, steps, taps):
    """State after `steps` steps, through x^steps mod p."""
    coefficients = _poly_powmod(steps, taps)
    result = 0
    basis = state
    for k in range(GOLD_DEGREE):
        if (coefficients >> k) & 1:
            result ^= basis
        basis = lfsr_step(basis, taps)
    return result


def gold_x_start(code):
    """x state for code n: x(n) .. x(n+17)."""
    return lfsr_jump(X_INIT, code % GOLD_PERIOD, X_TAPS)


def gold_rotation(x_state, y_state):
    """R of the symbol whose x and y states are given."""
    z_now = (x_state ^ y_state) & 1
    z_late = parity(x_state & X_OFFSET_MASK) ^ parity(y_state & Y_OFFSET_MASK)
    return (z_late << 1) | z_now


def gold_sequence(code, count):
    """R_n(i) for i = 0 .. count-1."""
    x_state = gold_x_start(code)
    y_state = Y_INIT
    values = []
    for _ in range(count):
        values.append(gold_rotation(x_state, y_state))
        x_state = lfsr_step(x_state, X_TAPS)
        y_state = lfsr_step(y_state, Y_TAPS)
    return values


def rotate(symbol, rot):
    """Multiply by j^rot."""
    return symbol * (1j ** (rot & 3))


# ----------------------------------------------------------------------------
# Whole PL frame
# ----------------------------------------------------------------------------

KIND_HEADER = 0
KIND_DATA = 1
KIND_PILOT = 2
KIND_UNKNOWN = 3

PILOT_SYMBOL = complex(1, 1) / math.sqrt(2.0)


def frame_layout(modcod, short):
    """Kind of every symbol of a PL frame."""
    kinds = [KIND_HEADER] * HEADER_LENGTH
    slots = slot_count(modcod, short)
    for slot in range(slots):
        kinds += [KIND_DATA] * SLOT_LENGTH
        if (slot + 1) % PILOT_PERIOD == 0 and slot + 1 < slots:
            kinds += [KIND_PILOT] * PILOT_LENGTH
    return kinds


def build_frame(modcod, short, code, rng=None):
    """One scrambled PL frame with random data.

    Returns a list of (symbol, kind, rot, point) per symbol. point is the
    constellation index of a data symbol and -1 otherwise.
    """
    if rng is None:
        rng = random.Random(0)
    points = constellation(modcod)
    header = header_symbols(modcod, short)
    kinds = frame_layout(modcod, short)
    rotations = gold_sequence(code, len(kinds) - HEADER_LENGTH)
    frame = []
    for index, kind in enumerate(kinds):
        if kind == KIND_HEADER:
            frame.append((header[index], KIND_HEADER, 0, -1))
            continue
        rot = rotations[index - HEADER_LENGTH]
        if kind == KIND_PILOT:
            frame.append((rotate(PILOT_SYMBOL, rot), KIND_PILOT, rot, -1))
            continue
        point = rng.randrange(len(points))
        frame.append((rotate(points[point], rot), KIND_DATA, rot, point))
    return frame


# ----------------------------------------------------------------------------
# Self-check against the recursions written out
# ----------------------------------------------------------------------------

def _direct_gold(code, count):
    length = GOLD_PERIOD
    x = [0] * (length + GOLD_DEGREE)
    y = [0] * (length + GOLD_DEGREE)
    x[0] = 1
    for k in range(GOLD_DEGREE):
        y[k] = 1
    for i in range(length):
        x[i + 18] = x[i + 7] ^ x[i]
        y[i + 18] = y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i]

    def z(i):
        return x[(i + code) % length] ^ y[i]

    return [2 * z((i + GOLD_OFFSET) % length) + z(i) for i in range(count)]


if __name__ == "__main__":
    for test_code in (0, 1, 77, 131071, GOLD_PERIOD - 1):
        assert gold_sequence(test_code, 3000) == _direct_gold(test_code, 3000), test_code
    assert frame_length(1, True) == 8370
    assert frame_length(28, True) == 3402
    assert frame_length(4, False) == 33282
    assert frame_length(24, False) == 13338
    for test_modcod in MODCODS:
        power = sum(abs(p) ** 2 for p in constellation(test_modcod)) / len(constellation(test_modcod))
        assert abs(power - 1.0) < 1e-9
    print("dvbs2 self-check passed")
    print("x offset mask 0x%05X, y offset mask 0x%05X" % (X_OFFSET_MASK, Y_OFFSET_MASK))
