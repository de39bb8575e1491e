# ============================================================================
# dsc_slice_model.py : bit-exact reference model of the slice
# ============================================================================
"""Bit-exact model of the slice function, specification section 3.

SliceModel gives the soft symbols of one acquisition from its accepted
chips, the settings of each interval and the losses of the read-back.
ReadScheduler predicts those losses, and the settings that each read takes
from the bounded store of SettingsStore, from a cycle-level timeline.
SliceRegisters holds the register file of interface section 2.4.
"""

import os
import sys
from dataclasses import dataclass, field, replace

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools"))
from gen_tables import interp_differences, sine_table  # noqa: E402

# ----------------------------------------------------------------------------
# Framing constants
# ----------------------------------------------------------------------------
INTERVAL_CHIPS = 1476
PILOT_CHIPS = 36
DATA_CHIPS = 1440
WORD_CHIPS = 4
RING_CHIPS = 4096
RING_MARGIN = 64
STORE_DEPTH = 4
SETTINGS_ENTRIES = 8
LOOP_DELAY = 11
CREDIT_MAX = 16


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sat12(value):
    return sat(value, 12)


def sat16(value):
    return sat(value, 16)


def neg8(value):
    return 127 if value == -128 else -value


def sgn(value):
    return 1 if value >= 0 else -1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def tap_split(taps):
    ahead = taps // 2
    return ahead, taps - 1 - ahead


# ----------------------------------------------------------------------------
# Descrambler
# ----------------------------------------------------------------------------
def _bit(value, index):
    return (value >> index) & 1


class GoldSequence:
    """Two 18-bit registers giving one scrambling value R (0 to 3) per chip."""

    def __init__(self, seed=1):
        seed &= (1 << 18) - 1
        self.x = seed if seed else 1
        self.y = (1 << 18) - 1

    def next(self):
        x, y = self.x, self.y
        a = _bit(x, 0) ^ _bit(y, 0)
        b = (_bit(x, 4) ^ _bit(x, 6) ^ _bit(x, 15) ^ _bit(y, 5) ^ _bit(y, 6) ^ _bit(y, 8)
             ^ _bit(y, 9) ^ _bit(y, 10) ^ _bit(y, 11) ^ _bit(y, 12) ^ _bit(y, 13)
             ^ _bit(y, 14) ^ _bit(y, 15))
        self.x = (x >> 1) | ((_bit(x, 0) ^ _bit(x, 7)) << 17)
        self.y = (y >> 1) | ((_bit(y, 0) ^ _bit(y, 5) ^ _bit(y, 7) ^ _bit(y, 10)) << 17)
        return 2 * b + a


def descramble(chip_i, chip_q, rotation):
    if rotation == 0:
        return chip_i, chip_q
    if rotation == 1:
        return chip_q, neg8(chip_i)
    if rotation == 2:
        return neg8(chip_i), neg8(chip_q)
    return neg8(chip_q), chip_i


# ----------------------------------------------------------------------------
# Interval settings and registers
# ----------------------------------------------------------------------------
@dataclass
class IntervalSettings:
    sf_sel: int = 0
    code: int = 0
    out_shift: int = 0
    w_shift: int = 0
    kp_shift: int = 3
    ki_shift: int = 8
    loop_open: int = 0
    freq: int = 0
    seed: int = 1
    rate_track: int = 0
    kr_shift: int = 16

    @property
    def sf(self):
        return 2 << self.sf_sel

    @classmethod
    def from_registers(cls, format_word, loop_word, freq_word, seed_word=1):
        return cls(sf_sel=format_word & 3,
                   code=(format_word >> 4) & 7,
                   out_shift=(format_word >> 8) & 15,
                   w_shift=(format_word >> 16) & 31,
                   kp_shift=loop_word & 15,
                   ki_shift=(loop_word >> 8) & 15,
                   loop_open=(loop_word >> 16) & 1,
                   freq=signed(freq_word, 16),
                   seed=seed_word & 0x3FFFF)

    def same_read(self, other):
        """Equal in everything sampled for the read, SEED aside. KR_SHIFT is
        compared only where one of the two has RATE_TRACK set."""
        if not self.rate_track and not other.rate_track:
            other = replace(other, kr_shift=self.kr_shift)
        return replace(self, seed=0) == replace(other, seed=0)


REG_CONTROL = 0x00
REG_FORMAT = 0x01
REG_LOOP = 0x02
REG_FREQ = 0x03
REG_SEED = 0x04
REG_STATUS = 0x08
REG_DROPS = 0x09
REG_INTERVALS = 0x0A
REG_ID = 0x0F

# Release 1.1 rounds the integral path of the loop and reads 1 in ID.MINOR.
RELEASES = ("1.0", "1.1")
ID_MINOR_SHIFT = 16

WRITABLE_MASK = {
    REG_CONTROL: 0x0000_0101,
    REG_FORMAT: 0x001F_0F73,
    REG_LOOP: 0x0001_0F0F,
    REG_FREQ: 0x0000_FFFF,
    REG_SEED: 0x0003_FFFF,
}


def strobe_mask(strobe):
    mask = 0
    for lane in range(4):
        if (strobe >> lane) & 1:
            mask |= 0xFF << (8 * lane)
    return mask


class SliceRegisters:
    """Read-write fields and reset values, without the status side effects."""

    def __init__(self, taps=4, release="1.0"):
        if release not in RELEASES:
            raise ValueError(f"release must be one of {RELEASES}")
        self.taps = taps
        self.minor = RELEASES.index(release)
        self.reset()

    def reset(self):
        self.words = {REG_CONTROL: 0, REG_FORMAT: 0, REG_LOOP: 0x0000_0803,
                      REG_FREQ: 0, REG_SEED: 1}

    def write(self, address, strobe, data):
        if address not in WRITABLE_MASK:
            return
        mask = strobe_mask(strobe) & WRITABLE_MASK[address]
        self.words[address] = (self.words[address] & ~mask) | (data & mask)

    def read(self, address):
        if address in self.words:
            return self.words[address]
        if address == REG_ID:
            return (self.minor << ID_MINOR_SHIFT) | 0x0100 | self.taps
        return 0

    def settings(self):
        return IntervalSettings.from_registers(self.words[REG_FORMAT], self.words[REG_LOOP],
                                               self.words[REG_FREQ], self.words[REG_SEED])


# ----------------------------------------------------------------------------
# Soft-symbol model
# ----------------------------------------------------------------------------
@dataclass
class Symbol:
    i: int
    q: int
    weight: int
    interval: int
    index: int
    lost: bool = False


@dataclass
class LoopState:
    theta: int = 0
    integrator: int = 0
    correction: int = 0
    chip: int = 0
    pending: list = field(default_factory=list)


class SliceModel:
    """Soft symbols of one acquisition.

    chips holds the accepted chips (i, q, slot) from chip 0 of the
    acquisition, which carries the slot marker. settings[j] holds the
    IntervalSettings that interval j is read with. They are those sampled at
    its first pilot chip unless the settings store was full, and the seed is
    always the sampled one, used when interval j starts a superframe. losses
    maps an interval to the data chip of its first lost word, 0 for an
    interval dropped in whole. An interval listed there counts as lossy for
    the loop clear even where its first lost chip is given as 1,440, which a
    window of possible first lost words can reach.
    """

    def __init__(self, taps=4, release="1.0"):
        if taps not in (2, 3, 4):
            raise ValueError("taps must be 2, 3 or 4")
        if release not in RELEASES:
            raise ValueError(f"release must be one of {RELEASES}")
        self.taps = taps
        self.release = release
        self.ahead, self.behind = tap_split(taps)
        self.sine = sine_table()
        self.coefficients = self._coefficient_table()

    def _coefficient_table(self):
        table = []
        for row in interp_differences(self.taps):
            a0, a1, a2, a3 = row
            values = []
            for _ in range(DATA_CHIPS):
                values.append(a0 >> 30)
                a0, a1, a2 = a0 + a1, a1 + a2, a2 + a3
            table.append(values)
        return table

    # descrambling and correlation
    def descramble_chips(self, chips, settings):
        out = []
        gold = None
        for c, (chip_i, chip_q, slot) in enumerate(chips):
            if c % INTERVAL_CHIPS == 0 and (slot or c == 0):
                gold = GoldSequence(settings[c // INTERVAL_CHIPS].seed)
            out.append(descramble(chip_i, chip_q, gold.next()))
        return out

    @staticmethod
    def estimates(dchips):
        result = []
        for j in range(len(dchips) // INTERVAL_CHIPS + 1):
            start = j * INTERVAL_CHIPS
            if start + PILOT_CHIPS > len(dchips):
                break
            pilot = dchips[start:start + PILOT_CHIPS]
            sum_i = sum(d_i + d_q for d_i, d_q in pilot)
            sum_q = sum(d_q - d_i for d_i, d_q in pilot)
            result.append((sat12(sum_i >> 2), sat12(sum_q >> 2)))
        return result

    def readable_intervals(self, chip_count):
        complete = 0
        while (complete * INTERVAL_CHIPS + PILOT_CHIPS) <= chip_count:
            complete += 1
        return list(range(self.behind, complete - self.ahead))

    def integral_step(self, error, shift):
        """Release 1.0 takes the floor of the scaled error into I, which
        biases I by about -1/2 a symbol. Release 1.1 rounds it."""
        if self.release == "1.0":
            return error >> shift
        return rounded_shift(error, shift)

    def scaled_error(self, error, shift):
        """Proportional term. Release 1.0 takes the floor, whose standing
        error J sums with RATE_TRACK at 1. Release 1.1 rounds it."""
        if self.release == "1.0":
            return error >> shift
        return rounded_shift(error, shift)

    def sine_cosine(self, theta):
        i8 = (theta >> 8) & 0xFF
        quadrant, k = i8 >> 6, i8 & 63
        s_k, s_m = self.sine[k], self.sine[63 - k]
        if quadrant == 0:
            return s_k, s_m
        if quadrant == 1:
            return s_m, -s_k
        if quadrant == 2:
            return -s_k, -s_m
        return -s_m, s_k

    def gains(self, taps):
        result = []
        for n in range(DATA_CHIPS):
            acc_i = 0
            acc_q = 0
            for t, (e_i, e_q) in enumerate(taps):
                w = self.coefficients[t][n]
                acc_i += w * e_i
                acc_q += w * e_q
            result.append((sat12(acc_i >> 14), sat12(acc_q >> 14)))
        return result

    def run(self, chips, settings, losses=None, intervals=None):
        losses = losses or {}
        dchips = self.descramble_chips(chips, settings)
        store = self.estimates(dchips)
        if intervals is None:
            intervals = self.readable_intervals(len(chips))
        loop = LoopState()
        previous_lossy = False
        symbols = []
        for k in intervals:
            if previous_lossy:
                loop = LoopState()
            first_lost = losses.get(k, DATA_CHIPS)
            symbols.extend(self._read_interval(k, dchips, store, settings[k], first_lost, loop))
            previous_lossy = k in losses
        return symbols

    def _read_interval(self, k, dchips, store, cfg, first_lost, loop):
        sf = cfg.sf
        code = cfg.code % sf
        taps = [store[k - self.behind + t] for t in range(self.taps)]
        gains = self.gains(taps)
        base = k * INTERVAL_CHIPS + PILOT_CHIPS
        symbols = []
        acc_i = acc_q = power = 0
        for n in range(DATA_CHIPS):
            if loop.pending and loop.pending[0][0] == loop.chip:
                loop.correction = loop.pending.pop(0)[1]
            lost = n >= first_lost
            position = n % sf
            if position == 0:
                acc_i = acc_q = power = 0
            if not lost:
                loop.theta = (loop.theta + cfg.freq + loop.correction) & 0xFFFF
                d_i, d_q = dchips[base + n]
                sine, cosine = self.sine_cosine(loop.theta)
                r_i = (d_i * cosine + d_q * sine) >> 9
                r_q = (d_q * cosine - d_i * sine) >> 9
                g_i, g_q = gains[n]
                z_i = r_i * g_i + r_q * g_q
                z_q = r_q * g_i - r_i * g_q
                if bin(code & position).count("1") & 1:
                    z_i, z_q = -z_i, -z_q
                acc_i += z_i
                acc_q += z_q
                power += g_i * g_i + g_q * g_q
            if position == sf - 1:
                if lost:
                    symbols.append(Symbol(0, 0, 0, k, n // sf, True))
                else:
                    sym_i = sat12(acc_i >> cfg.out_shift)
                    sym_q = sat12(acc_q >> cfg.out_shift)
                    weight = min(1023, power >> cfg.w_shift)
                    symbols.append(Symbol(sym_i, sym_q, weight, k, n // sf))
                    if not cfg.loop_open:
                        error = sgn(sym_i) * sym_q - sgn(sym_q) * sym_i
                        loop.integrator = sat16(loop.integrator
                                                + self.integral_step(error, cfg.ki_shift))
                        update = sat16(loop.integrator
                                       + self.scaled_error(error, cfg.kp_shift))
                        loop.pending.append((loop.chip + LOOP_DELAY, update))
            loop.chip += 1
        return symbols


# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------
@dataclass
class Acquisition:
    """Chips of one acquisition, with their acceptance cycles."""
    chips: list = field(default_factory=list)
    cycles: list = field(default_factory=list)
    settings: list = field(default_factory=list)
    end: str = "open"
    first: int = 0


class Framer:
    """Chip-level state machine of specification section 3.1.

    Feed it every valid chip in order with chip(), together with the
    register settings in force in the cycle in which the chip is on the
    ports; enable() and disable() apply register writes. Each acquisition
    collects its chips and the settings sampled at each interval start.
    """

    def __init__(self):
        self.state = "disabled"
        self.acquisitions = []
        self.frame_errors = 0
        self.count = 0

    def enable(self):
        self.state = "waiting"

    def disable(self):
        self._close("disabled")
        self.state = "disabled"

    def reset(self):
        self._close("reset")
        self.state = "disabled"

    def _close(self, reason):
        if self.state == "running":
            self.acquisitions[-1].end = reason

    def chip(self, chip_i, chip_q, pilot, slot, cycle, settings):
        if self.state == "disabled":
            return None
        if self.state == "waiting":
            if not slot:
                return None
            if not pilot:
                self.frame_errors += 1
                return "frame_error"
            self.acquisitions.append(Acquisition())
            self.count = 0
            self.state = "running"
        position = self.count % INTERVAL_CHIPS
        if bool(pilot) != (position < PILOT_CHIPS) or (slot and position != 0):
            self.frame_errors += 1
            self._close("frame_error")
            self.state = "waiting"
            return "frame_error"
        acquisition = self.acquisitions[-1]
        if position == 0:
            cfg = replace(settings)
            if not slot and acquisition.settings:
                cfg.seed = acquisition.settings[-1].seed
            acquisition.settings.append(cfg)
        acquisition.chips.append((chip_i, chip_q, slot))
        acquisition.cycles.append(cycle)
        self.count += 1
        return "accepted"


# ----------------------------------------------------------------------------
# Interval settings store
# ----------------------------------------------------------------------------
class SettingsStore:
    """Sampled settings of one acquisition, kept by runs in eight entries.

    The runs from the one holding the interval of the last read started to
    the newest are in use. The specification leaves free which entry a run
    takes, so the model takes them in turn from entry 0 at each acquisition.
    """

    def __init__(self):
        self.runs = []
        self.oldest = 0
        self.absorbed = {}
        self.changes_read = []

    @staticmethod
    def entry(run):
        return run % SETTINGS_ENTRIES

    def in_use(self):
        return len(self.runs) - self.oldest

    def sample(self, interval, settings):
        if self.runs and settings.same_read(self.runs[-1][1]):
            return
        if self.in_use() == SETTINGS_ENTRIES:
            self.absorbed[interval] = (settings, len(self.runs) - 1)
            return
        self.runs.append((interval, settings))

    def run_of(self, interval):
        index = self.oldest
        while index + 1 < len(self.runs) and self.runs[index + 1][0] <= interval:
            index += 1
        return index

    def settings_of(self, interval):
        return self.runs[self.run_of(interval)][1]

    def start_read(self, interval):
        index = self.run_of(interval)
        self.changes_read.extend(range(self.oldest + 1, index + 1))
        self.oldest = index
        return self.runs[index][1]


# ----------------------------------------------------------------------------
# Read-back scheduler
# ----------------------------------------------------------------------------
@dataclass
class Latencies:
    """Assumed pipeline delays, in cycles, for the schedule prediction."""
    estimate: int = 4       # last pilot chip accepted to estimate available
    start: int = 1          # estimate available to first chip issued
    check: int = 0          # added to the chip count seen by the loss check
    output: int = 16        # last chip of a symbol issued to sym_valid
    credit: int = 1         # sym_ready sampled to credit usable
    skid: int = 2           # symbols the reader may run ahead of its credits
    word: int = 27          # estimate available to its rate word, final revision
    rotation: int = 80      # rotation begun to rotated taps ready, final revision


class ReadScheduler:
    """Cycle-level prediction of the reads of one acquisition.

    Call step(cycle, credit_returned) once per cycle after add_chip() has
    been called for every chip accepted in that cycle. Losses hold, per
    interval, the data chip of the first lost word (0 for a drop in whole).
    A read issues its chips at one per cycle while the credits allow. From
    its first lost word on, it issues one whole symbol per cycle, because
    lost symbols need no ring reads. Each read takes its interval's settings
    from the store when it starts, and SEED stays with the interval as
    sampled, because the chip writer uses it. In the final revision a read
    with RATE_TRACK at 1 also waits for its rotated taps, whose rotation
    begins when the previous read starts and the read's word is available.
    """

    def __init__(self, settings, taps=4, latencies=None, credits=0):
        self.settings = settings
        self.ahead, self.behind = tap_split(taps)
        self.lat = latencies or Latencies()
        self.accepted = []
        self.estimate_ready = {}
        self.next_interval = self.behind
        self.reading = None
        self.position = 0
        self.lost_from = None
        self.losses = {}
        self.read_starts = {}
        self.store = SettingsStore()
        self.read_settings = {}
        self.credits = credits
        self.credit_queue = []
        self.outstanding = 0
        self.in_flight = []
        self.sent_times = []
        self.start_wait = None
        self.rotation_from = 0

    def add_chip(self, cycle):
        count = len(self.accepted)
        self.accepted.append(cycle)
        if count % INTERVAL_CHIPS == 0:
            self.store.sample(count // INTERVAL_CHIPS, self.settings[count // INTERVAL_CHIPS])
        if count % INTERVAL_CHIPS == PILOT_CHIPS - 1:
            self.estimate_ready[count // INTERVAL_CHIPS] = cycle + self.lat.estimate

    def interval_settings(self):
        """Read-side settings of every sampled interval. An interval whose
        read has not started takes what the store holds for it now."""
        result = []
        for k, sampled in enumerate(self.settings):
            if k in self.read_settings:
                result.append(self.read_settings[k])
            elif k >= self.next_interval:
                result.append(replace(self.store.settings_of(k), seed=sampled.seed))
            else:
                result.append(sampled)
        return result

    def _available(self, j, cycle):
        ready = self.estimate_ready.get(j)
        return ready is not None and ready <= cycle

    def _rotated(self, k, cycle):
        if not self.store.runs or not self.store.settings_of(k).rate_track:
            return True
        estimate = self.estimate_ready.get(k + 1)
        if estimate is None:
            return False
        begin = max(self.rotation_from, estimate + self.lat.word)
        return begin + self.lat.rotation <= cycle

    def _count_at(self, cycle):
        lo, hi = 0, len(self.accepted)
        while lo < hi:
            mid = (lo + hi) // 2
            if self.accepted[mid] <= cycle:
                lo = mid + 1
            else:
                hi = mid
        return lo

    def step(self, cycle, credit_returned):
        # credits and output
        while self.credit_queue and self.credit_queue[0] <= cycle:
            self.credit_queue.pop(0)
            self.credits = min(CREDIT_MAX, self.credits + 1)
        sent = False
        if self.in_flight and self.in_flight[0] <= cycle and self.credits > 0:
            self.in_flight.pop(0)
            self.credits -= 1
            self.outstanding -= 1
            self.sent_times.append(cycle)
            sent = True
        if credit_returned:
            self.credit_queue.append(cycle + 1 + self.lat.credit)

        # read start
        # The caller samples the settings of a first pilot chip accepted in
        # this cycle before it steps the reader, so a sample sees the entries
        # in use before a read that starts in the same cycle frees any.
        if self.reading is None:
            k = self.next_interval
            if self._available(k + self.ahead, cycle) and self._rotated(k, cycle):
                if self.start_wait is None:
                    self.start_wait = cycle + self.lat.start
                if cycle >= self.start_wait:
                    self.start_wait = None
                    self.reading = k
                    self.position = 0
                    self.read_starts[k] = cycle
                    self.rotation_from = cycle
                    self.read_settings[k] = replace(self.store.start_read(k),
                                                    seed=self.settings[k].seed)
                    self.lost_from = None
                    if self._available(k - self.behind + STORE_DEPTH, cycle):
                        self.lost_from = 0
                        self.losses[k] = 0
            return sent

        # chip issue
        k = self.reading
        sf = self.read_settings[k].sf
        n = self.position
        if n % sf == 0 and self.credits - self.outstanding + self.lat.skid <= 0:
            return sent
        if n % WORD_CHIPS == 0 and self.lost_from is None:
            c = k * INTERVAL_CHIPS + PILOT_CHIPS + n
            if self._count_at(cycle) + self.lat.check > c + RING_CHIPS - RING_MARGIN:
                self.lost_from = n
                self.losses[k] = n
        if n % sf == 0:
            self.outstanding += 1
        if self.lost_from is not None:
            n += sf - 1 - n % sf
        if n % sf == sf - 1:
            self.in_flight.append(cycle + self.lat.output)
        self.position = n + 1
        if self.position == DATA_CHIPS:
            self.reading = None
            self.next_interval = k + 1
        return sent


# ----------------------------------------------------------------------------
# Final revision: Doppler-rate tracking
# ----------------------------------------------------------------------------
REG_RATE = 0x05
REVISION_FINAL = 2
KR_SHIFT_RESET = 16
RATE_TRACK_BIT = 8

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
CORDIC_FRACTION = 2
QUARTER_TURN = 16384
WORD_BITS = 8
WORD_STEP_LIMIT = 4
THIRD_BITS = 24
RAMP_OFFSET = 19
INTEGRATOR_LIMITS = (-32768, 32767)


def cordic_angle(estimate):
    """Angle of an estimate in 2^-16 turns."""
    x, y = (value << CORDIC_FRACTION for value in estimate)
    z = 0
    if x < 0:
        if y >= 0:
            x, y, z = y, -x, QUARTER_TURN
        else:
            x, y, z = -y, x, -QUARTER_TURN
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return z & 0xFFFF


def cordic_gain(value):
    corrected = (value >> 1) + (value >> 3) - (value >> 6) - (value >> 9)
    return sat12((corrected + (1 << (CORDIC_FRACTION - 1))) >> CORDIC_FRACTION)


def cordic_rotate(estimate, angle):
    """Estimate turned by an angle in 2^-16 turns, gain corrected."""
    x, y = (value << CORDIC_FRACTION for value in estimate)
    a = signed(angle, 16)
    if a >= QUARTER_TURN:
        x, y, a = -y, x, a - QUARTER_TURN
    elif a < -QUARTER_TURN:
        x, y, a = y, -x, a + QUARTER_TURN
    for i, step in enumerate(CORDIC_ANGLES):
        if a >= 0:
            x, y, a = x - (y >> i), y + (x >> i), a - step
        else:
            x, y, a = x + (y >> i), y - (x >> i), a + step
    return cordic_gain(x), cordic_gain(y)


def rounded_shift(value, shift):
    return (value + (1 << shift >> 1)) >> shift


def rate_words(store, limit=WORD_STEP_LIMIT):
    """Rate word F_k of every interval k from the pair E_k, E_(k+1). Every
    word after the first moves by at most `limit` units."""
    angles = [cordic_angle(estimate) for estimate in store]
    words = []
    previous = 0
    for j in range(1, len(store)):
        predicted = INTERVAL_CHIPS * previous
        step = signed(angles[j] - angles[j - 1] - predicted, 16)
        change = (step + INTERVAL_CHIPS // 2) // INTERVAL_CHIPS
        if words:
            change = max(-limit, min(limit, change))
        word = sat(previous + change, WORD_BITS)
        words.append(word)
        previous = word
    return words


class FinalRegisters(SliceRegisters):
    """Register file of the final revision. RATE.WORD follows the estimator,
    which this class does not see, so it reads 0 here."""

    writable = {**WRITABLE_MASK, REG_RATE: 0x0000_001F}

    def reset(self):
        super().reset()
        self.words[REG_RATE] = KR_SHIFT_RESET

    def write(self, address, strobe, data):
        if address not in self.writable:
            return
        mask = strobe_mask(strobe) & self.writable[address]
        self.words[address] = (self.words[address] & ~mask) | (data & mask)

    def read(self, address):
        if address == REG_ID:
            return (self.minor << ID_MINOR_SHIFT) | (REVISION_FINAL << 8) | self.taps
        if address == REG_RATE:
            return self.words[REG_RATE]
        return super().read(address)

    def settings(self):
        cfg = super().settings()
        return replace(cfg, rate_track=(self.words[REG_CONTROL] >> RATE_TRACK_BIT) & 1,
                       kr_shift=self.words[REG_RATE] & 31)


@dataclass
class FinalLoopState(LoopState):
    third: int = 0
    rate_track: int = 0


class FinalSliceModel(SliceModel):
    """Soft symbols of the final revision. With RATE_TRACK at 0 in every
    interval they equal SliceModel's."""

    def run(self, chips, settings, losses=None, intervals=None):
        losses = losses or {}
        dchips = self.descramble_chips(chips, settings)
        store = self.estimates(dchips)
        words = rate_words(store)
        if intervals is None:
            intervals = self.readable_intervals(len(chips))
        loop = FinalLoopState()
        previous_lossy = False
        symbols = []
        for k in intervals:
            if previous_lossy:
                loop = FinalLoopState()
            first_lost = losses.get(k, DATA_CHIPS)
            word = words[k] if settings[k].rate_track else 0
            symbols.extend(self._read_final(k, dchips, store, settings[k], first_lost, loop,
                                            word))
            previous_lossy = k in losses
        return symbols

    def latched_taps(self, store, k, word):
        taps = [store[k - self.behind + t] for t in range(self.taps)]
        if word == 0:
            return taps
        return [taps[t] if t == self.taps - 1
                else cordic_rotate(taps[t], (self.taps - 1 - t) * INTERVAL_CHIPS * word)
                for t in range(self.taps)]

    def _read_final(self, k, dchips, store, cfg, first_lost, loop, word):
        sf = cfg.sf
        code = cfg.code % sf
        gains = self.gains(self.latched_taps(store, k, word))
        base = k * INTERVAL_CHIPS + PILOT_CHIPS

        # The loop's phase is dropped at a read with rate tracking, and at the
        # read after one, so that theta holds only this read's ramp and the
        # taps fix the quadrant.
        if cfg.rate_track or loop.rate_track:
            loop.theta = 0
        loop.rate_track = cfg.rate_track
        first_step = word * (RAMP_OFFSET - INTERVAL_CHIPS * self.ahead)

        symbols = []
        acc_i = acc_q = power = 0
        for n in range(DATA_CHIPS):
            if loop.pending and loop.pending[0][0] == loop.chip:
                loop.correction = loop.pending.pop(0)[1]
            lost = n >= first_lost
            position = n % sf
            if position == 0:
                acc_i = acc_q = power = 0
            if not lost:
                step = first_step if n == 0 else word
                loop.theta = (loop.theta + cfg.freq + step + loop.correction) & 0xFFFF
                d_i, d_q = dchips[base + n]
                sine, cosine = self.sine_cosine(loop.theta)
                r_i = (d_i * cosine + d_q * sine) >> 9
                r_q = (d_q * cosine - d_i * sine) >> 9
                g_i, g_q = gains[n]
                z_i = r_i * g_i + r_q * g_q
                z_q = r_q * g_i - r_i * g_q
                if bin(code & position).count("1") & 1:
                    z_i, z_q = -z_i, -z_q
                acc_i += z_i
                acc_q += z_q
                power += g_i * g_i + g_q * g_q
            if position == sf - 1:
                if lost:
                    symbols.append(Symbol(0, 0, 0, k, n // sf, True))
                else:
                    sym_i = sat12(acc_i >> cfg.out_shift)
                    sym_q = sat12(acc_q >> cfg.out_shift)
                    weight = min(1023, power >> cfg.w_shift)
                    symbols.append(Symbol(sym_i, sym_q, weight, k, n // sf))
                    if not cfg.loop_open:
                        error = sgn(sym_i) * sym_q - sgn(sym_q) * sym_i
                        if cfg.rate_track:
                            held = loop.integrator in INTEGRATOR_LIMITS
                            loop.integrator = sat16(loop.integrator
                                                    + rounded_shift(error, cfg.ki_shift)
                                                    + rounded_shift(loop.third, cfg.kr_shift))
                            if not held:
                                loop.third = sat(loop.third + error, THIRD_BITS)
                        else:
                            loop.integrator = sat16(loop.integrator
                                                    + self.integral_step(error, cfg.ki_shift))
                            loop.third = 0
                        update = sat16(loop.integrator
                                       + self.scaled_error(error, cfg.kp_shift))
                        loop.pending.append((loop.chip + LOOP_DELAY, update))
            loop.chip += 1
        return symbols
