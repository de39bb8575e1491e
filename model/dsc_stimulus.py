# ============================================================================
# dsc_stimulus.py : spread carrier and channel for the slice testbench
# ============================================================================
"""Chip streams of one carrier as the channelizer delivers them."""

import math
from dataclasses import dataclass

import numpy as np

from dsc_slice_model import (DATA_CHIPS, INTERVAL_CHIPS, PILOT_CHIPS, GoldSequence)


@dataclass
class Channel:
    amplitude: float = 40.0          # chip amplitude per rail before fading
    noise: float = 6.0               # noise deviation per rail, in LSBs
    doppler: float = 0.015           # turns per interval at the start
    doppler_rate: float = 0.004      # turns per interval, change per interval
    fade_depth: float = 0.3
    fade_intervals: float = 7.0      # fading period
    phase: float = 0.3               # turns


@dataclass
class Stream:
    chips: list                      # (i, q, pilot, slot) per chip
    symbols: list                    # transmitted QPSK symbols per interval, (+-1, +-1)


def walsh_chip(code, position):
    return -1 if bin(code & position).count("1") & 1 else 1


def carrier(intervals, superframe, seeds, formats, channel=None, rng_seed=1):
    """Chips of `intervals` pilot intervals.

    superframe is the number of intervals per superframe, seeds[s] the SEED
    of superframe s, formats[j] the (sf, code) of interval j.
    """
    channel = channel or Channel()
    rng = np.random.default_rng(rng_seed)
    total = intervals * INTERVAL_CHIPS
    c = np.arange(total)
    t = c / INTERVAL_CHIPS
    turns = channel.phase + channel.doppler * t + 0.5 * channel.doppler_rate * t * t
    fade = 1.0 + channel.fade_depth * np.sin(2 * math.pi * t / channel.fade_intervals)
    gain = fade * np.exp(2j * math.pi * turns)
    noise = rng.normal(0.0, channel.noise, (total, 2))

    chips = []
    sent = []
    gold = None
    scale = channel.amplitude
    pilot_value = complex(scale, scale)
    for j in range(intervals):
        if j % superframe == 0:
            gold = GoldSequence(seeds[min(j // superframe, len(seeds) - 1)])
        sf, code = formats[j]
        data = rng.integers(0, 2, (DATA_CHIPS // sf, 2)) * 2 - 1
        sent.append([(int(a), int(b)) for a, b in data])
        for pos in range(INTERVAL_CHIPS):
            index = j * INTERVAL_CHIPS + pos
            if pos < PILOT_CHIPS:
                value = pilot_value
            else:
                n = pos - PILOT_CHIPS
                a, b = data[n // sf]
                value = complex(a, b) * scale * walsh_chip(code, n % sf)
            value *= 1j ** gold.next()
            value *= gain[index]
            rx_i = int(np.clip(np.rint(value.real + noise[index, 0]), -128, 127))
            rx_q = int(np.clip(np.rint(value.imag + noise[index, 1]), -128, 127))
            chips.append((rx_i, rx_q, int(pos < PILOT_CHIPS), int(pos == 0 and j % superframe == 0)))
    return Stream(chips, sent)
