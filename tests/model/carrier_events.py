#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# carrier_events.py  Carrier loop after converter gaps and carrier steps
# ----------------------------------------------------------------------------
"""Usage: tests/model/carrier_events.py [gaps|steps|stops ...]   (all without arguments)

Runs the bit-exact carrier recovery model on the unit's stream
(tests/cases/gen_unit_carrier_recovery.py): 8PSK 2/3 short frames (MODCOD 13)
at 30 dB with phase noise of 0.0005 rad a symbol, the header estimates spread
by 20 kHz, at 80 Msym/s, phase shift 4.

gaps:  no carrier offset; 80, 160 or 240 symbols are cut from the received
       stream at nine points spread evenly over the coarse acquisition (from
       symbol 1,500 on), three data seeds, frequency loop shifts 2, 3, 4 and
       6, 30 frames and at shift 6 30 more than two acquisitions' 85, since a
       gap can leave the first acquisition beside the carrier. The tagger keeps
       counting across the cut until the next header end. A run fails unless
       it ends in fine mode within 30 LSB of FREQ_EST of the carrier; the runs
       are counted by the number of times fine mode ended in them.
steps: QPSK 1/2 and 8PSK 2/3 short frames, no offset, locked at shift 2, the
       carrier steps at symbol 60,000 by -250 to +250 kHz, phase continuous,
       40 frames. A run fails unless it ends in fine mode within 10 LSB of the
       carrier; the symbols from the step to the end of fine mode and to the
       first block from which the loop stays in fine mode within 10 LSB are
       printed.
stops: converter stops in service at frequency loop shifts 2, 3, 4 and 6, ten
       data seeds and scrambling codes each: once the loop is in fine mode
       (2^(kf + 1) + 4 pilot blocks and three frames), four stops seven frames
       apart, each 130 to 300 symbols after the end of a header or of one of
       the frame's first two pilot blocks and 800 to 960 symbols long. Header
       ends then follow the frame synchronizer's states (two flywheel header
       ends on the stale grid, search after the third miss). The same runs
       are made again with stops nine frames apart and a false candidate
       taken 600 symbols into each search after a stop (two flywheel header
       ends on its grid before the search resumes). A run fails if fine mode
       ends after it was first reached, or if the run does not end in fine
       mode within 1 LSB of FREQ_EST of the carrier.

CARRIER_JOBS sets the number of processes (4 by default). Exits 1 if any run
fails.
"""
import os
import sys
from multiprocessing import Pool

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import carrier_recovery  # noqa: E402
import gen_unit_carrier_recovery as unit  # noqa: E402

FREQ_LSB = unit.SYMBOL_RATE / 65536.0
STEP_AT = 60000
GAP_SHIFTS = (2, 3, 4, 6)
GAP_LENGTHS = (80, 160, 240)
STEP_SIZES = (-250e3, -129e3, -123e3, -60e3, -40e3, 40e3, 77e3, 129e3, 180e3, 250e3)


STOP_SHIFTS = (2, 3, 4, 6)
STOP_SEEDS = range(1, 11)


def run(modcod, frames, kf, seed, cut=None, step=None, code=0, stops=None, false=False):
    tuples, _, _ = unit.build_stream(modcod, True, frames, 0.0, 30.0, 0.0005, 20e3, seed,
                                     code=code, cut=cut, step=step, stops=stops,
                                     false_candidates=false)
    model = carrier_recovery.CarrierRecovery(modcod, True, kf, 4)
    for values in tuples:
        model.push(*values)
    return model


def gap_run(job):
    kf, start, length, seed = job
    frames = 30 if kf <= 4 else 30 + 2 * ((2 << kf) // 3)
    model = run(13, frames, kf, seed, cut=(start, length))
    freq = model.freq >> 8
    ok = model.mode == carrier_recovery.MODE_FINE and abs(freq) <= 30
    ends = sum(1 for before, after in zip(model.trace, model.trace[1:])
               if before[6] == carrier_recovery.MODE_FINE and after[6] != carrier_recovery.MODE_FINE)
    return job, freq, model.mode, ok, ends


def step_run(job):
    modcod, hz = job
    model = run(modcod, 40, 2, 1, step=(STEP_AT, hz))
    target = hz / FREQ_LSB
    left = None
    settled = None
    for entry in model.trace:
        symbol, mode, freq = entry[0], entry[6], entry[5] >> 8
        if symbol <= STEP_AT:
            continue
        if left is None and mode != carrier_recovery.MODE_FINE:
            left = symbol - STEP_AT
        on = mode == carrier_recovery.MODE_FINE and abs(freq - target) <= 10
        if on and settled is None:
            settled = symbol - STEP_AT
        elif not on:
            settled = None
    freq = model.freq >> 8
    ok = model.mode == carrier_recovery.MODE_FINE and abs(freq - target) <= 10
    return job, target, freq, left, settled, ok


def stop_run(job):
    kf, seed, false = job
    first = ((2 << kf) + 4 + 2) // 3 + 4
    every = 9 if false else 7
    stops = unit.service_stops(13, True, first, 4, every, seed)
    model = run(13, first + 4 * every + 4, kf, seed, code=(seed * 7919) % 262144, stops=stops,
                false=false)
    modes = [entry[6] for entry in model.trace]
    locked = modes.index(carrier_recovery.MODE_FINE) if carrier_recovery.MODE_FINE in modes else None
    ends = 0 if locked is None else sum(
        1 for before, after in zip(modes[locked:], modes[locked + 1:])
        if before == carrier_recovery.MODE_FINE and after != carrier_recovery.MODE_FINE)
    freq = model.freq >> 8
    ok = locked is not None and ends == 0 and model.mode == carrier_recovery.MODE_FINE and abs(freq) <= 1
    return job, stops, freq, ends, ok


def stops(pool):
    jobs = [(kf, seed, false) for false in (False, True) for kf in STOP_SHIFTS for seed in STOP_SEEDS]
    failed = 0
    for job, cuts, freq, ends, ok in pool.map(stop_run, jobs):
        print("stops shift %d seed %2d%s (first %d+%d): FREQ_EST %d, fine mode ended %d times%s"
              % (job[:2] + (" false candidates" if job[2] else "",) + cuts[0]
                 + (freq, ends, "" if ok else "  FAIL")))
        failed += 0 if ok else 1
    print("stops: %d of %d runs fail" % (failed, len(jobs)))
    return failed


def gaps(pool):
    jobs = []
    for kf in GAP_SHIFTS:
        span = 5598 * (2 << kf) // 3
        for seed in (100, 101, 102):
            for start in (1500 + k * span // 9 for k in range(9)):
                for length in GAP_LENGTHS:
                    jobs.append((kf, start, length, seed))
    failed = 0
    counts = {}
    ends_seen = {}
    for job, freq, mode, ok, ends in pool.map(gap_run, jobs):
        total, bad = counts.get(job[0], (0, 0))
        counts[job[0]] = (total + 1, bad + (0 if ok else 1))
        histogram = ends_seen.setdefault(job[0], {})
        histogram[ends] = histogram.get(ends, 0) + 1
        if not ok:
            failed += 1
            print("gap FAIL shift %d cut %d+%d seed %d: FREQ_EST %d mode %d" % (job + (freq, mode)))
    for kf in GAP_SHIFTS:
        print("gaps shift %d: %d of %d runs fail; runs by ends of fine mode: %s"
              % (kf, counts[kf][1], counts[kf][0],
                 ", ".join("%d: %d" % item for item in sorted(ends_seen[kf].items()))))
    return failed


def steps(pool):
    jobs = [(modcod, hz) for modcod in (4, 13) for hz in STEP_SIZES]
    failed = 0
    for job, target, freq, left, settled, ok in pool.map(step_run, jobs):
        print("step MODCOD %2d %+8.0f Hz: carrier %5.0f, FREQ_EST %5d, fine mode left after %s,"
              " on the carrier after %s symbols%s"
              % (job[0], job[1], target, freq, left, settled, "" if ok else "  FAIL"))
        failed += 0 if ok else 1
    print("steps: %d of %d runs fail" % (failed, len(jobs)))
    return failed


def main():
    chosen = sys.argv[1:] or ["gaps", "steps", "stops"]
    jobs = int(os.environ.get("CARRIER_JOBS", "4"))
    failed = 0
    with Pool(jobs) as pool:
        for name in chosen:
            failed += {"gaps": gaps, "steps": steps, "stops": stops}[name](pool)
    print("carrier_events: %s" % ("PASS" if failed == 0 else "FAIL, %d runs" % failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
