#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eq_convergence.py  Equalizer convergence on an echo channel
# ----------------------------------------------------------------------------

import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import dvbs2
from equalizer import ANGLE_STEPS, Equalizer, to_signed
from gen_unit_equalizer import INPUT_RMS, build_stream

RUNS = [
    # modcod, frames, echo, phase, snr, mu_cma, mu_lms, cma_len
    (4, 2, 0.3, 0.2, 20.0, 10, 9, 4096),
    (4, 2, 0.3, 1.75, 20.0, 10, 9, 4096),
    (13, 3, 0.3 * np.exp(1.1j), 0.3, 24.0, 10, 9, 4096),
    (19, 3, 0.3 * np.exp(0.6j), 0.3, 24.0, 10, 9, 4096),
    (25, 4, 0.3 * np.exp(-0.4j), 0.3, 28.0, 10, 9, 4096),
    (25, 4, 0.3 * np.exp(-0.4j), 1.75, 28.0, 10, 9, 4096),
]


def mse_db(errors):
    return 10.0 * math.log10(np.mean(np.abs(errors) ** 2))


def main():
    taps = int(os.environ.get("EQ_TAPS", "12"))
    print("%-7s %-6s %-6s %-9s %-9s %-9s %-9s %s" % ("modcod", "phase", "SNR", "raw dB", "first dB", "last dB", "symbols", "phase fix"))
    for modcod, frames, echo, phase, snr, mu_cma, mu_lms, cma_len in RUNS:
        stream, sent = build_stream(modcod, frames, echo, phase, snr, seed=7)
        model = Equalizer(taps, modcod, mu_cma, mu_lms, cma_len)
        out = model.run(stream)
        data = [(sent[n], stream[n][2], stream[n][0]) for n in range(len(stream)) if stream[n][1] == 1]
        raw = []
        equalized = []
        for (symbol, rot, word), (value, _) in zip(data, out):
            clean = dvbs2.rotate(symbol, -rot)
            on = complex(to_signed(word >> 16, 8), to_signed(word >> 24, 8)) / INPUT_RMS
            raw.append(dvbs2.rotate(on, -rot) - clean)
            equalized.append(complex(to_signed(value, 8), to_signed(value >> 8, 8)) / 64.0 - clean)
        print("%-7d %-6.2f %-6.1f %-9.1f %-9.1f %-9.1f %-9d %.1f" % (
            modcod, phase, snr, mse_db(raw[-2000:]), mse_db(equalized[:500]), mse_db(equalized[-2000:]),
            len(equalized), ((model.angle + ANGLE_STEPS // 2) % ANGLE_STEPS - ANGLE_STEPS // 2) * 360.0 / ANGLE_STEPS))


if __name__ == "__main__":
    main()
