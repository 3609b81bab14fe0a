# ----------------------------------------------------------------------------
# frame_sync.py  Bit-exact model of frame_sync
# ----------------------------------------------------------------------------
"""Bit-exact model of frame_sync, one call of push() per accepted symbol."""

import dvbs2

# ----------------------------------------------------------------------------
# Fixed-point parameters, shared with rtl/frame_sync.sv
# ----------------------------------------------------------------------------

SAMPLE_SHIFT = 2        # 10-bit on-time sample to 8 bits
DIFF_SHIFT = 5          # differential product to the 8-bit term
DIFF_LIMIT = 127        # symmetric clip of a term
MAG_SHIFT = 3           # correlator output to the 12-bit squarer input
THRESHOLD_SHIFT = 4     # cfg_threshold weight on |z|^2
DECISION_DELAY = 9      # symbols from a header end to its decision
OUT_DELAY = 24          # symbols from input to output
PRIME_COUNT = 100       # symbols before the first decision
MISS_LIMIT = 3          # consecutive misses that end verify or lock
CORDIC_STEPS = 14
CORDIC_GUARD = 2        # extra low bits of x and y
ANGLE_FRACTION = 4      # extra low bits of the angle accumulator

STATE_SEARCH = 0
STATE_VERIFY = 1
STATE_LOCK = 2

CORDIC_ANGLES = None


def _cordic_angles():
    import math
    scale = (1 << (16 + ANGLE_FRACTION)) / (2.0 * math.pi)
    return [int(math.floor(math.atan(2.0 ** -k) * scale + 0.5)) for k in range(CORDIC_STEPS)]


CORDIC_ANGLES = _cordic_angles()


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def clip(value, limit):
    return max(-limit, min(limit, value))


def on_time(word):
    """On-time I and Q of a 40-bit symbol word, reduced to 8 bits."""
    i_on = signed(word >> 20, 10) >> SAMPLE_SHIFT
    q_on = signed(word >> 30, 10) >> SAMPLE_SHIFT
    return i_on, q_on


def differential_signs(modcod, short):
    """c_k for k = 1..89, +1 or -1, index 0 unused.

    Header symbol k times the conjugate of symbol k-1 is j c_k for odd k and
    -j c_k for even k, because the pi/2-BPSK base point alternates.
    """
    bits = dvbs2.header_bits(modcod, short)
    return [0] + [1 - 2 * (bits[k] ^ bits[k - 1] ^ (1 - k % 2)) for k in range(1, 90)]


def cordic_angle(z_re, z_im):
    """Angle of z in units of 2^-16 turn, wrapped to 16 bits signed."""
    x = z_re << CORDIC_GUARD
    y = z_im << CORDIC_GUARD
    angle = 0
    if x < 0:
        x = -x
        y = -y
        angle = 1 << (15 + ANGLE_FRACTION)
    for k in range(CORDIC_STEPS):
        if y >= 0:
            x, y = x + (y >> k), y - (x >> k)
            angle += CORDIC_ANGLES[k]
        else:
            x, y = x - (y >> k), y + (x >> k)
            angle -= CORDIC_ANGLES[k]
    return signed((angle + (1 << (ANGLE_FRACTION - 1))) >> ANGLE_FRACTION, 16)


class FrameSync:

    def __init__(self, modcod, short, threshold, keep_history=False):
        self.keep_history = keep_history
        self.signs = differential_signs(modcod, short)
        self.length = dvbs2.frame_length(modcod, short)
        self.threshold = threshold << THRESHOLD_SHIFT
        self.accepted = 0
        self.previous = (0, 0)
        self.terms = []
        self.magnitudes = {}
        self.correlations = {}
        self.state = STATE_SEARCH
        self.position = 0
        self.misses = 0
        self.frames = 0
        self.lock = 0
        self.freq = 0
        self.words = {}
        self.events = {}

    def configure(self, modcod, short):
        """A reload of MODCOD and frame type. The correlation takes the new
        signs at once, where the hardware changes them term by term over the
        next 89 symbols."""
        self.signs = differential_signs(modcod, short)
        self.length = dvbs2.frame_length(modcod, short)

    # ------------------------------------------------------------------------
    # Correlator for the symbol just accepted
    # ------------------------------------------------------------------------
    def _correlate(self, word):
        a_re, a_im = on_time(word)
        b_re, b_im = self.previous
        self.previous = (a_re, a_im)
        d_re = a_re * b_re + a_im * b_im
        d_im = a_im * b_re - a_re * b_im
        # rotate by -j so that a clean header gives z on the real axis
        term = (clip(d_im >> DIFF_SHIFT, DIFF_LIMIT), -clip(d_re >> DIFF_SHIFT, DIFF_LIMIT))
        self.terms.append(term)
        if len(self.terms) > 89:
            self.terms.pop(0)
        if len(self.terms) < 89:
            return None
        z_re = 0
        z_im = 0
        for k in range(1, 90):
            z_re += self.signs[k] * self.terms[k - 1][0]
            z_im += self.signs[k] * self.terms[k - 1][1]
        return z_re, z_im

    @staticmethod
    def magnitude(z):
        z_re = z[0] >> MAG_SHIFT
        z_im = z[1] >> MAG_SHIFT
        return z_re * z_re + z_im * z_im

    # ------------------------------------------------------------------------
    # Lock state machine, one symbol
    # ------------------------------------------------------------------------
    def _decide(self, index):
        previous = self.magnitudes[index - 1]
        current = self.magnitudes[index]
        following = self.magnitudes[index + 1]
        above = current >= self.threshold
        peak = above and current >= previous and current > following
        predicted = self.position >= self.length
        emit = False
        hit = False
        restart = False
        if self.state == STATE_SEARCH:
            if peak:
                emit = hit = restart = True
                self.state = STATE_VERIFY
                self.misses = 0
        elif self.state == STATE_VERIFY:
            if predicted:
                if above:
                    emit = hit = restart = True
                    self.state = STATE_LOCK
                    self.misses = 0
                elif self.misses + 1 >= MISS_LIMIT:
                    self.state = STATE_SEARCH
                else:
                    emit = restart = True
                    self.misses += 1
        else:
            if predicted:
                if above:
                    emit = hit = restart = True
                    self.misses = 0
                elif self.misses + 1 >= MISS_LIMIT:
                    self.state = STATE_SEARCH
                else:
                    emit = restart = True
                    self.misses += 1
        self.position = 1 if restart else min(self.position + 1, 0xFFFF)
        if hit:
            self.frames = (self.frames + 1) & 0xFFFF
        self.lock = 1 if self.state == STATE_LOCK else 0
        if emit:
            freq = cordic_angle(*self.correlations[index]) if hit else None
            self.events[index] = (1, freq)

    # ------------------------------------------------------------------------
    # One accepted symbol; returns the output symbol or None
    # ------------------------------------------------------------------------
    def push(self, word):
        m = self.accepted
        self.accepted += 1
        self.words[m] = word
        z = self._correlate(word)
        self.correlations[m] = z if z is not None else (0, 0)
        self.magnitudes[m] = self.magnitude(z) if z is not None else 0
        if m >= PRIME_COUNT:
            self._decide(m - DECISION_DELAY)
        if m < OUT_DELAY:
            return None
        index = m - OUT_DELAY
        hdr_end, freq = self.events.pop(index, (0, None))
        data = self.words.pop(index)
        if not self.keep_history:
            self.correlations.pop(index, None)
            self.magnitudes.pop(index, None)
        if freq is not None:
            self.freq = freq
        return {"data": data, "hdr_end": hdr_end, "freq": self.freq & 0xFFFF,
                "freq_valid": 1 if freq is not None else 0,
                "lock": self.lock, "frames": self.frames}
