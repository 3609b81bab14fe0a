# ----------------------------------------------------------------------------
# carrier_recovery.py  Bit-exact model of the carrier recovery
# ----------------------------------------------------------------------------
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dvbs2  # noqa: E402

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

RING_WORDS = 3072
PIPE_DEPTH = 4
SEQ_LAST = 61
LEN_MAX = 2047
LEN_MIN = 126
LEN_LIMIT = 1600

KIND_HEADER = 0
KIND_DATA = 1
KIND_PILOT = 2
KIND_UNKNOWN = 3

MODE_IDLE = 0
MODE_COARSE = 1
MODE_FINE = 2

# A header estimate this far from the loop (LSB of FREQ_EST) restarts it
ESTIMATE_FAR = 6144

# Estimate average: the mean of 2^max(kf >> 1, 1) weighed header estimates
# this far from the loop (LSB of FREQ_EST) restarts it from the mean
AVERAGE_FAR = 2048

# Pilot lag average of fine mode, with shift kf + PILOT_EXTRA on lags clipped
# to +-PILOT_CLIP (5.1 lags of Rs/1,476 over 18 symbols): this magnitude
# (2^-16 turn over 18 symbols) ends fine mode
PILOT_EXTRA = 2
PILOT_CLIP = 4095
PILOT_LIMIT = 512

# Header lag average (2^-16 turn over 45 symbols) that ends fine mode
DRIFT_LIMIT = 1024


# round(255 sin(2 pi r / 512)), r = 0 .. 128
SINE = [
    0, 3, 6, 9, 13, 16, 19, 22, 25, 28, 31, 34, 37, 41, 44, 47,
    50, 53, 56, 59, 62, 65, 68, 71, 74, 77, 80, 83, 86, 89, 92, 95,
    98, 100, 103, 106, 109, 112, 115, 117, 120, 123, 126, 128, 131, 134, 136, 139,
    142, 144, 147, 149, 152, 154, 157, 159, 162, 164, 167, 169, 171, 174, 176, 178,
    180, 183, 185, 187, 189, 191, 193, 195, 197, 199, 201, 203, 205, 207, 208, 210,
    212, 214, 215, 217, 219, 220, 222, 223, 225, 226, 228, 229, 231, 232, 233, 234,
    236, 237, 238, 239, 240, 241, 242, 243, 244, 245, 246, 247, 247, 248, 249, 249,
    250, 251, 251, 252, 252, 253, 253, 253, 254, 254, 254, 255, 255, 255, 255, 255,
    255,
]

# round(atan(2^-i) / 2 pi * 2^16), i = 0 .. 13
ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]

# z(i+36) = sum of z(i+k) over these k, for both bits of R
GOLD_TAPS = (0, 5, 10, 12, 14, 17, 23, 28)


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def field(word, lsb, bits):
    return signed(word >> lsb, bits)


def phase_index(phase):
    """Nearest of 512 table phases for a 24-bit phase."""
    return ((phase + (1 << 14)) >> 15) & 511


def cos_sin(index):
    quadrant = index >> 7
    offset = index & 127
    sine = SINE[offset]
    cosine = SINE[128 - offset]
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


def derotate(real, imag, cosine, sine, shift):
    """(real + j imag) e^-j phase, rounded and saturated to 8 bits."""
    out_real = real * cosine + imag * sine
    out_imag = imag * cosine - real * sine
    half = 1 << (shift - 1)
    return saturate((out_real + half) >> shift, 8), saturate((out_imag + half) >> shift, 8)


def quarter(real, imag, turns):
    """Multiply by j^-turns."""
    turns &= 3
    if turns == 0:
        return real, imag
    if turns == 1:
        return imag, -real
    if turns == 2:
        return -real, -imag
    return -imag, real


def cordic_angle(x_in, y_in):
    """Angle of (x, y) in 2^-16 cycles, as the RTL iterates it."""
    if x_in < 0:
        x, y, z = -x_in, -y_in, 0x8000
    else:
        x, y, z = x_in, y_in, 0
    for i, step in enumerate(ATAN):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return z & 0xFFFF


def divide(numerator, denominator):
    """Restoring division, 24 quotient bits."""
    remainder = 0
    quotient = 0
    for bit in range(23, -1, -1):
        remainder = (remainder << 1) | ((numerator >> bit) & 1)
        if remainder >= denominator:
            remainder -= denominator
            quotient |= 1 << bit
    return quotient


def pack8(values):
    """{q_on, i_on, q_mid, i_mid} from (i_mid, q_mid, i_on, q_on)."""
    word = 0
    for k, value in enumerate(values):
        word |= (value & 0xFF) << (8 * k)
    return word


def unpack8(word):
    return [field(word, 8 * k, 8) for k in range(4)]


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class Record:
    def __init__(self, start, length, kind, phase, slope, seed, pushed):
        self.start = start
        self.length = length
        self.kind = kind
        self.phase = phase
        self.slope = slope
        self.seed = seed
        self.pushed = pushed


class CarrierRecovery:
    """The write side steps once per accepted input symbol, as the RTL does, so
    the frequency loop and the segment records land on the same symbol. The
    reader is modelled without time: its output is the records' segments in
    order."""

    def __init__(self, modcod=4, short=False, kf=6, kp=4):
        self.modcod = modcod
        self.short = short
        self.kf = kf
        self.kp = kp
        self.header_bits = dvbs2.header_pattern(modcod, short)

        # frequency loop and NCO
        self.mode = MODE_IDLE
        self.freq = 0
        self.nco = 0
        self.coarse_count = 0
        self.gear = 0
        self.drift = 0
        self.pilot_average = 0
        self.pilot_frame = 0
        self.pilot_error = 0
        self.estimate_sum = 0
        self.estimate_count = 0
        self.estimate_mean = 0
        self.estimate_check = False
        self.frame_config = (modcod, short)
        self.estimate_new = False
        self.config_pending = False

        # write stream, indexed by symbol number
        self.words = []
        self.tags = []
        self.advances = 0

        # reference accumulation
        self.acc1 = (0, 0)
        self.acc2 = (0, 0)
        self.header_count = 0
        self.pilot_count = 0
        self.segment_count = 0
        self.gold_count = 0
        self.capture = [0] * 36
        self.seed = [0] * 36

        # references: a is the last with a known phase, b the one in work
        self.a_exists = False
        self.a_start = 0
        self.a_kind = KIND_HEADER
        self.a_phase = 0
        self.a_valid = False
        self.b_start = 0
        self.b_kind = KIND_HEADER
        self.b_valid = False
        self.b_detected = False
        self.b_length = 0
        self.b_phase = 0

        # sequencer
        self.step = 0
        self.angle1 = 0
        self.theta = 0

        self.records = []
        self.trace = []

    def configure(self, modcod, short):
        """A reload of MODCOD and frame type, which set the header pattern. A
        new pair restarts the loop from the next header estimate."""
        self.modcod = modcod
        self.short = short
        self.header_bits = dvbs2.header_pattern(modcod, short)

    # ------------------------------------------------------------------------
    # Write side, one accepted symbol
    # ------------------------------------------------------------------------

    def push(self, data, kind, rot, index, hdr_end, freq_in, freq_valid):
        index_now = self.advances
        self.advances += 1
        if kind == KIND_HEADER and index >= 90:
            kind = KIND_UNKNOWN

        # write derotation at the phase held before this symbol
        mid_phase = (self.nco - (self.freq >> 1)) & 0xFFFFFF
        on_cos, on_sin = cos_sin(phase_index(self.nco))
        mid_cos, mid_sin = cos_sin(phase_index(mid_phase))
        i_mid, q_mid = derotate(field(data, 0, 10), field(data, 10, 10), mid_cos, mid_sin, 10)
        i_on, q_on = derotate(field(data, 20, 10), field(data, 30, 10), on_cos, on_sin, 10)
        self.words.append(pack8((i_mid, q_mid, i_on, q_on)))
        self.tags.append((kind, rot, index & 0x7F, hdr_end))
        self.nco = (self.nco + self.freq) & 0xFFFFFF

        # estimation path runs PIPE_DEPTH symbols behind the input
        consumed = index_now - PIPE_DEPTH
        start_sequencer = False
        abort = False
        confirmed = False
        frame_end = False
        if consumed >= 0:
            start_sequencer, abort, confirmed, frame_end = self._consume(consumed)

        # sequencer steps on the registered state
        finish = None
        if self.step and not abort:
            finish = self._sequence(index_now)
        if abort:
            self.step = 0
        if start_sequencer and not abort:
            self.step = 1

        # frequency loop, in the priority of the RTL
        config_change = (self.modcod, self.short) != self.frame_config
        self.frame_config = (self.modcod, self.short)
        estimate = signed(freq_in, 16)
        error = signed(estimate - (self.freq >> 8), 16)
        weighed = confirmed and self.mode != MODE_IDLE
        estimate_far = weighed and not -ESTIMATE_FAR <= error < ESTIMATE_FAR
        # the mean of a full window is weighed one symbol after its last header
        average_error = signed(self.estimate_mean - (self.freq >> 8), 16)
        average_far = (self.estimate_check and self.mode != MODE_IDLE
                       and not -AVERAGE_FAR <= average_error < AVERAGE_FAR)
        self.estimate_check = False
        freq_next = self.freq
        mode_next = self.mode
        start = freq_valid and (self.mode == MODE_IDLE or self.config_pending)
        if start or estimate_far or average_far:
            freq_next = (estimate if start or estimate_far else self.estimate_mean) << 8
            mode_next = MODE_COARSE
            self.coarse_count = 0
            self.gear = 0
        elif finish is not None:
            freq_next, mode_next = self._loop(finish)
        if config_change:
            self.config_pending = True
        elif start:
            self.config_pending = False

        # estimate average over a window of weighed header estimates, cleared
        # by every reload of the frequency
        window = max(self.kf >> 1, 1)
        if self.mode == MODE_IDLE or start or estimate_far or average_far:
            self.estimate_sum = 0
            self.estimate_count = 0
        elif weighed and self.estimate_count + 1 == 1 << window:
            total = self.estimate_sum + estimate
            self.estimate_mean = signed((total + (1 << (window - 1))) >> window, 16)
            self.estimate_check = True
            self.estimate_sum = 0
            self.estimate_count = 0
        elif weighed:
            self.estimate_sum += estimate
            self.estimate_count += 1

        # pilot lag average, fine mode only: it runs ahead on a frame's
        # blocks, is kept when the frame's next header is detected and falls
        # back when that header end is a flywheel one, is missed or a header
        # ends elsewhere
        if self.mode != MODE_FINE:
            self.pilot_average = 0
            self.pilot_frame = 0
        else:
            if confirmed:
                self.pilot_average = self.pilot_frame
            if frame_end or abort:
                if not confirmed:
                    self.pilot_frame = self.pilot_average
            elif finish is not None and finish["pilot"]:
                step = self.pilot_error >> (self.kf + PILOT_EXTRA)
                self.pilot_frame = signed(self.pilot_frame + step, 13)

        # header lag average, fine mode only
        if self.mode != MODE_FINE:
            self.drift = 0
        elif finish is not None and finish["header"]:
            shift = self.gear - 1
            self.drift = signed(self.drift + ((finish["theta"] - self.drift) >> shift), 16)

        # an estimate waits for its own header end to reach the estimator
        if freq_valid:
            self.estimate_new = True
        elif consumed >= 0 and self.tags[consumed][3]:
            self.estimate_new = False

        self.freq = signed(freq_next, 24)
        self.mode = mode_next

    def _consume(self, m):
        kind, rot, index, hdr_end = self.tags[m]
        values = unpack8(self.words[m])
        i_on, q_on = values[2], values[3]
        start_sequencer = False
        abort = False

        header_complete = kind == KIND_HEADER and index == 89 and self.header_count == 89
        reacquire = hdr_end and not header_complete
        # a header end with an estimate is a detected one, not a flywheel one
        detected = bool(hdr_end) and header_complete and self.estimate_new
        confirmed = detected

        # quarter-turn removal of the known symbol
        if kind == KIND_PILOT:
            turns = rot
            position = self.pilot_count
            first = position == 0
            second_half = position >= 18
            last = position == 35
        else:
            bit = (self.header_bits >> index) & 1 if index < 90 else 0
            turns = (index & 1) + 2 * bit
            position = index
            first = index == 0
            second_half = index >= 45
            last = index == 89
        value = quarter(i_on, q_on, turns)
        known = kind in (KIND_HEADER, KIND_PILOT)

        # half-block accumulators
        if known:
            if first:
                self.acc1 = value
                self.acc2 = (0, 0)
            elif second_half:
                self.acc2 = (self.acc2[0] + value[0], self.acc2[1] + value[1])
            else:
                self.acc1 = (self.acc1[0] + value[0], self.acc1[1] + value[1])

        # segment bookkeeping
        block_start = known and first
        if reacquire:
            abort = True
            self.a_exists = True
            self.a_start = m - 89
            self.a_kind = KIND_HEADER
            self.a_valid = False
            self.segment_count = 90
        elif block_start:
            self.b_length = self.segment_count
            self.b_start = m
            self.b_kind = kind
            self.segment_count = 1
        else:
            self.segment_count = min(self.segment_count + 1, LEN_MAX)

        if not reacquire and known and last:
            start_sequencer = True
            self.b_valid = kind == KIND_PILOT or header_complete
            self.b_detected = detected

        # counters
        if kind == KIND_HEADER:
            self.header_count = 1 if index == 0 else min(self.header_count + 1, 127)
        else:
            self.header_count = 0
        if kind == KIND_PILOT:
            self.pilot_count = 0 if self.pilot_count == 35 else self.pilot_count + 1
        else:
            self.pilot_count = 0

        # Gold capture of the first 36 scrambled symbols of a frame
        if hdr_end or kind == KIND_HEADER:
            self.gold_count = 0
        elif kind in (KIND_DATA, KIND_PILOT) and self.gold_count < 36:
            self.capture = self.capture[1:] + [rot]
            self.gold_count += 1

        return start_sequencer, abort, confirmed, header_complete

    def _sequence(self, index_now):
        step = self.step
        if step == 16:
            self.angle1 = cordic_angle(*self.acc1)
        if step == 31:
            angle2 = cordic_angle(*self.acc2)
            self.theta = signed(angle2 - self.angle1, 16)
            self.b_phase = (self.angle1 + (self.theta >> 1) - 8192) & 0xFFFF
        if step == 32:
            clipped = max(-PILOT_CLIP, min(PILOT_CLIP, self.theta))
            self.pilot_error = signed(clipped - self.pilot_frame, 14)
        if step < SEQ_LAST:
            self.step = step + 1
            return None

        # finish: phase step across the segment
        delta = signed(self.b_phase - self.a_phase, 16)
        centre = {KIND_HEADER: 89, KIND_PILOT: 35}
        distance = self.b_length + (centre[self.b_kind] - centre[self.a_kind]) // 2
        quotient = divide(abs(delta) * 256 + (distance >> 1), distance)
        slope = saturate(-quotient if delta < 0 else quotient, 18)

        interpolate = self.mode == MODE_FINE and self.a_valid and self.b_valid
        length_ok = LEN_MIN <= self.b_length <= LEN_LIMIT
        if self.a_exists and length_ok:
            if interpolate:
                phase = ((self.a_phase << 8) - ((slope * centre[self.a_kind]) >> 1)) & 0xFFFFFF
                rate = slope
            elif self.a_valid:
                phase, rate = self.a_phase << 8, 0
            elif self.b_valid:
                phase, rate = self.b_phase << 8, 0
            else:
                phase, rate = 0, 0
            if self.a_kind == KIND_HEADER:
                self.seed = list(self.capture)
            self.records.append(Record(self.a_start, self.b_length, self.a_kind, phase, rate,
                                       list(self.seed), index_now))

        finish = dict(pilot=self.b_kind == KIND_PILOT and self.b_valid,
                      header=(self.b_kind == KIND_HEADER and self.b_valid and self.b_detected
                              and self.gear >= 3),
                      fine=self.a_valid and self.b_valid and length_ok,
                      theta=self.theta, slope=slope)

        self.trace.append((index_now, self.b_kind, self.b_phase if self.b_valid else None,
                           self.theta, slope, self.freq, self.mode, interpolate))

        self.a_exists = True
        self.a_start = self.b_start
        self.a_kind = self.b_kind
        self.a_phase = self.b_phase
        self.a_valid = self.b_valid
        self.step = 0
        return finish

    def _loop(self, finish):
        """Frequency loop at the end of a block. The coarse gain falls as 1/n
        up to 2^-kf, so early blocks are averaged. Fine mode ends when the
        header lag average or the pilot lag average leaves the fine range."""
        freq_next = self.freq
        mode_next = self.mode
        theta = finish["theta"]
        if self.mode == MODE_COARSE and finish["pilot"]:
            freq_next = self.freq + ((theta * 14) >> self.gear)
            count = self.coarse_count + 1
            if count & self.coarse_count == 0 and self.gear < self.kf:
                self.gear += 1
            self.coarse_count = count
            if count >= (2 << self.kf):
                mode_next = MODE_FINE
        elif self.mode == MODE_COARSE and finish["header"]:
            freq_next = self.freq + (((theta << 2) + (theta << 1) - (theta >> 2) - (theta >> 4))
                                     >> (self.gear - 2))
        elif self.mode == MODE_FINE and (not -DRIFT_LIMIT <= self.drift < DRIFT_LIMIT
                                         or not -PILOT_LIMIT <= self.pilot_average < PILOT_LIMIT):
            mode_next = MODE_COARSE
            self.coarse_count = 0
            self.gear = 0
        elif self.mode == MODE_FINE and finish["fine"]:
            freq_next = self.freq + (finish["slope"] >> self.kp)
        return freq_next, mode_next

    # ------------------------------------------------------------------------
    # Reader
    # ------------------------------------------------------------------------

    def read(self):
        """Output symbols: (data, kind, rot, first, symbol number)."""
        out = []
        gold_low = [0] * 36
        gold_high = [0] * 36
        for record in self.records:
            block = 90 if record.kind == KIND_HEADER else 36
            if record.kind == KIND_HEADER:
                gold_low = [r & 1 for r in record.seed]
                gold_high = [r >> 1 for r in record.seed]
            phase = record.phase
            for position in range(record.length):
                number = record.start + position
                if position < block:
                    kind = record.kind
                else:
                    kind = KIND_DATA
                if kind == KIND_HEADER:
                    rot = 0
                else:
                    rot = (gold_high[0] << 1) | gold_low[0]
                    gold_low = gold_low[1:] + [sum(gold_low[k] for k in GOLD_TAPS) & 1]
                    gold_high = gold_high[1:] + [sum(gold_high[k] for k in GOLD_TAPS) & 1]
                first = record.kind == KIND_HEADER and position == 90
                cosine, sine = cos_sin(phase_index(phase))
                i_mid, q_mid, i_on, q_on = unpack8(self.words[number])
                i_mid, q_mid = derotate(i_mid, q_mid, cosine, sine, 8)
                i_on, q_on = derotate(i_on, q_on, cosine, sine, 8)
                out.append((pack8((i_mid, q_mid, i_on, q_on)), kind, rot, int(first), number))
                phase = (phase + record.slope) & 0xFFFFFF
        return out

    def status(self):
        return (self.freq >> 8) & 0xFFFF, int(self.mode == MODE_FINE)


def run(symbols, modcod, short, kf, kp):
    """symbols: (data, kind, rot, index, hdr_end, freq, freq_valid) per input."""
    model = CarrierRecovery(modcod, short, kf, kp)
    for symbol in symbols:
        model.push(*symbol)
    return model, model.read()
