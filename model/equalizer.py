# ----------------------------------------------------------------------------
# equalizer.py  Bit-exact model of the adaptive equalizer
# ----------------------------------------------------------------------------

import math

from dvbs2 import GAMMA_16APSK, GAMMA_32APSK, SOF, SOF_LENGTH, code_rate

# ----------------------------------------------------------------------------
# Fixed-point formats
# ----------------------------------------------------------------------------

SCALE = 64                  # unit-power radius at the output
TAP_BITS = 24
TAP_UNIT = 1 << 20
COEF_SHIFT = 12             # tap to 12-bit FIR coefficient
ACC_SHIFT = 8               # coefficient unit
GRADIENT_SHIFT = 8          # left shift of e * conj(x) before the step shift
Y_LIMIT = 1023
OUT_LIMIT = 127
ERROR_LIMIT = 511
DIFF_LIMIT = 8191
CMA_SHIFT = 12
REF = 45                    # (1+j)/sqrt2 at radius 64
ROTATOR_UNIT = 256
PHASE_BITS = 20
ANGLE_STEPS = 64            # rotator angles, 5.625 degrees apart
ROTATOR_LOAD = 7            # FIR step after a known block to the advance that loads its angle
Z_ROTATOR = 2               # FIR step m is rotated by the angle after advance m + 2
ERROR_ROTATOR = 6           # and its decision taken back by the angle after advance m + 6

LMS_LATENCY = 10            # error of FIR step m first in the taps of step m+10
OUTPUT_LATENCY = 5          # FIR step to output register, in symbols

MAG2_NEVER = (1 << 21) - 1

# ring kinds: candidate angles inside the folded octant [0, 45] degrees
RING_45 = 0
RING_15_45 = 1
RING_0_22_45 = 2
RING_0_45 = 3

# tan of the octant boundaries, times 256
TAN_11 = 51
TAN_22 = 106
TAN_30 = 148
TAN_33 = 171

# phase measurement rounded to 5.625 degree steps inside the octant
SECTOR_TAN = [round(256 * math.tan(math.radians((k - 0.5) * 45.0 / 8))) for k in range(1, 9)]
SECTOR_VECTOR = [(round(ROTATOR_UNIT * math.cos(math.radians(k * 45.0 / 8))),
                  round(ROTATOR_UNIT * math.sin(math.radians(k * 45.0 / 8)))) for k in range(9)]


def angle_rotator(angle):
    """Conjugate unit vector at radius 256 of angle steps of 5.625 degrees."""
    within = angle & 15
    if within <= 8:
        vector = SECTOR_VECTOR[within]
    else:
        vector = SECTOR_VECTOR[16 - within][::-1]
    vector = unfold(vector, angle >> 4, False)
    return (vector[0], -vector[1])


def slip_threshold(modcod):
    """Smallest angle change, in steps, that a DD measurement loads: half
    the rotation that maps the constellation onto itself."""
    if modcod < 12:
        return 8
    if modcod < 18:
        return 4
    if modcod < 24:
        return 3
    return 2

CLASS_NONE = 0
CLASS_DATA = 1
CLASS_HEADER = 2
CLASS_KNOWN = 3


def saturate(value, limit):
    return max(-limit, min(limit, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_signed(value, bits):
    return wrap(value, bits)


# ----------------------------------------------------------------------------
# Slicer table per MODCOD
# ----------------------------------------------------------------------------

def _ring_entry(kind, radius):
    if kind == RING_15_45:
        angle = math.pi / 12
    elif kind == RING_0_22_45:
        angle = math.pi / 8
    else:
        angle = 0.0
    return (kind,
            round(radius),
            round(radius * math.cos(angle)),
            round(radius * math.sin(angle)),
            round(radius / math.sqrt(2.0)))


def slicer_table(modcod):
    """Rings (kind, zero, c, s, p45), two |y|^2 thresholds and the CMA radius."""
    if modcod < 12:
        radii = [SCALE]
        rings = [_ring_entry(RING_45, SCALE)]
    elif modcod < 18:
        radii = [SCALE]
        rings = [_ring_entry(RING_0_45, SCALE)]
    elif modcod < 24:
        gamma = GAMMA_16APSK[code_rate(modcod)]
        inner = math.sqrt(16.0 / (4.0 + 12.0 * gamma ** 2))
        radii = [SCALE * inner, SCALE * gamma * inner]
        rings = [_ring_entry(RING_45, radii[0]), _ring_entry(RING_15_45, radii[1])]
    else:
        gamma1, gamma2 = GAMMA_32APSK[code_rate(min(modcod, 28))]
        inner = math.sqrt(32.0 / (4.0 + 12.0 * gamma1 ** 2 + 16.0 * gamma2 ** 2))
        radii = [SCALE * inner, SCALE * gamma1 * inner, SCALE * gamma2 * inner]
        rings = [_ring_entry(RING_45, radii[0]), _ring_entry(RING_15_45, radii[1]),
                 _ring_entry(RING_0_22_45, radii[2])]
    counts = {1: [4], 2: [4, 12], 3: [4, 12, 16]}[len(radii)]
    if modcod < 18:
        counts = [1]
    total = sum(counts)
    fourth = sum(n * (r / SCALE) ** 4 for n, r in zip(counts, radii)) / total
    cma_radius = round(SCALE * SCALE * fourth)
    thresholds = []
    for k in range(2):
        if k + 1 < len(radii):
            thresholds.append(round(((radii[k] + radii[k + 1]) / 2.0) ** 2))
        else:
            thresholds.append(MAG2_NEVER)
    while len(rings) < 3:
        rings.append((RING_45, 0, 0, 0, 0))
    return rings, thresholds, cma_radius


QPSK_TABLE = slicer_table(4)


def fold(y):
    """Quadrant q, mirror flag and the folded point (a, b), a >= b >= 0."""
    i, q = y
    if i > 0 and q >= 0:
        quadrant, u, v = 0, i, q
    elif i <= 0 and q > 0:
        quadrant, u, v = 1, q, -i
    elif i < 0 and q <= 0:
        quadrant, u, v = 2, -i, -q
    elif i >= 0 and q < 0:
        quadrant, u, v = 3, -q, i
    else:
        quadrant, u, v = 0, 0, 0
    mirror = v > u
    if mirror:
        u, v = v, u
    return quadrant, mirror, u, v


def unfold(point, quadrant, mirror):
    u, v = point
    if mirror:
        u, v = v, u
    if quadrant == 1:
        return (-v, u)
    if quadrant == 2:
        return (-u, -v)
    if quadrant == 3:
        return (v, -u)
    return (u, v)


def slice_point(y, table):
    rings, thresholds, _ = table
    quadrant, mirror, a, b = fold(y)
    mag2 = y[0] * y[0] + y[1] * y[1]
    ring = (mag2 >= thresholds[0]) + (mag2 >= thresholds[1])
    kind, zero, c, s, p45 = rings[ring]
    above_11 = 256 * b >= TAN_11 * a
    above_22 = 256 * b >= TAN_22 * a
    above_30 = 256 * b >= TAN_30 * a
    above_33 = 256 * b >= TAN_33 * a
    diagonal = (p45, p45)
    if kind == RING_45:
        point = diagonal
    elif kind == RING_15_45:
        point = diagonal if above_30 else (c, s)
    elif kind == RING_0_22_45:
        point = diagonal if above_33 else ((c, s) if above_11 else (zero, 0))
    else:
        point = diagonal if above_22 else (zero, 0)
    return unfold(point, quadrant, mirror), mag2


def rotate(value, rot):
    """Multiply by j^rot."""
    i, q = value
    rot &= 3
    if rot == 1:
        return (-q, i)
    if rot == 2:
        return (-i, -q)
    if rot == 3:
        return (q, -i)
    return (i, q)


def sof_bit(index):
    return (SOF >> (SOF_LENGTH - 1 - index)) & 1


# ----------------------------------------------------------------------------
# Equalizer
# ----------------------------------------------------------------------------

class Equalizer:

    def __init__(self, taps=12, modcod=4, mu_cma=10, mu_lms=9, cma_len=4096):
        if not 4 <= taps <= 16:
            raise ValueError("taps must be 4 to 16")
        self.taps = taps
        self.centre = 2 * (taps // 4)
        self.modcod = modcod
        self.mu_cma = mu_cma
        self.mu_lms = mu_lms
        self.cma_len = cma_len
        self.table = slicer_table(max(1, modcod))
        self.reset()

    def reset(self):
        self.coef = [(0, 0)] * self.taps
        self.coef[self.centre] = (TAP_UNIT, 0)
        self.line = [(0, 0)] * self.taps
        self.header_count = 0
        self.symbol_count = 0
        self.dd = False
        self.phase = (0, 0)
        self.step_count = 0
        self.known_last = False
        self.angle = 0
        self.angles = [(0, 0)]
        self.loads = []
        self.pending = []
        delay = self.centre // 2
        self.tags = [dict(cls=CLASS_NONE, kind=3, rot=0, first=0, ref=(0, 0), dd=False)] * delay

    # input tagging
    def _tag(self, kind, rot, first):
        ref = (0, 0)
        if kind == 2:
            cls = CLASS_KNOWN
            ref = rotate((REF, REF), rot)
        elif kind == 0 and self.header_count < SOF_LENGTH:
            cls = CLASS_KNOWN
            sign = 1 - 2 * sof_bit(self.header_count)
            ref = (sign * REF, sign * REF) if self.header_count % 2 == 0 else (-sign * REF, sign * REF)
        elif kind == 0:
            cls = CLASS_HEADER
        elif kind == 1:
            cls = CLASS_DATA
        else:
            cls = CLASS_NONE
        dd = self.symbol_count >= self.cma_len
        if kind != 3 and self.symbol_count < 0xFFFF:
            self.symbol_count += 1
        self.header_count = min(self.header_count + 1, 127) if kind == 0 else 0
        return dict(cls=cls, kind=kind, rot=rot, first=first, ref=ref, dd=dd)

    def _fir(self):
        acc_i = 0
        acc_q = 0
        for (ci, cq), (xi, xq) in zip(self.coef, self.line):
            ci >>= COEF_SHIFT
            cq >>= COEF_SHIFT
            acc_i += ci * xi - cq * xq
            acc_q += ci * xq + cq * xi
        return (saturate(acc_i >> ACC_SHIFT, Y_LIMIT), saturate(acc_q >> ACC_SHIFT, Y_LIMIT))

    def _error(self, y, z, tag):
        cls = tag["cls"]
        ui, uq = self._rotator(self.step_count + ERROR_ROTATOR) if tag["dd"] else (ROTATOR_UNIT, 0)
        if cls == CLASS_KNOWN:
            target = tag["ref"]
        else:
            table = QPSK_TABLE if cls == CLASS_HEADER else self.table
            target, mag2 = slice_point(z, table)
            if not tag["dd"]:
                diff = saturate(table[2] - mag2, DIFF_LIMIT)
                error = ((y[0] * diff) >> CMA_SHIFT, (y[1] * diff) >> CMA_SHIFT)
                return tuple(saturate(e, ERROR_LIMIT) for e in error), self.mu_cma
        ti, tq = target
        back = ((ti * ui + tq * uq) >> ACC_SHIFT, (tq * ui - ti * uq) >> ACC_SHIFT)
        error = (back[0] - y[0], back[1] - y[1])
        return tuple(saturate(e, ERROR_LIMIT) for e in error), self.mu_lms

    def _rotate_output(self, y, tag):
        if not tag["dd"]:
            return y
        ui, uq = self._rotator(self.step_count + Z_ROTATOR)
        return (saturate((y[0] * ui - y[1] * uq) >> ACC_SHIFT, Y_LIMIT),
                saturate((y[0] * uq + y[1] * ui) >> ACC_SHIFT, Y_LIMIT))

    def _track_phase(self, y, tag):
        """Sum of y conj(sign(d)) over each block of known symbols. The block
        end schedules the load of its angle, which a DD symbol takes only as
        a slip of at least the constellation's threshold."""
        known = tag["cls"] == CLASS_KNOWN
        if known:
            si = 1 if tag["ref"][0] > 0 else -1
            sq = 1 if tag["ref"][1] > 0 else -1
            vi = y[0] * si + y[1] * sq
            vq = y[1] * si - y[0] * sq
            pi, pq = self.phase if self.known_last else (0, 0)
            self.phase = (wrap(pi + vi, PHASE_BITS), wrap(pq + vq, PHASE_BITS))
        elif self.known_last:
            self.loads.append((self.step_count + ROTATOR_LOAD, self._phase_angle(), tag["dd"]))
        self.known_last = known

    def _phase_angle(self):
        """Angle of the measured phase in 5.625 degree steps."""
        quadrant, mirror, a, b = fold(self.phase)
        sector = sum(256 * b > t * a for t in SECTOR_TAN)
        return (16 * quadrant + (16 - sector if mirror else sector)) % ANGLE_STEPS

    def _rotator(self, advance):
        """Rotator after the given advance, loads applied in order."""
        while self.loads and self.loads[0][0] <= advance:
            when, angle, dd = self.loads.pop(0)
            change = (angle - self.angle) % ANGLE_STEPS
            threshold = slip_threshold(self.modcod)
            if not dd or threshold <= change <= ANGLE_STEPS - threshold:
                self.angle = angle
                self.angles.append((when, angle))
        angle = 0
        for when, value in self.angles:
            if when <= advance:
                angle = value
        del self.angles[:-4]
        return angle_rotator(angle)

    def _update(self, entry):
        tag, error, mu, line = entry
        if tag["cls"] == CLASS_NONE:
            return
        ei, eq = error
        coef = []
        for (ci, cq), (xi, xq) in zip(self.coef, line):
            pi = ei * xi + eq * xq
            pq = eq * xi - ei * xq
            ci = wrap(ci + ((pi << GRADIENT_SHIFT) >> mu), TAP_BITS)
            cq = wrap(cq + ((pq << GRADIENT_SHIFT) >> mu), TAP_BITS)
            coef.append((ci, cq))
        self.coef = coef

    def step(self, word, kind, rot, first):
        """Accept one symbol. Returns z, the tag and the error of this FIR step."""
        self.tags.append(self._tag(kind, rot, first))
        tag = self.tags.pop(0)
        samples = [(to_signed(word, 8), to_signed(word >> 8, 8)),
                   (to_signed(word >> 16, 8), to_signed(word >> 24, 8))]
        self.line = [samples[1], samples[0]] + self.line[:-2]
        y = self._fir()
        self.dd = self.dd or tag["dd"]
        z = self._rotate_output(y, tag)
        self._track_phase(y, tag)
        error, mu = self._error(y, z, tag)
        self.pending.append((tag, error, mu, list(self.line)))
        if len(self.pending) == LMS_LATENCY:
            self._update(self.pending.pop(0))
        self.step_count += 1
        return z, tag, error

    def run(self, symbols):
        """symbols: (word, kind, rot, first) per accepted symbol.

        Returns (word16, first) for each data symbol that has left the
        pipeline, that is OUTPUT_LATENCY FIR steps before the last input.
        """
        fir = []
        for word, kind, rot, first in symbols:
            y, tag, _ = self.step(word, kind, rot, first)
            fir.append((y, tag))
        out = []
        for y, tag in fir[:max(0, len(fir) - OUTPUT_LATENCY)]:
            if tag["cls"] != CLASS_DATA:
                continue
            i, q = rotate(y, -tag["rot"])
            i = saturate(i, OUT_LIMIT) & 0xFF
            q = saturate(q, OUT_LIMIT) & 0xFF
            out.append(((q << 8) | i, tag["first"]))
        return out
