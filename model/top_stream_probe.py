#!/usr/bin/env python3
# ============================================================================
# top_stream_probe.py : decisions on the top cases' channelizer streams
# ============================================================================
"""Decodes each channelizer stream of the top cases with the final slice
model at a slot's default settings and prints, per port and interval, the
share of symbols inside the decision region of the symbol sent.

Usage: python3 model/top_stream_probe.py [--release 1.0|1.1] [--intervals N]
                                         [--kr-shift S]
"""

import argparse
import os
import sys
from dataclasses import replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dsc_slice_model import KR_SHIFT_RESET, RELEASES, FinalSliceModel, sgn  # noqa: E402
from dsc_stimulus import carrier  # noqa: E402
from gen_top_cases import (PORT_CARRIERS, STREAM_INTERVALS,  # noqa: E402
                           SUPERFRAME_INTERVALS, Slot)

TAPS = 4


def port_shares(port, release, rate_track, intervals, kr_shift):
    sf, code, seed, channel = PORT_CARRIERS[port]
    stream = carrier(intervals, SUPERFRAME_INTERVALS, [seed] * intervals,
                     [(sf, code)] * intervals, channel, rng_seed=101 + port)
    chips = [(chip_i, chip_q, slot) for chip_i, chip_q, _, slot in stream.chips]
    slot = Slot(port, 0, rate_track=rate_track)
    settings = [replace(slot.settings(), kr_shift=kr_shift)] * intervals
    symbols = FinalSliceModel(TAPS, release=release).run(chips, settings)

    right = {}
    count = {}
    for symbol in symbols:
        a, b = stream.symbols[symbol.interval][symbol.index]
        inside = sgn(symbol.i) == a and sgn(symbol.q) == b
        right[symbol.interval] = right.get(symbol.interval, 0) + inside
        count[symbol.interval] = count.get(symbol.interval, 0) + 1
    outside = sum(count.values()) - sum(right.values())
    return {k: right[k] / count[k] for k in sorted(count)}, outside, sum(count.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", choices=RELEASES, default=RELEASES[0])
    parser.add_argument("--intervals", type=int, default=STREAM_INTERVALS)
    parser.add_argument("--kr-shift", type=int, default=KR_SHIFT_RESET)
    args = parser.parse_args()

    print(f"release {args.release}, {args.intervals} intervals of chips, KR_SHIFT "
          f"{args.kr_shift}, share of symbols inside their regions by interval read")
    for rate_track in (0, 1):
        print(f"RATE_TRACK {rate_track}")
        for port in range(len(PORT_CARRIERS)):
            shares, outside, total = port_shares(port, args.release, rate_track,
                                                 args.intervals, args.kr_shift)
            sf = PORT_CARRIERS[port][0]
            row = " ".join(f"{k}:{share:4.2f}" for k, share in shares.items())
            print(f"  port {port} SF {sf:2d}  {row}  outside {outside} of {total}")
        sys.stdout.flush()


if __name__ == "__main__":
    main()
