#!/usr/bin/env python3
# ============================================================================
# loop_lock.py : lock of the residual-phase loop on weak symbols
# ============================================================================
"""SER and mean phase error of the loop at the points of review finding F3,
for both releases and revisions. The "P floor" variants are release 1.1
with the proportional floor of release 1.0 kept (review finding G1).

Usage: python3 model/loop_lock.py [--intervals N] [--seeds S ...]
                                  [--points NAME ...] [--faded] [--sweep]
"""

import argparse
import cmath
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dsc_slice_model import (INTERVAL_CHIPS, FinalSliceModel, IntervalSettings,  # noqa: E402
                             SliceModel)
from dsc_stimulus import Channel, carrier  # noqa: E402

TAPS = 4
SEED = 0x1D0A5
CODE = 1
WRONG_DEGREES = 45.0
TURN = 1 << 16

# Constant envelope and no Doppler. Amplitude 35 at SF 2 to 16 gives the
# review's M of 173, 89, 43 and 22 with the noise scaled to keep 16.5 dB.
# name: SF, OUT_SHIFT, chip amplitude, chip SNR (dB)
POINTS = {
    "sf2": (2, 8, 35.0, 16.5),
    "sf4": (4, 10, 35.0, 16.5),
    "sf8": (8, 12, 35.0, 16.5),
    "sf16": (16, 14, 35.0, 16.5),
    "sf2_plus3": (2, 6, 40.0, 3.0),
    "sf16_minus3": (16, 11, 40.0, -3.0),
    "sf2_strong": (2, 6, 40.0, 16.5),
}

# Fractions of an NCO unit per chip for --sweep, at point sf16
SWEEP = (0.0, 0.25, 0.4375, 0.5, 0.75)


# ----------------------------------------------------------------------------
# Proportional floor of release 1.0 with the rounded integral path
# ----------------------------------------------------------------------------
class BaseFloorP(SliceModel):
    def scaled_error(self, error, shift):
        return error >> shift


class FinalFloorP(FinalSliceModel):
    def scaled_error(self, error, shift):
        return error >> shift


# label, class, release, RATE_TRACK
VARIANTS = [
    ("base 1.0", SliceModel, "1.0", 0),
    ("base 1.1", SliceModel, "1.1", 0),
    ("base 1.1, P floor", BaseFloorP, "1.1", 0),
    ("final 1.0, RT 0", FinalSliceModel, "1.0", 0),
    ("final 1.1, RT 0", FinalSliceModel, "1.1", 0),
    ("final 1.1, RT 0, P floor", FinalFloorP, "1.1", 0),
    ("final 1.0, RT 1", FinalSliceModel, "1.0", 1),
    ("final 1.1, RT 1", FinalSliceModel, "1.1", 1),
    ("final 1.1, RT 1, P floor", FinalFloorP, "1.1", 1),
]


# ----------------------------------------------------------------------------
# Stimulus and scoring
# ----------------------------------------------------------------------------
def noise_for(amplitude, snr_db):
    """Noise per rail for a chip SNR, pilot chip power over noise power."""
    return amplitude / math.sqrt(10 ** (snr_db / 10))


def stimulus(point, intervals, rng_seed, units_per_chip=0.0, faded=False):
    sf, _, amplitude, snr_db = point
    if faded:
        channel = Channel(amplitude=amplitude, noise=noise_for(amplitude, snr_db))
    else:
        channel = Channel(amplitude=amplitude, noise=noise_for(amplitude, snr_db),
                          doppler=units_per_chip * INTERVAL_CHIPS / TURN, doppler_rate=0.0,
                          fade_depth=0.0)
    stream = carrier(intervals, intervals, [SEED], [(sf, CODE)] * intervals, channel, rng_seed)
    chips = [(chip_i, chip_q, slot) for chip_i, chip_q, _, slot in stream.chips]
    return chips, stream.symbols


def phase_errors(symbols, sent):
    errors = []
    for symbol in symbols:
        a, b = sent[symbol.interval][symbol.index]
        turn = complex(symbol.i, symbol.q) * complex(a, -b)
        errors.append(math.degrees(cmath.phase(turn)) if turn else 180.0)
    return errors


def run_variants(point, chips, sent, intervals, variants):
    sf, out_shift = point[:2]
    results = {}
    for label, cls, release, rate_track in variants:
        settings = [IntervalSettings(sf_sel=sf.bit_length() - 2, code=CODE,
                                     out_shift=out_shift, seed=SEED,
                                     rate_track=rate_track)] * intervals
        symbols = cls(TAPS, release=release).run(chips, settings)
        magnitude = sum(abs(s.i) + abs(s.q) for s in symbols) / (2 * len(symbols))
        results[label] = (phase_errors(symbols, sent), magnitude)
    return results


def summary(runs):
    """SER of each seed, and the mean error of the symbols inside their
    regions over all seeds."""
    sers = []
    inside = []
    for errors in runs:
        wrong = [error for error in errors if abs(error) >= WRONG_DEGREES]
        sers.append(len(wrong) / len(errors))
        inside.extend(error for error in errors if abs(error) < WRONG_DEGREES)
    mean = sum(inside) / len(inside) if inside else float("nan")
    return sers, mean


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def report_points(names, seeds, intervals, faded):
    for name in names:
        point = POINTS[name]
        collected = {label: [] for label, *_ in VARIANTS}
        magnitudes = []
        for seed in seeds:
            chips, sent = stimulus(point, intervals, seed, faded=faded)
            results = run_variants(point, chips, sent, intervals, VARIANTS)
            for label, (errors, magnitude) in results.items():
                collected[label].append(errors)
            magnitudes.append(results["final 1.0, RT 1"][1])
        sf, out_shift, amplitude, snr_db = point
        channel = "faded, Doppler ramp" if faded else "constant envelope, no Doppler"
        print(f"{name} ({channel}): SF {sf}, OUT_SHIFT {out_shift}, amplitude {amplitude:g}, "
              f"{snr_db:g} dB, M {sum(magnitudes) / len(magnitudes):.0f} (final 1.0, RT 1), "
              f"{intervals} intervals, seeds {' '.join(map(str, seeds))}")
        print(f"  {'variant':28s} {'SER mean':>8s} {'SER max':>8s} {'error':>7s}  SER by seed")
        for label, runs in collected.items():
            sers, mean = summary(runs)
            by_seed = " ".join(f"{ser:.2f}" for ser in sers)
            print(f"  {label:28s} {sum(sers) / len(sers):8.2f} {max(sers):8.2f} "
                  f"{mean:7.2f}  {by_seed}")
        sys.stdout.flush()


def report_sweep(seeds, intervals):
    point = POINTS["sf16"]
    variants = [v for v in VARIANTS if v[0] in ("base 1.1", "base 1.1, P floor")]
    print(f"sweep: point sf16, carrier offset in NCO units per chip, "
          f"{intervals} intervals, seeds {' '.join(map(str, seeds))}")
    print(f"  {'offset':>7s} {'variant':22s} {'SER max':>8s} {'error':>7s}")
    for offset in SWEEP:
        collected = {label: [] for label, *_ in variants}
        for seed in seeds:
            chips, sent = stimulus(point, intervals, seed, offset)
            for label, (errors, _) in run_variants(point, chips, sent, intervals,
                                                   variants).items():
                collected[label].append(errors)
        for label, runs in collected.items():
            sers, mean = summary(runs)
            print(f"  {offset:7.4f} {label:22s} {max(sers):8.2f} {mean:7.2f}")
        sys.stdout.flush()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--intervals", type=int, default=20)
    parser.add_argument("--seeds", type=int, nargs="*", default=[1, 2, 3, 4, 5, 6])
    parser.add_argument("--points", nargs="*", default=list(POINTS))
    parser.add_argument("--sweep", action="store_true")
    parser.add_argument("--faded", action="store_true",
                        help="channel of the generated cases (fading 0.3, Doppler 0.015 "
                             "rising by 0.004 turn per interval)")
    args = parser.parse_args()

    if args.sweep:
        report_sweep(args.seeds, args.intervals)
    else:
        report_points(args.points, args.seeds, args.intervals, args.faded)


if __name__ == "__main__":
    main()
