#!/usr/bin/env python3
# ============================================================================
# gen_top_cases.py : stimulus and expected results for the top testbench
# ============================================================================
"""Writes tests/cases/top/ for tb/dsc_top_tb.sv, or with --revision final
tests/cases/top_final/ for the top with six final slices, whose ID reads
REVISION 2 and whose RATE register is mapped. The final runs are the base
runs with RATE_TRACK at 1 in the slots of RATE_TRACKED. With --release 1.1
the slices are those of release 1.1, and the cases go to top_1_1/ or
top_final_1_1/.

chips.hex holds the eight channelizer streams. Each run has a
configuration file (NAME.cfg.hex) and the expected soft symbols of its
slices (NAME.exp.hex). The register run also has its AHB transfers
(registers.vec.hex).
"""

import argparse
import copy
import filecmp
import os
import random
import re
import sys
import tempfile
from functools import partial

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

from dsc_slice_model import (DATA_CHIPS, INTERVAL_CHIPS, PILOT_CHIPS,  # noqa: E402
                             RATE_TRACK_BIT, RELEASES, SETTINGS_ENTRIES, FinalRegisters,
                             FinalSliceModel, IntervalSettings, SliceModel, SliceRegisters)
from dsc_stimulus import Channel, carrier  # noqa: E402
from dsc_top_model import (AHB_STATUS_ADDRESS, PORTS, SLICE_WINDOW, SLICES, TOP_BASE,  # noqa: E402
                           Crossbar, FecMerge, RegisterMap, TopModel, default_route,
                           port_fits)

ROOT = os.path.normpath(os.path.join(HERE, ".."))
OUT = os.path.join(ROOT, "tests", "cases", "top")

# ----------------------------------------------------------------------------
# File layout shared with the testbench
# ----------------------------------------------------------------------------
MAGIC = 0xD5C6_0001
CHIP_DEPTH = 16384
EXPECT_DEPTH = 131072
VECTOR_DEPTH = 16384
CONFIG_DEPTH = 1024
CFG_TAPS = 1
CFG_FRAME = 2
CFG_WATCHDOG = 3
CFG_RATE = 16
CFG_LIMIT = 24
CFG_RESET = 32
CFG_FAULT = 48
CFG_WRAP = 56
CFG_RECORD = 64
CFG_STALL = 480
CFG_RESTART = 512
RECORD_WORDS = 16
STALL_WORDS = 4
STALL_LIMIT = 8
RESTART_WORDS = 32

REC_USED = 0
REC_ROUTE = 1
REC_CONTROL = 2
REC_FORMAT = 3
REC_LOOP = 4
REC_FREQ = 5
REC_SEED = 6
REC_INTERVALS = 7
REC_PER_INTERVAL = 8
REC_SF = 9
REC_ACQUIRE = 10
REC_FRAME_ERRORS = 11
REC_CHANGE_AT = 12
REC_NEW_FORMAT = 13
REC_NEW_LOOP = 14
REC_NEW_FREQ = 15

MODE_USED = 0x01
MODE_LOSS_ALLOWED = 0x10
MODE_LOSS_REQUIRED = 0x20
MODE_RECOVERY = 0x40

VEC_WRITE = 1 << 0
VEC_ERROR = 1 << 4
VEC_CHECK = 1 << 5
VEC_SELECT = 1 << 6
VEC_NO_WAIT = 1 << 24
VEC_WAIT = 1 << 25
VEC_END = 0xFFFF_FFFF

# ----------------------------------------------------------------------------
# Channelizer streams
# ----------------------------------------------------------------------------
STREAM_INTERVALS = 11
SUPERFRAME_INTERVALS = 2
FRAME_CHIPS = SUPERFRAME_INTERVALS * INTERVAL_CHIPS

# per port: SF, code, seed, channel
PORT_CARRIERS = [
    (2, 1, 0x0_1D2B, Channel(amplitude=40.0, noise=5.0, doppler=0.012, phase=0.10)),
    (2, 0, 0x2_7F31, Channel(amplitude=36.0, noise=6.0, doppler=-0.020, phase=0.55)),
    (4, 3, 0x1_0447, Channel(amplitude=42.0, noise=6.0, doppler=0.018, phase=0.80)),
    (4, 1, 0x3_9A05, Channel(amplitude=38.0, noise=7.0, doppler=-0.010, phase=0.30)),
    (8, 5, 0x0_6C19, Channel(amplitude=40.0, noise=8.0, doppler=0.025, phase=0.65)),
    (8, 2, 0x2_0E83, Channel(amplitude=34.0, noise=6.0, doppler=0.008, phase=0.20)),
    (16, 7, 0x1_B4F2, Channel(amplitude=40.0, noise=9.0, doppler=-0.016, phase=0.95)),
    (16, 6, 0x0_0001, Channel(amplitude=44.0, noise=7.0, doppler=0.014, phase=0.45)),
]

FULL_RATE = (1, 1)
HALF_RATE = (5, 9)


def make_streams():
    streams = []
    for port, (sf, code, seed, channel) in enumerate(PORT_CARRIERS):
        stream = carrier(STREAM_INTERVALS, SUPERFRAME_INTERVALS, [seed] * STREAM_INTERVALS,
                         [(sf, code)] * STREAM_INTERVALS, channel, rng_seed=101 + port)
        streams.append(stream.chips)
    return streams


# ----------------------------------------------------------------------------
# Slice settings
# ----------------------------------------------------------------------------
SF_SELECT = {2: 0, 4: 1, 8: 2, 16: 3}


class Slot:
    """One slice in one phase of a run."""

    def __init__(self, port, fec, sf=None, code=None, freq=0, kp=8, ki=12, loop_open=0,
                 mode=MODE_USED, acquire_frame=0, seed=None, out_shift=None, w_shift=None,
                 change=None, restart_from=0, rate_track=0):
        self.port = port
        carrier_sf, carrier_code, carrier_seed, _ = PORT_CARRIERS[self.port]
        self.fec = fec
        self.sf = sf or carrier_sf
        self.code = carrier_code if code is None else code
        self.freq = freq & 0xFFFF
        self.kp = kp
        self.ki = ki
        self.loop_open = loop_open
        self.mode = mode
        self.acquire = acquire_frame * FRAME_CHIPS
        self.seed = carrier_seed if seed is None else seed
        sf_sel = SF_SELECT[self.sf]
        self.out_shift = 7 + sf_sel if out_shift is None else out_shift
        self.w_shift = 12 + sf_sel if w_shift is None else w_shift
        self.change = change
        self.restart_from = restart_from
        self.rate_track = rate_track

    @property
    def route(self):
        return self.port | (self.fec << 8)

    @property
    def format_word(self):
        return SF_SELECT[self.sf] | (self.code << 4) | (self.out_shift << 8) | (self.w_shift << 16)

    @property
    def loop_word(self):
        return self.kp | (self.ki << 8) | (self.loop_open << 16)

    @property
    def control_word(self):
        return 1 | (self.rate_track << RATE_TRACK_BIT)

    def settings(self):
        settings = IntervalSettings.from_registers(self.format_word, self.loop_word, self.freq,
                                                   self.seed)
        settings.rate_track = self.rate_track
        return settings

    def changed(self):
        """The slot after its mid-traffic write of FORMAT, LOOP and FREQ."""
        _, values = self.change
        slot = copy.copy(self)
        for key, value in values.items():
            setattr(slot, key, value & 0xFFFF if key == "freq" else value)
        slot.change = None
        return slot

    def settings_at(self, chip):
        """Settings that an interval starting at stream chip `chip` samples."""
        if self.change and chip >= self.change[0] * INTERVAL_CHIPS:
            return self.changed().settings()
        return self.settings()


def limit_for(intervals):
    """Chips up to the end of the pilot field of interval `intervals`."""
    return intervals * INTERVAL_CHIPS + PILOT_CHIPS


EXACT = MODE_USED
LOSSY = MODE_USED | MODE_LOSS_ALLOWED | MODE_LOSS_REQUIRED
RECOVER = LOSSY | MODE_RECOVERY

# Framing errors that the testbench puts on a port: (chip, marker).
PILOT_FAULT = 0
SLOT_FAULT = 1

# Gain steps written in mid-traffic, applying from interval 3.
STEP = 3

# Stalls of the FEC ports: the chip of the stalled slice's channelizer port
# at which each starts, and its length in cycles. The late start puts the
# read of interval 20 about 4,230 chips behind its first data chip, between
# the ring margin (4,032) and the arrival of the estimate that drops it whole
# (about 4,440). The far-behind stall starts the read of interval 9 near
# chip 24,340 of the acquisition, inside interval 16.
CATCH_UP_STALL = 7700
CATCH_UP_CYCLES = 500
LATE_START_STALL = 32350
LATE_START_CYCLES = 1420
FAR_BEHIND_STALL = 15200
FAR_BEHIND_CYCLES = 8850

# Stalls from the read of interval 1, with the reader 2,952 chips behind the
# writer. The 31,000-cycle stall leaves it 33,952 chips behind, beyond a
# 16-bit signed distance. The 200,000-cycle stall outlasts 126 pilot fields
# (an 8-bit count) and leaves the distance at 6,344 modulo 2^16, so that a
# wrapped distance still marks the words lost. The 10,600-cycle stall starts
# the read of interval 2 after the first pilot chip of interval 10, more than
# eight intervals late.
MISS_STALL = 4600
LONG_STALL_CYCLES = 31000
VERY_LONG_STALL_CYCLES = 200000
LATE_SETTINGS_CYCLES = 10600

# Runs that the RTL fails, listed with their reasons in known_misses.txt for
# tools/run_known_misses.py and kept out of design.json. None at present:
# long_stall, very_long_stall and late_settings moved to design.json with the
# sequencer change that fixed them.
KNOWN_MISSES = {}

RUNS = {
    # six slices on distinct ports, full rate, both FEC ports ready; loop
    # gains, NCO offset and output scaling stepped in mid-traffic
    "workload": dict(
        rate=[FULL_RATE] * PORTS, limit=limit_for(7),
        phases=[{0: Slot(6, 0, freq=1,
                         change=(STEP, dict(kp=7, ki=11, freq=2, out_shift=9, w_shift=16))),
                 1: Slot(1, 1, kp=6, ki=11, change=(STEP, dict(kp=5, ki=10, freq=-1, w_shift=16))),
                 2: Slot(0, 0, freq=-2, change=(STEP, dict(kp=7, freq=-3, out_shift=6, w_shift=16))),
                 3: Slot(5, 1, change=(STEP, dict(ki=10, freq=1, out_shift=10, w_shift=17))),
                 4: Slot(2, 0, kp=7, ki=10, change=(STEP, dict(kp=6, ki=9, freq=4, w_shift=16))),
                 5: Slot(3, 1, freq=3, change=(STEP, dict(kp=7, freq=2, out_shift=7, w_shift=16)))}]),
    # three slices per FEC port at SF 2: inside the table at 500 Mchip/s,
    # outside it at 900 Mchip/s; framing errors and saturated outputs
    "overrun": dict(
        rate=[HALF_RATE, HALF_RATE] + [FULL_RATE] * 6, limit=limit_for(7),
        faults={0: (100, PILOT_FAULT), 1: (40, SLOT_FAULT)},
        phases=[{1: Slot(0, 0, out_shift=5, w_shift=10, kp=1, ki=6),
                 2: Slot(1, 0, out_shift=5, w_shift=10, loop_open=1),
                 3: Slot(0, 0, code=3, freq=-1, out_shift=5, w_shift=10, kp=0, ki=5),
                 0: Slot(2, 1, sf=2, mode=LOSSY, kp=2, ki=7), 4: Slot(3, 1, sf=2, mode=LOSSY),
                 5: Slot(4, 1, sf=2, mode=LOSSY)}]),
    # one stream through four slices enabled in mid-superframe: alone and
    # ready, shared three ways with random fec_ready
    "ready": dict(
        rate=[HALF_RATE] * PORTS, limit=limit_for(8),
        phases=[{s: Slot(2, 0 if s == 0 else 1, freq=2, kp=6, ki=10, acquire_frame=1)
                 for s in range(4)}]),
    # both fec_ready held low for 5,000 cycles; slice 5 writes SEED 0 for a
    # carrier seeded with 1
    "backpressure": dict(
        rate=[HALF_RATE] * PORTS, limit=limit_for(8),
        phases=[{1: Slot(2, 0, mode=RECOVER), 2: Slot(3, 0, mode=RECOVER),
                 3: Slot(4, 0, mode=RECOVER), 0: Slot(5, 1, mode=RECOVER),
                 4: Slot(6, 1, mode=RECOVER), 5: Slot(7, 1, seed=0, mode=RECOVER)}]),
    # slice 3 moved to another channelizer port in mid-traffic, slices 4 and
    # 5 disabled and enabled again with saturating output scaling; before
    # that, slices 4 and 5 meet a framing error and acquire again
    "reassign": dict(
        rate=[FULL_RATE] * PORTS, limit=limit_for(10),
        faults={1: (100, PILOT_FAULT), 3: (40, SLOT_FAULT)},
        phases=[{0: Slot(0, 0), 1: Slot(2, 0, freq=-1), 2: Slot(4, 0, freq=3, loop_open=1),
                 3: Slot(5, 1), 4: Slot(1, 1, out_shift=5, w_shift=10, kp=1),
                 5: Slot(3, 0, sf=16, out_shift=6, w_shift=11, freq=-2, ki=4)},
                {3: Slot(6, 1, freq=2, kp=7, ki=11, acquire_frame=3),
                 4: Slot(1, 1, kp=4, ki=9, out_shift=5, w_shift=10, acquire_frame=3),
                 5: Slot(3, 0, sf=16, freq=-5, out_shift=6, w_shift=11, acquire_frame=3)}]),
    # each reset alone in mid-traffic, with SF 2 symbols on the spine
    "resets": dict(
        rate=[FULL_RATE] * PORTS, limit=limit_for(10), faults={0: (40, SLOT_FAULT)},
        phases=[{0: Slot(0, 0), 1: Slot(1, 1), 2: Slot(2, 1), 3: Slot(3, 0), 4: Slot(5, 1)},
                {0: Slot(7, 0, acquire_frame=3), 1: Slot(5, 0, acquire_frame=3),
                 2: Slot(6, 1, freq=2, acquire_frame=3), 3: Slot(4, 1, freq=-3, acquire_frame=3),
                 4: Slot(3, 1, kp=5, acquire_frame=3), 5: Slot(2, 0, ki=9, acquire_frame=3)}]),
    # streams into disabled slices, then resets at minimum length across
    # register transfers
    "reset_sweep": dict(rate=[FULL_RATE] * PORTS, limit=limit_for(5), phases=[]),
    # register map, strobes and AHB protocol, no traffic
    "registers": dict(rate=[FULL_RATE] * PORTS, limit=0, phases=[]),
    # Two stalls, one on each FEC port (the sign-off bench takes 12 runs).
    # Slice 2 alone on FEC port 0 at full rate, stalled without loss in the
    # read of interval 3, so that interval 4 is read right behind it with new
    # output scaling and loop gains. Slice 5 alone on FEC port 1 for 25
    # intervals of SF 4, stalled near the end of the read of interval 19, so
    # that interval 20 starts past the ring margin with its taps still held,
    # after more than 32,768 chips.
    "short_stalls": dict(
        rate=[FULL_RATE] * PORTS, limit=limit_for(25), wrap=5 * FRAME_CHIPS,
        stalls=[(0, 0, CATCH_UP_STALL, CATCH_UP_CYCLES), (1, 3, LATE_START_STALL, LATE_START_CYCLES)],
        phases=[{2: Slot(0, 0, change=(4, dict(out_shift=9, w_shift=14, kp=6, ki=10))),
                 5: Slot(3, 1, mode=RECOVER, restart_from=17)}]),
    # slice 4 alone on FEC port 1, stalled from the read of interval 8 into
    # interval 16, with SF 4 changed to SF 8 from interval 13, so that the
    # read of interval 9 starts seven intervals behind and still takes SF 4
    "far_behind": dict(
        rate=[FULL_RATE] * PORTS, limit=limit_for(21), wrap=5 * FRAME_CHIPS,
        stalls=[(1, 2, FAR_BEHIND_STALL, FAR_BEHIND_CYCLES)],
        phases=[{4: Slot(2, 1, mode=RECOVER, restart_from=7, change=(13, dict(sf=8)))}]),
    # Two stalls from chip 4,600 of port 6, one on each FEC port. Slice 2
    # alone on FEC port 0 at SF 16, stalled for 31,000 cycles in the read of
    # interval 1, which must end in zero symbols from its first lost word.
    # Slice 5 alone on FEC port 1, SF 16 changed to SF 8 from interval 10,
    # stalled for 10,600 cycles so that the dropped interval 2 is read eight
    # intervals late and still takes SF 16.
    "long_stalls": dict(
        rate=[FULL_RATE] * PORTS, limit=limit_for(27), wrap=5 * FRAME_CHIPS,
        stalls=[(0, 6, MISS_STALL, LONG_STALL_CYCLES), (1, 6, MISS_STALL, LATE_SETTINGS_CYCLES)],
        phases=[{2: Slot(6, 0, mode=RECOVER, restart_from=16),
                 5: Slot(6, 1, mode=RECOVER, restart_from=3, change=(10, dict(sf=8)))}]),
    # slice 0 alone on FEC port 0 at SF 16, stalled for 200,000 cycles, so
    # that about 145 intervals are lost before the reads catch up; slice 0
    # because its restart table runs on into those of the unused slices
    "very_long_stall": dict(
        rate=[FULL_RATE] * PORTS, limit=limit_for(153), wrap=5 * FRAME_CHIPS,
        stalls=[(0, 7, MISS_STALL, VERY_LONG_STALL_CYCLES)],
        phases=[{0: Slot(7, 0, mode=RECOVER, restart_from=140)}]),
}


# Slots that run with RATE_TRACK at 1 in the final revision, by run: the
# phase index and the slices of that phase. Every other slot keeps
# RATE_TRACK at 0, so those runs give the base revision's symbols. In
# reassign, slices 3, 4 and 5 are enabled again with the bit set after an
# acquisition without it.
RATE_TRACKED = {
    "workload": [(0, range(SLICES))],
    "resets": [(0, range(SLICES)), (1, range(SLICES))],
    "reassign": [(1, (3, 4, 5))],
    "short_stalls": [(0, (5,))],
}


def final_runs(runs):
    """The runs of the final revision: RUNS with RATE_TRACKED applied."""
    runs = copy.deepcopy(runs)
    for name, places in RATE_TRACKED.items():
        for phase_index, slices in places:
            phase = runs[name]["phases"][phase_index]
            for s in slices:
                if s in phase:
                    phase[s].rate_track = 1
    return runs


# ----------------------------------------------------------------------------
# Run configuration and expected symbols
# ----------------------------------------------------------------------------
def pack_symbol(symbol):
    return ((symbol.weight & 0x3FF) << 24) | ((symbol.q & 0xFFF) << 12) | (symbol.i & 0xFFF)


def restart_room(run, phase_index, s):
    """Restart words open to slice s of a phase. Its table runs on into the
    tables after it, up to the next one that the run uses."""
    own = SLICES * phase_index + s
    used = [SLICES * index + t for index, phase in enumerate(run["phases"]) for t in phase]
    end = min([table for table in used if table > own],
              default=(CONFIG_DEPTH - CFG_RESTART) // RESTART_WORDS)
    return RESTART_WORDS * (end - own)


def check_ports(name, run):
    """Loss-free ports must fit the supported-rate table and overrun ports
    must not. A port that loses symbols to a held fec_ready is not judged."""
    for phase in run["phases"]:
        crossbar = Crossbar()
        for s, slot in phase.items():
            crossbar.route[s] = slot.route
        for fec in (0, 1):
            slots = [phase[s] for s in crossbar.slices_on(fec) if s in phase]
            if not slots:
                continue
            rates = {tuple(run["rate"][slot.port]) for slot in slots}
            fits = all(port_fits(rate, [slot.sf for slot in slots]) for rate in rates)
            if any(slot.mode & MODE_RECOVERY for slot in slots):
                continue
            lossy = any(slot.mode & MODE_LOSS_REQUIRED for slot in slots)
            if fits == lossy:
                sys.exit("%s: FEC port %d %s the supported table" %
                         (name, fec, "fits" if lossy else "exceeds"))


def check_merge(name, run, model):
    """One interval of every loss-free FEC port drains within the interval."""
    for phase in run["phases"]:
        for fec in (0, 1):
            slots = {s: slot for s, slot in phase.items() if slot.fec == fec}
            if not slots or any(slot.mode & MODE_LOSS_REQUIRED for slot in slots.values()):
                continue
            arrivals = {s: [slot.sf * (m + 1) for m in range(DATA_CHIPS // slot.sf)]
                        for s, slot in slots.items()}
            interval = max(INTERVAL_CHIPS * d / n
                           for n, d in (run["rate"][slot.port] for slot in slots.values()))
            transfers, _ = FecMerge(slots.keys()).run(arrivals, cycles=int(interval))
            if len(transfers) != sum(len(times) for times in arrivals.values()):
                sys.exit("%s: FEC port %d cannot carry one interval in time" % (name, fec))


def build_run(name, run, streams, model, taps):
    cfg = [0] * CONFIG_DEPTH
    cfg[0] = MAGIC
    cfg[CFG_TAPS] = taps
    cfg[CFG_FRAME] = FRAME_CHIPS
    wrap = run.get("wrap", 0)
    if wrap % FRAME_CHIPS or wrap > STREAM_INTERVALS * INTERVAL_CHIPS:
        sys.exit("%s: streams must repeat at a superframe start inside them" % name)
    if not wrap and run["limit"] > STREAM_INTERVALS * INTERVAL_CHIPS:
        sys.exit("%s: chip limit beyond the streams" % name)
    for port in range(PORTS):
        numerator, denominator = run["rate"][port]
        cfg[CFG_RATE + port] = numerator | (denominator << 8)
        cfg[CFG_LIMIT + port] = run["limit"]
    port_streams = [list(stream) for stream in streams]

    # Long runs repeat every stream from its start, which carries a slot
    # marker, so the slices see one unbroken superframe sequence.
    if wrap:
        cfg[CFG_WRAP] = wrap
        port_streams = [[stream[c % wrap] for c in range(run["limit"])]
                        for stream in port_streams]

    stalls = run.get("stalls", [])
    if len(stalls) > STALL_LIMIT:
        sys.exit("%s: more than %d stalls" % (name, STALL_LIMIT))
    for index, (fec, port, chip, cycles) in enumerate(stalls):
        entry = CFG_STALL + STALL_WORDS * index
        cfg[entry] = (1 << 31) | (fec << 8) | port
        cfg[entry + 1] = chip
        cfg[entry + 2] = cycles

    for port, (chip, marker) in run.get("faults", {}).items():
        chip_i, chip_q, pilot, slot = port_streams[port][chip]
        if marker == PILOT_FAULT:
            port_streams[port][chip] = (chip_i, chip_q, 1 - pilot, slot)
        else:
            port_streams[port][chip] = (chip_i, chip_q, pilot, 1)
        cfg[CFG_FAULT + port] = (1 << 31) | (marker << 30) | chip
    registers = RegisterMap(taps)
    for word in range(16):
        cfg[CFG_RESET + word] = registers.access(slice_address(0, word), False, 2).rdata
    slowest = max(d / n for n, d in run["rate"])
    cfg[CFG_WATCHDOG] = int((run["limit"] * slowest + 20000) * 1.2 + 60000)

    expect = []
    blocks = {}
    crossbar = Crossbar()
    for phase_index, phase in enumerate(run["phases"]):
        for s, slot in phase.items():
            crossbar.route[s] = slot.route
            stream = port_streams[crossbar.port(s)]
            record = CFG_RECORD + RECORD_WORDS * (SLICES * phase_index + s)
            restart = CFG_RESTART + RESTART_WORDS * (SLICES * phase_index + s)
            chips, per_interval, errors = model.acquire(stream, slot.acquire, run["limit"],
                                                        slot.settings_at)
            intervals = model.readable(chips)
            if len(intervals) > restart_room(run, phase_index, s):
                sys.exit("%s: too many intervals" % name)
            if record + RECORD_WORDS > CFG_STALL or restart + RESTART_WORDS > CONFIG_DEPTH:
                sys.exit("%s: too many phases" % name)
            if slot.change and "sf" in slot.change[1] and slot.port in run.get("faults", {}):
                sys.exit("%s: a change of SF needs an acquisition without framing errors" % name)
            # The top model reads every interval with its own sampled settings,
            # which the slice's store of eight runs gives only while it never
            # fills, so an acquisition may change its settings at most seven times.
            changes = sum(not later.same_read(earlier)
                          for earlier, later in zip(per_interval, per_interval[1:]))
            if changes >= SETTINGS_ENTRIES:
                sys.exit("%s: slice %d changes its settings %d times, which can fill the "
                         "settings store" % (name, s, changes))
            starts = [0]
            if slot.mode & MODE_LOSS_ALLOWED:
                starts += range(max(1, slot.restart_from), len(intervals))
            for first in starts:
                key = (slot.port, run.get("faults", {}).get(slot.port),
                       slot.acquire, slot.format_word, slot.loop_word, slot.freq, slot.seed,
                       slot.rate_track, repr(slot.change), first)
                if key not in blocks:
                    symbols = model.symbols(chips, per_interval, first)
                    if any(sym.i == 0 and sym.q == 0 and sym.weight == 0 for sym in symbols):
                        sys.exit("%s: slice %d has a zero symbol, which reads as a loss" %
                                 (name, s))
                    blocks[key] = len(expect)
                    expect.extend(pack_symbol(sym) for sym in symbols)
                cfg[restart + first] = blocks[key]
            cfg[record + REC_USED] = slot.mode
            cfg[record + REC_ROUTE] = slot.route
            cfg[record + REC_CONTROL] = slot.control_word
            cfg[record + REC_FORMAT] = slot.format_word
            cfg[record + REC_LOOP] = slot.loop_word
            cfg[record + REC_FREQ] = slot.freq
            cfg[record + REC_SEED] = slot.seed
            cfg[record + REC_INTERVALS] = len(intervals)
            cfg[record + REC_PER_INTERVAL] = DATA_CHIPS // slot.sf
            cfg[record + REC_SF] = slot.sf
            cfg[record + REC_ACQUIRE] = slot.acquire
            cfg[record + REC_FRAME_ERRORS] = errors
            if slot.change:
                changed = slot.changed()
                cfg[record + REC_CHANGE_AT] = slot.change[0] * INTERVAL_CHIPS
                cfg[record + REC_NEW_FORMAT] = changed.format_word
                cfg[record + REC_NEW_LOOP] = changed.loop_word
                cfg[record + REC_NEW_FREQ] = changed.freq
    return cfg, expect


# ----------------------------------------------------------------------------
# Register and AHB protocol transfers
# ----------------------------------------------------------------------------
class Vectors:
    """AHB transfers checked against the register-map model."""

    def __init__(self, taps, rng):
        self.map = RegisterMap(taps)
        self.rng = rng
        self.words = []

    def upper(self):
        return self.rng.getrandbits(19) << 13

    def transfer(self, address, write=False, size=2, wdata=0, idle=0, check=True):
        response = self.map.access(address, write, size, wdata)
        control = (VEC_WRITE if write else 0) | (size << 1) | VEC_SELECT | (2 << 7)
        control |= (idle & 0x7F) << 9
        if response.error:
            control |= VEC_ERROR
        elif not write and check:
            control |= VEC_CHECK
        if (address & 0x1FFC) == AHB_STATUS_ADDRESS and not response.error:
            control |= VEC_NO_WAIT
        if response.crossing and not response.error:
            control |= VEC_WAIT
        self.words += [control, self.upper() | address, wdata & 0xFFFF_FFFF,
                       response.rdata & 0xFFFF_FFFF]

    def ignored(self, address, write, wdata, trans=0, select=True, other_waits=0):
        """A transfer that the slave must not take (IDLE, BUSY or not selected)."""
        control = (VEC_WRITE if write else 0) | (2 << 1) | ((trans & 3) << 7)
        if select:
            control |= VEC_SELECT | VEC_NO_WAIT
        control |= (other_waits & 0xFF) << 16
        self.words += [control, self.upper() | address, wdata, 0]

    def end(self):
        self.words += [VEC_END, 0, 0, 0]


def slice_address(s, word):
    return SLICE_WINDOW * s + 4 * word


def top_address(word):
    return TOP_BASE + 4 * word


def lanes(value, size, offset, fill):
    """Write data with the active lanes from value and the rest from fill."""
    width = 8 << size
    mask = ((1 << width) - 1) << (8 * offset)
    return (fill & ~mask & 0xFFFF_FFFF) | ((value << (8 * offset)) & mask)


def copied(value, size):
    width = 8 << size
    word = 0
    for shift in range(0, 32, width):
        word |= (value & ((1 << width) - 1)) << shift
    return word


def register_vectors(taps):
    v = Vectors(taps, random.Random(7))
    rw = [0x00, 0x01, 0x02, 0x03, 0x04]
    listed = rw + [0x08, 0x09, 0x0A, 0x0F]

    # reset values
    v.transfer(AHB_STATUS_ADDRESS)
    v.transfer(top_address(7))
    v.transfer(top_address(6))
    for s in range(SLICES):
        v.transfer(top_address(s))
        for word in listed + [0x05, 0x0B, 0x10, 0xFF]:
            v.transfer(slice_address(s, word))
    v.transfer(top_address(0x08))
    v.transfer(top_address(0xFF))

    # word writes of all ones and all zeros
    for s in range(SLICES):
        for word in rw[1:]:
            v.transfer(slice_address(s, word), True, 2, 0xFFFF_FFFF)
            v.transfer(slice_address(s, word))
    for s in range(SLICES):
        for word in rw[1:]:
            v.transfer(slice_address(s, word), True, 2, 0x5A5A_0000 | (s << 4) | word)
        v.transfer(slice_address(s, 0x05), True, 2, 0xFFFF_FFFF)
        v.transfer(slice_address(s, 0x05))

    # byte and halfword writes, copied and all-ones inactive lanes
    for s in range(SLICES):
        for word in rw[1:]:
            for offset in range(4):
                value = v.rng.getrandbits(8)
                fill = copied(value, 0) if (offset + s) % 2 == 0 else 0xFFFF_FFFF
                v.transfer(slice_address(s, word) + offset, True, 0, lanes(value, 0, offset, fill))
                v.transfer(slice_address(s, word))
            for offset in (0, 2):
                value = v.rng.getrandbits(16)
                fill = copied(value, 1) if (offset // 2 + s + word) % 2 else 0xFFFF_FFFF
                v.transfer(slice_address(s, word) + offset, True, 1, lanes(value, 1, offset, fill))
                v.transfer(slice_address(s, word))
            for offset in range(4):
                v.transfer(slice_address(s, word) + offset, size=0)
            v.transfer(slice_address(s, word) + 2, size=1)

    # strobes on CONTROL and the top's copy of ENABLE
    for s in range(SLICES):
        control = slice_address(s, 0)
        route = top_address(s)
        other = (s + 3) % 8
        v.transfer(control + 1, True, 0, copied(0x01, 0))
        v.transfer(control)
        v.transfer(slice_address(s, 0x08))
        v.transfer(route, True, 2, other | 0x100)
        v.transfer(route)
        v.transfer(control, True, 0, copied(0x01, 0), idle=1)
        v.transfer(slice_address(s, 0x08))
        v.transfer(route, True, 2, default_route(s))
        v.transfer(route + 1, True, 0, 0xFFFF_FFFF)
        v.transfer(route)
        v.transfer(control + 2, True, 1, lanes(0, 1, 2, 0xFFFF_FFFF))
        v.transfer(control, True, 1, lanes(0x0100, 1, 0, 0xFFFF_FFFF))
        v.transfer(control)
        v.transfer(slice_address(s, 0x08))
        v.transfer(route, True, 0, lanes(0x02, 0, 0, 0xFFFF_FFFF))
        v.transfer(route + 1, True, 0, lanes(0x01, 0, 1, 0xFFFF_FFFF))
        v.transfer(route)
        v.transfer(route, True, 2, default_route(s))
        v.transfer(route)

    # read-only and write-clear registers
    for s in range(SLICES):
        for word in (0x08, 0x09, 0x0A, 0x0F):
            v.transfer(slice_address(s, word), True, 2, 0xFFFF_FFFF)
            v.transfer(slice_address(s, word))
    v.transfer(top_address(6), True, 2, 0)
    v.transfer(top_address(7), True, 2, 0)
    v.transfer(top_address(6))
    v.transfer(top_address(7))

    # ERROR responses, then proof that nothing was written
    target = slice_address(2, 0x03)
    v.transfer(target, True, 2, 0x0000_1234)
    for offset in (1, 2, 3):
        v.transfer(target + offset, True, 2, 0xFFFF_FFFF)
    v.transfer(target + 1, True, 1, 0xFFFF_FFFF)
    v.transfer(target + 3, True, 1, 0xFFFF_FFFF)
    for size in range(3, 8):
        v.transfer(target, True, size, 0xFFFF_FFFF)
        v.transfer(target, False, size)
    v.transfer(target)
    v.transfer(top_address(1) + 2, True, 2, 0x0000_0005)
    v.transfer(top_address(1) + 1, True, 1, 0x0000_0005)
    v.transfer(top_address(1))
    for address in (0x1C04, 0x1C08, 0x1D00, 0x1FFC, 0x1C05, 0x1E02):
        size = 0 if address & 1 else (1 if address & 2 else 2)
        v.transfer(address, False, size)
        v.transfer(address, True, size, 0xFFFF_FFFF)
    v.transfer(AHB_STATUS_ADDRESS + 1, size=0)
    v.transfer(AHB_STATUS_ADDRESS, size=1)
    v.transfer(AHB_STATUS_ADDRESS + 2, size=1)

    # writes to AHB_STATUS are ignored with OKAY
    v.transfer(AHB_STATUS_ADDRESS, True, 2, 0x0000_0000)
    v.transfer(AHB_STATUS_ADDRESS)
    v.transfer(AHB_STATUS_ADDRESS, True, 2, 0xFFFF_FFFE)
    v.transfer(AHB_STATUS_ADDRESS + 3, True, 0, 0xFFFF_FFFF)
    v.transfer(AHB_STATUS_ADDRESS + 2, True, 1, 0xFFFF_FFFF)
    v.transfer(AHB_STATUS_ADDRESS)
    v.transfer(AHB_STATUS_ADDRESS + 1, True, 1, 0xFFFF_FFFF)

    # IDLE, BUSY and deselected transfers are not taken
    v.transfer(target, True, 2, 0x0000_0ABC)
    v.ignored(target, True, 0x0000_1111, trans=0)
    v.ignored(target, True, 0x0000_2222, trans=1)
    v.ignored(target, True, 0x0000_3333, trans=2, select=False, other_waits=0)
    v.ignored(target, True, 0x0000_4444, trans=3, select=False, other_waits=2)
    v.transfer(target)
    v.transfer(AHB_STATUS_ADDRESS)
    v.ignored(target, False, 0, trans=0)
    v.transfer(AHB_STATUS_ADDRESS)

    # a transfer held while another slave inserts wait states
    v.ignored(top_address(6), True, 0xFFFF_FFFF, trans=2, select=False, other_waits=3)
    v.transfer(target, True, 2, 0x0000_0777)
    v.ignored(top_address(6), True, 0xFFFF_FFFF, trans=2, select=False, other_waits=1)
    v.transfer(target)
    v.ignored(top_address(6), False, 0, trans=2, select=False, other_waits=4)
    v.transfer(AHB_STATUS_ADDRESS)

    # back to back across slices, the top and AHB_STATUS
    for step in range(24):
        s = step % SLICES
        value = v.rng.getrandbits(16)
        v.transfer(slice_address(s, 0x03), True, 2, value)
        v.transfer(AHB_STATUS_ADDRESS)
        v.transfer(slice_address((s + 1) % SLICES, 0x03))
        v.transfer(slice_address(s, 0x03), size=1)
        v.transfer(top_address(7))
    v.end()
    return v.words


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
HEADER = "// Generated by model/gen_top_cases.py. Do not edit.\n"


def write_hex(path, values, digits, chunks=None):
    with open(path, "w") as handle:
        handle.write(HEADER)
        if chunks:
            for address, block in chunks:
                handle.write("@%x\n" % address)
                handle.write("".join("%0*x\n" % (digits, value) for value in block))
        else:
            handle.write("".join("%0*x\n" % (digits, value) for value in values))


def rtl_taps():
    path = os.path.join(ROOT, "rtl", "slice", "dsc_slice.sv")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError:
        return 4
    match = re.search(r"INTERP_TAPS\s*=\s*(\d+)", text)
    return int(match.group(1)) if match else 4


def write_cases(out, taps, runs):
    os.makedirs(out, exist_ok=True)
    streams = make_streams()
    chunks = []
    for port, chips in enumerate(streams):
        words = [((slot & 1) << 18) | ((pilot & 1) << 17) | ((q & 0xFF) << 8) | (i & 0xFF)
                 for i, q, pilot, slot in chips]
        chunks.append((port * CHIP_DEPTH, words))
    write_hex(os.path.join(out, "chips.hex"), None, 5, chunks)

    model = TopModel(taps)
    for name, run in runs.items():
        check_ports(name, run)
        check_merge(name, run, model)
        cfg, expect = build_run(name, run, streams, model, taps)
        if len(expect) > EXPECT_DEPTH:
            sys.exit("%s: %d expected symbols exceed the testbench memory" % (name, len(expect)))
        write_hex(os.path.join(out, name + ".cfg.hex"), cfg, 8)
        write_hex(os.path.join(out, name + ".exp.hex"), expect or [0], 9)
        print("%-12s %6d symbols" % (name, len(expect)))

    with open(os.path.join(out, "known_misses.txt"), "w") as handle:
        handle.write(HEADER.replace("//", "#"))
        for name, reason in KNOWN_MISSES.items():
            handle.write("%-18s%s\n" % (name, reason))

    vectors = register_vectors(taps)
    if len(vectors) > VECTOR_DEPTH:
        sys.exit("registers: %d vector words exceed the testbench memory" % len(vectors))
    write_hex(os.path.join(out, "registers.vec.hex"), vectors, 8)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=None,
                        help="INTERP_TAPS of the slice, default from the RTL")
    parser.add_argument("--out", default=None,
                        help="default tests/cases/top or top_final, with _1_1 for release 1.1")
    parser.add_argument("--revision", choices=["base", "final"], default="base")
    parser.add_argument("--release", choices=RELEASES, default=RELEASES[0])
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    args = parser.parse_args()
    taps = args.taps or rtl_taps()
    global HEADER
    runs = RUNS
    registers, model = SliceRegisters, SliceModel
    folder = OUT
    options = ""
    if args.revision == "final":
        registers, model = FinalRegisters, FinalSliceModel
        runs = final_runs(RUNS)
        folder += "_final"
    if args.release != RELEASES[0]:
        options = " --revision final" if args.revision == "final" else ""
        options += " --release " + args.release
        folder += "_" + args.release.replace(".", "_")
        HEADER = "// Generated by model/gen_top_cases.py%s. Do not edit.\n" % options
    RegisterMap.slice_registers = partial(registers, release=args.release)
    TopModel.slice_class = partial(model, release=args.release)
    args.out = args.out or folder
    if not args.check:
        write_cases(args.out, taps, runs)
        return
    with tempfile.TemporaryDirectory() as scratch:
        write_cases(scratch, taps, runs)
        names = sorted(os.listdir(scratch))
        match, mismatch, errors = filecmp.cmpfiles(scratch, args.out, names, shallow=False)
        stale = sorted(set(os.listdir(args.out)) - set(names)) if os.path.isdir(args.out) else []
        for name in mismatch + errors + stale:
            print("differs: %s" % os.path.join(args.out, name))
        print("%d passed, %d failed" % (len(match), len(mismatch) + len(errors) + len(stale)))
        if mismatch or errors or stale:
            sys.exit(1)


if __name__ == "__main__":
    main()
