#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_unit_equalizer.py  Equalizer unit vectors from the model
# ----------------------------------------------------------------------------

import os
import random
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import dvbs2
from equalizer import Equalizer, to_signed

OUTPUT_DIR = os.path.join(HERE, "unit", "equalizer")
INPUT_RMS = 40.0
ROLL_OFF = 0.25
PULSE_SPAN = 8

# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------


def raised_cosine(t):
    t = np.asarray(t, dtype=float)
    pulse = np.sinc(t)
    edge = 1.0 - (2.0 * ROLL_OFF * t) ** 2
    safe = np.where(np.abs(edge) < 1e-9, 1.0, edge)
    shaped = pulse * np.cos(np.pi * ROLL_OFF * t) / safe
    limit = np.pi / 4.0 * np.sinc(1.0 / (2.0 * ROLL_OFF))
    return np.where(np.abs(edge) < 1e-9, limit, shaped)


def half_symbol_samples(symbols, echo, phase, snr_db, rng, slip=None):
    """On-time and mid samples of a Nyquist pulse train through a two-path
    channel, whose phase steps by slip[1] from symbol slip[0] on."""
    s = np.asarray(symbols, dtype=complex)
    channel = s.copy()
    channel[1:] += echo * s[:-1]
    channel *= np.exp(1j * phase)
    if slip is not None:
        channel[slip[0]:] *= np.exp(1j * slip[1])
    count = len(s)
    on = channel.copy()
    mid = np.zeros(count, dtype=complex)
    offsets = np.arange(-PULSE_SPAN, PULSE_SPAN)
    weights = raised_cosine(offsets + 0.5)
    padded = np.concatenate([np.zeros(PULSE_SPAN, complex), channel, np.zeros(PULSE_SPAN, complex)])
    for n in range(count):
        # mid sample of symbol n lies half a symbol before symbol n
        window = padded[n + PULSE_SPAN + offsets]
        mid[n] = np.dot(window, weights)
    sigma = 10.0 ** (-snr_db / 20.0) / np.sqrt(2.0)
    noise_on = sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    noise_mid = sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    return on + noise_on, mid + noise_mid


def quantize(value):
    return int(np.clip(np.round(value * INPUT_RMS), -128, 127)) & 0xFF


def pack(on, mid):
    return (quantize(on.imag) << 24) | (quantize(on.real) << 16) | (quantize(mid.imag) << 8) | quantize(mid.real)


def build_stream(modcod, frames, echo, phase, snr_db, seed, lead_unknown=40, slip=None):
    """Symbols (word, kind, rot, first) and the clean transmitted symbols."""
    rng_frames = random.Random(seed)
    rng_noise = np.random.default_rng(seed)
    symbols = []
    kinds = []
    rots = []
    firsts = []
    for _ in range(lead_unknown):
        point = dvbs2.constellation(1)[rng_frames.randrange(4)]
        symbols.append(point)
        kinds.append(3)
        rots.append(0)
        firsts.append(0)
    # codes 0 and 29 to 31 are sent as their nearest defined MODCOD
    sent_modcod = min(max(modcod, 1), 28)
    for _ in range(frames):
        frame = dvbs2.build_frame(sent_modcod, True, 0, rng_frames)
        seen_data = False
        for symbol, kind, rot, _ in frame:
            symbols.append(symbol)
            kinds.append(kind)
            rots.append(rot)
            firsts.append(1 if kind == 1 and not seen_data else 0)
            seen_data = seen_data or kind == 1
    on, mid = half_symbol_samples(symbols, echo, phase, snr_db, rng_noise, slip)
    stream = [(pack(on[n], mid[n]), kinds[n], rots[n], firsts[n]) for n in range(len(symbols))]
    return stream, symbols


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

CASES = [
    # name, modcod, frames, echo, phase, snr, mu_cma, mu_lms, cma_len, gap probability, slip
    ("qpsk", 4, 1, 0.3, 0.2, 20.0, 9, 8, 1500, 0.3, None),
    ("psk8", 13, 1, 0.3 * np.exp(1.1j), 0.5, 24.0, 10, 9, 2000, 0.2, None),
    ("apsk16", 19, 1, 0.3 * np.exp(0.6j), -0.3, 24.0, 10, 9, 2000, 0.2, None),
    ("apsk32", 25, 1, 0.3 * np.exp(-0.4j), 1.75, 28.0, 10, 9, 2000, 0.1, None),
    ("dd_start", 31, 1, 0.2, 0.1, 30.0, 12, 11, 10, 0.5, None),
    ("large_steps", 0, 1, 0.5, -2.5, 8.0, 3, 2, 300, 0.3, None),
    ("slip_psk8", 14, 2, 0.2 * np.exp(0.7j), 1.2, 24.0, 10, 9, 1024, 0.2, (3000, np.pi / 4)),
    ("slip_qpsk", 5, 1, 0.2, -0.6, 20.0, 10, 9, 0, 0.2, (4000, -np.pi / 2)),
]

# The slip cases turn the channel by one symmetry step of the constellation
# in DD mode, which LMS follows onto the adjacent points. The generator fails
# unless the last SETTLED_OUTPUTS decisions of the model are right.
SETTLED_OUTPUTS = 1000

TAPS = int(os.environ.get("EQ_TAPS", "12"))


def wrong_decisions(stream, sent, expected, modcod):
    """Decisions of the last SETTLED_OUTPUTS outputs that miss the symbol sent."""
    points = np.array(dvbs2.constellation(min(max(modcod, 1), 28))) * 64.0
    data = [dvbs2.rotate(sent[n], -stream[n][2]) for n in range(len(stream)) if stream[n][1] == 1]
    wrong = 0
    for symbol, (word, _) in list(zip(data, expected))[-SETTLED_OUTPUTS:]:
        value = complex(to_signed(word, 8), to_signed(word >> 8, 8))
        decision = points[np.argmin(np.abs(points - value))]
        wrong += abs(decision - 64.0 * symbol) > 1.0
    return wrong


def write_case(name, modcod, frames, echo, phase, snr, mu_cma, mu_lms, cma_len, gap, slip, seed):
    stream, sent = build_stream(modcod, frames, echo, phase, snr, seed, slip=slip)
    model = Equalizer(TAPS, modcod, mu_cma, mu_lms, cma_len)
    expected = model.run(stream)
    if slip is not None:
        wrong = wrong_decisions(stream, sent, expected, modcod)
        if wrong:
            raise SystemExit("%s: %d of the last %d decisions wrong" % (name, wrong, SETTLED_OUTPUTS))
    rng = random.Random(seed + 100)
    header = "// generated by tests/cases/gen_unit_equalizer.py\n"
    with open(os.path.join(OUTPUT_DIR, name + "_in.hex"), "w") as handle:
        handle.write(header)
        for word, kind, rot, first in stream:
            idle = 0
            while rng.random() < gap and idle < 3:
                idle += 1
            # gap cycles, first, rot, kind, word
            handle.write("%x%x%x%x%08x\n" % (idle, first, rot, kind, word))
    with open(os.path.join(OUTPUT_DIR, name + "_out.hex"), "w") as handle:
        handle.write(header)
        for word, first in expected:
            handle.write("%x%04x\n" % (first, word))
    with open(os.path.join(OUTPUT_DIR, name + "_cfg.hex"), "w") as handle:
        handle.write(header)
        # modcod, mu_cma, mu_lms, cma_len, input count, output count
        for value in (modcod, mu_cma, mu_lms, cma_len, len(stream), len(expected)):
            handle.write("%08x\n" % value)
    return len(stream), len(expected)


def main():
    os.makedirs(OUTPUT_DIR, exist_ok=True)
    for seed, case in enumerate(CASES):
        count_in, count_out = write_case(*case, seed=seed + 1)
        print("%-8s %6d symbols in, %6d out" % (case[0], count_in, count_out))


if __name__ == "__main__":
    main()
