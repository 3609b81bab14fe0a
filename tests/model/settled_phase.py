#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# settled_phase.py  Settled decisions of the chain model at random phases
# ----------------------------------------------------------------------------
"""Usage: tests/model/settled_phase.py [SCENARIO ...]   (all without arguments)

Runs the bit-exact chain model on short frames at 12 random carrier phases and
two noise seeds per scenario, with no frequency offset, CARRIER_GAIN 0x0000_0402
and EQ_GAIN at its reset value, and fails a run whose last two whole frames at
the link have an MER below the scenario's floor against the frames sent. Exits 1
if any run fails.

The runs are 50 to 56 frames long, which leaves a loop whose fine mode starts
a step of Rs/1,476 off the time to leave fine mode on the pilot lag average
and lock again before the last two. For a failed run the header
ends whose spacing is not a whole number of frames are listed, and the timing
slips in the last three frame lengths of the stream: symbols at which the
timing loop's strobe moved a whole symbol against the sender's grid (the grid
of 2.375 samples less the case's sampling offset, taken from symbol 5,000 on).
SETTLED_JOBS sets the number of processes (4 by default).
"""
import math
import os
import random
import sys
from multiprocessing import Pool

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import chain  # noqa: E402
import dvbs2  # noqa: E402
import gen_cases  # noqa: E402
import timing_recovery  # noqa: E402

PHASE_SOURCE = random.Random(2026)
PHASES = [PHASE_SOURCE.uniform(0.0, 2.0 * math.pi) for _ in range(12)]
SEEDS = (1, 2)
GAPS = (2.0, 2.5, 3.0, 3.5)


# ----------------------------------------------------------------------------
# Scenarios: name -> (MER floor in dB, case arguments for a phase index and seed)
# ----------------------------------------------------------------------------
def first_acquisition(index, seed):
    return dict(modcod=14, short=True, frames=50, freq_hz=0.0, seed=seed, esn0_db=14.0,
                cr_kf=2, phase=PHASES[index])


def late_start(index, seed):
    lead = 600 + random.Random(seed * 100 + index).randrange(0, 3000)
    return dict(modcod=14, short=True, frames=52, freq_hz=0.0, seed=seed, esn0_db=14.0,
                cr_kf=2, phase=PHASES[index], lead=lead)


def signal_gap(index, seed):
    return dict(modcod=14, short=True, frames=56, freq_hz=0.0, seed=seed, esn0_db=14.0,
                cr_kf=2, phase=PHASES[index], gap=(3, GAPS[index % 4]))


SCENARIOS = {
    "8psk_34_14db_first": (10.0, first_acquisition),
    "8psk_34_14db_late_start": (10.0, late_start),
    "8psk_34_14db_gap": (10.0, signal_gap),
}


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
def frame_mers(spec):
    rng = random.Random(spec["seed"])
    rng_np = np.random.default_rng(spec["seed"])
    symbols, frames = gen_cases.symbol_stream(spec, rng)
    i_part, q_part = gen_cases.channel(spec, symbols, rng_np)
    words = gen_cases.pack_words(i_part, q_part)
    _, config = gen_cases.register_writes(spec)
    trace = {}
    link = chain.run(words, config, trace=trace)

    # Link words split into frames at sym_first
    data = dvbs2.slot_count(spec["modcod"], spec["short"]) * dvbs2.SLOT_LENGTH
    received = []
    for word in link:
        if word >> 32:
            received.append([])
        if received:
            for shift in (0, 16):
                received[-1].append(complex(gen_cases.signed8((word >> shift) & 0xFF),
                                            gen_cases.signed8((word >> (shift + 8)) & 0xFF)))

    # Each whole frame against the sent frame it matches best
    points = np.array(dvbs2.constellation(min(spec["modcod"], 28))) * 64.0
    sent = [points[[entry[3] for entry in frame if entry[1] == dvbs2.KIND_DATA]] for frame in frames]
    sent = [frame for frame in sent if len(frame) == data]
    mers = []
    for frame in received:
        if len(frame) != data:
            continue
        values = np.array(frame)
        best = max(sent, key=lambda candidate: abs(np.vdot(candidate, values)))
        error = values - best
        mers.append(10.0 * math.log10(np.mean(np.abs(best) ** 2) / np.mean(np.abs(error) ** 2)))
    freq = trace["status"]["freq"]
    length = dvbs2.frame_length(spec["modcod"], spec["short"])
    headers = [k for k, entry in enumerate(trace["framed"]) if entry["hdr_end"]]
    spacing = [b for a, b in zip(headers, headers[1:]) if (b - a) % length]
    return mers, freq - 65536 if freq >= 32768 else freq, spacing


def late_slips(spec):
    """Timing loop slips in the last three frame lengths of a case's stream."""
    rng = random.Random(spec["seed"])
    rng_np = np.random.default_rng(spec["seed"])
    symbols, _ = gen_cases.symbol_stream(spec, rng)
    i_part, q_part = gen_cases.channel(spec, symbols, rng_np)
    words = gen_cases.pack_words(i_part, q_part)
    _, config = gen_cases.register_writes(spec)
    model = timing_recovery.TimingRecovery(config["step"], config["tr_kp"], config["tr_ki"])
    model.run(words)
    strobes = np.array(model.strobes)
    period = spec["sample_rate"] / spec["symbol_rate"] / (1.0 + spec["ppm"] * 1e-6)
    offset = (strobes - np.arange(len(strobes)) * period) / period
    whole = np.round(offset - offset[5000])
    moved = np.nonzero(np.diff(whole))[0] + 1
    start = len(strobes) - 3 * dvbs2.frame_length(spec["modcod"], spec["short"])
    return [int(symbol) for symbol in moved if symbol >= start]


def job(item):
    name, index, seed = item
    floor, arguments = SCENARIOS[name]
    spec = gen_cases.case(**arguments(index, seed))
    mers, freq, spacing = frame_mers(spec)
    failed = len(mers) < 2 or min(mers[-2:]) < floor
    slips = late_slips(spec) if failed else []
    return name, index, seed, failed, mers[-2:], freq, spacing, slips


def main(argv):
    names = argv[1:] or list(SCENARIOS)
    items = [(name, index, seed) for name in names for seed in SEEDS for index in range(len(PHASES))]
    with Pool(int(os.environ.get("SETTLED_JOBS", "4"))) as pool:
        results = pool.map(job, items, chunksize=1)
    status = 0
    for name in names:
        runs = [result for result in results if result[0] == name]
        failed = [result for result in runs if result[3]]
        print("%-26s %2d of %2d runs fail" % (name, len(failed), len(runs)))
        for _, index, seed, _, mers, freq, spacing, slips in failed:
            print("    phase %d seed %d: last MER %s dB, FREQ_EST %d, header spacing off at %s,"
                  " timing slips in the last three frames at %s"
                  % (index, seed, ", ".join("%.1f" % mer for mer in mers), freq,
                     ", ".join(str(end) for end in spacing) or "none",
                     ", ".join(str(symbol) for symbol in slips) or "none"))
        status |= bool(failed)
    print("SETTLED PHASE %s" % ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
