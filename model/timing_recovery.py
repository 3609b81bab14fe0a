# ----------------------------------------------------------------------------
# timing_recovery.py  Bit-exact model of the symbol timing loop
# ----------------------------------------------------------------------------

FRACTION_BITS = 24
FRACTION_MASK = (1 << FRACTION_BITS) - 1
MU_BITS = 8
STEP_MIN = 3 << (FRACTION_BITS - 2)
STEP_MAX = (9 << (FRACTION_BITS - 2)) - 1
INTEGRATOR_LIMIT = 1 << 19
ERROR_PRESHIFT = 10
ONE_SIXTH = 2731
WINDOW = 7
LOOP_LATENCY = 11
OUTPUT_LATENCY = 5
STATUS_LAG = 4


def saturate(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_word(word):
    """Two complex samples of a sample FIFO word, earlier first."""
    return [(to_signed(word, 10), to_signed(word >> 10, 10)),
            (to_signed(word >> 20, 10), to_signed(word >> 30, 10))]


def pack_symbol(i_mid, q_mid, i_on, q_on):
    word = 0
    for shift, value in ((0, i_mid), (10, q_mid), (20, i_on), (30, q_on)):
        word |= (value & 0x3FF) << shift
    return word


def farrow(x, u):
    """Cubic Lagrange interpolant between x[1] and x[2] at u / 256."""
    before, x0, x1, x2 = x
    c1 = -2 * before - 3 * x0 + 6 * x1 - x2
    c2 = 3 * before - 6 * x0 + 3 * x1
    c3 = -before + 3 * x0 - 3 * x1 + x2
    u2 = (u * u) >> 6
    u3 = (u2 * u) >> 8
    total = (((6 * x0) << 6) + ((c1 * u) >> 2) + ((c2 * u2) >> 4)
             + ((c3 * u3) >> 4))
    return saturate((total * ONE_SIXTH + (1 << 19)) >> 20, -512, 511)


def farrow_complex(window, u):
    i = farrow([sample[0] for sample in window], u)
    q = farrow([sample[1] for sample in window], u)
    return i, q


def gardner(on_previous, on, mid):
    return ((on_previous[0] - on[0]) * mid[0]
            + (on_previous[1] - on[1]) * mid[1])


def round_shift(value, shift):
    """Right shift rounded to nearest, ties toward plus infinity."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


class TimingRecovery:
    """One output symbol for each NCO issue, in issue order."""

    def __init__(self, step=0x0130_0000, kp=6, ki=12):
        self.step = step
        self.kp = kp
        self.ki = ki

    def run(self, words):
        samples = []
        for word in words:
            samples.extend(unpack_word(word))

        symbols = []
        status = []
        strobes = []
        integrators = []
        proportionals = []
        base = 0
        mu = 0
        integrator = 0
        on_previous = (0, 0)

        symbol = 0
        while base + WINDOW <= len(samples):

            # Step for this issue
            if symbol >= LOOP_LATENCY:
                loop = (integrators[symbol - LOOP_LATENCY]
                        + proportionals[symbol - LOOP_LATENCY])
            else:
                loop = 0
            step = saturate(self.step + loop, STEP_MIN, STEP_MAX)

            # NCO
            on_time = mu + step
            offset = on_time >> FRACTION_BITS
            mu_on = on_time & FRACTION_MASK
            advance_point = mu + 2 * step
            advance = advance_point >> FRACTION_BITS

            # Interpolants
            shift = FRACTION_BITS - MU_BITS
            mid = farrow_complex(samples[base:base + 4], mu >> shift)
            on = farrow_complex(samples[base + offset:base + offset + 4],
                                mu_on >> shift)
            symbols.append(pack_symbol(mid[0], mid[1], on[0], on[1]))
            strobes.append(base + 1 + offset + mu_on / (1 << FRACTION_BITS))

            # Timing error and loop filter
            error = gardner(on_previous, on, mid)
            on_previous = on
            widened = error << ERROR_PRESHIFT
            proportional = proportionals[-1] if proportionals else 0
            step_sum = self.step + integrator + proportional
            proportionals.append(widened >> self.kp)

            # No integration further into a clamped step
            if not ((step_sum < STEP_MIN and error < 0)
                    or (step_sum > STEP_MAX and error > 0)):
                integrator = saturate(
                    integrator + round_shift(widened, self.ki),
                    -INTEGRATOR_LIMIT, INTEGRATOR_LIMIT - 1)
            integrators.append(integrator)

            base += advance
            mu = advance_point & FRACTION_MASK
            symbol += 1

        # Status seen beside each output symbol
        for index in range(len(symbols)):
            lagged = index - STATUS_LAG
            value = integrators[lagged] if lagged >= 0 else 0
            status.append((value >> 4) & 0xFFFF)

        self.strobes = strobes
        self.integrators = integrators
        return symbols, status
