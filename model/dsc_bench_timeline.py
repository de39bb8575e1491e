# ============================================================================
# dsc_bench_timeline.py : slice testbench command script and its prediction
# ============================================================================
"""Command scripts for tb/dsc_slice_tb.sv and a cycle-level prediction of them.

The testbench executes the same command list that Timeline steps through
here, so the prediction sees the chips, credits and register writes in the
cycles in which the testbench drives them. The slice's own delays are not
known, so Timeline runs with one set of Latencies at a time and the caller
compares the outcomes.
"""

from dataclasses import dataclass, field

from dsc_slice_model import (CREDIT_MAX, REG_CONTROL, REG_DROPS, REG_INTERVALS,
                             REG_STATUS, Framer, Latencies, ReadScheduler,
                             SliceRegisters)

# ----------------------------------------------------------------------------
# Command codes, shared with the testbench
# ----------------------------------------------------------------------------
OP_WAIT_CYCLE = 0x01
OP_WAIT_REL = 0x02
OP_WAIT_SYMBOLS = 0x03
OP_WRITE = 0x04
OP_READ = 0x05
OP_CHIPRATE = 0x06
OP_CREDIT = 0x07
OP_RESET = 0x08
OP_NEXT_SEGMENT = 0x09
OP_READ_STATUS = 0x0A
OP_READ_DROPS = 0x0B
OP_FINISH = 0x0C
OP_CREDITS_USED = 0x0D

RATE_STOP = 0
RATE_FULL = 1
RATE_FIVE_NINTHS = 2
FIVE_NINTHS = (1, 0, 1, 0, 1, 0, 1, 0, 1)

CREDIT_NONE = 0
CREDIT_ALWAYS = 1
CREDIT_RANDOM = 2
CREDIT_PERIODIC = 3
CREDIT_PERIOD = 3

RESET_CYCLES = 40
ACK_DELAY = 2


def lfsr_step(state):
    bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
    return (state >> 1) | (bit << 15)


@dataclass
class Command:
    op: int
    x: int = 0
    y: int = 0
    z: int = 0
    expect: object = None   # register reads: filled in by the prediction
    note: str = ""

    def encode(self):
        return "%02x%02x%08x%08x" % (self.op, self.x & 0xFF, self.y & 0xFFFFFFFF,
                                     self.z & 0xFFFFFFFF)


class Script:
    def __init__(self):
        self.commands = []

    def add(self, op, x=0, y=0, z=0, note=""):
        self.commands.append(Command(op, x, y, z, note=note))
        return self.commands[-1]

    def at(self, cycle):
        return self.add(OP_WAIT_CYCLE, y=cycle)

    def wait(self, cycles):
        return self.add(OP_WAIT_REL, y=cycles)

    def symbols(self, count):
        return self.add(OP_WAIT_SYMBOLS, y=count)

    def write(self, address, data, strobe=0xF):
        return self.add(OP_WRITE, address, data, strobe)

    def read(self, address, mask=0xFFFFFFFF, expect=None):
        command = self.add(OP_READ, address, 0, mask)
        command.expect = expect
        return command

    def chiprate(self, mode):
        return self.add(OP_CHIPRATE, mode)

    def credit(self, mode, period=CREDIT_PERIOD):
        return self.add(OP_CREDIT, mode, period)

    def reset(self, cycles=RESET_CYCLES, request_in_reset=False):
        return self.add(OP_RESET, 0, cycles, int(request_in_reset))

    def next_segment(self):
        return self.add(OP_NEXT_SEGMENT)

    def read_status(self, mask=0xFFFFFFFF):
        return self.add(OP_READ_STATUS, REG_STATUS, 0, mask)

    def read_drops(self):
        return self.add(OP_READ_DROPS, REG_DROPS, 0, 0xFFFF)

    def credits_used(self):
        return self.add(OP_CREDITS_USED)

    def finish(self, watchdog):
        return self.add(OP_FINISH, 0, watchdog)


# ----------------------------------------------------------------------------
# Prediction
# ----------------------------------------------------------------------------
@dataclass
class Outcome:
    acquisitions: list = field(default_factory=list)
    losses: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    settings: list = field(default_factory=list)
    stores: list = field(default_factory=list)
    expects: list = field(default_factory=list)
    cycles: int = 0
    sent: int = 0


class Timeline:
    """Steps the command list and the slice prediction one cycle at a time."""

    def __init__(self, script, chips, taps=4, latencies=None, chip_delay=1):
        self.script = script
        self.chips = chips
        self.taps = taps
        self.lat = latencies or Latencies()
        self.chip_delay = chip_delay

    def run(self, limit=400000):
        commands = self.script.commands
        lat = self.lat
        registers = SliceRegisters(self.taps)
        framer = Framer()
        schedulers = []
        scheduler = None
        credits = 0
        credit_queue = []
        running = 0
        frame_err = 0
        intervals = 0
        sticky_drop = 0
        drops = 0
        outcome = Outcome()
        pending_chips = []
        pending_writes = []
        chip_mode = RATE_STOP
        credit_mode = CREDIT_NONE
        next_chip_mode = None
        next_credit_mode = None
        credit_period = CREDIT_PERIOD
        phase9 = 0
        credit_phase = 0
        lfsr = 0xACE1
        chip_index = 0
        pc = 0
        wait_until = None
        reset_until = -1
        segment_count = 0
        segment_index = 0
        sent_previous = False
        cycle = 0

        while cycle < limit:
            # testbench sampling of the previous cycle
            if sent_previous:
                segment_count += 1
            if next_chip_mode is not None:
                chip_mode, next_chip_mode = next_chip_mode, None
                phase9 = 0
            if next_credit_mode is not None:
                (credit_mode, credit_period), next_credit_mode = next_credit_mode, None
                credit_phase = 0

            # command process
            while pc < len(commands):
                command = commands[pc]
                op = command.op
                if op == OP_WAIT_CYCLE:
                    if cycle < command.y:
                        break
                elif op == OP_WAIT_REL:
                    if wait_until is None:
                        wait_until = cycle + command.y
                    if cycle < wait_until:
                        break
                    wait_until = None
                elif op == OP_WAIT_SYMBOLS:
                    if segment_count < command.y:
                        break
                elif op in (OP_WRITE, OP_READ, OP_READ_STATUS, OP_READ_DROPS):
                    if wait_until is None:
                        wait_until = cycle + ACK_DELAY + 1
                        if cycle > reset_until:
                            pending_writes.append((cycle + ACK_DELAY, command))
                    if cycle < wait_until:
                        break
                    wait_until = None
                elif op == OP_CHIPRATE:
                    next_chip_mode = command.x
                elif op == OP_CREDIT:
                    next_credit_mode = (command.x, command.y)
                elif op == OP_RESET:
                    if wait_until is None:
                        wait_until = cycle + command.y
                        reset_until = cycle + command.y - 1
                    if cycle < wait_until:
                        break
                    wait_until = None
                elif op == OP_NEXT_SEGMENT:
                    segment_index += 1
                    segment_count = 0
                elif op == OP_FINISH:
                    outcome.cycles = cycle
                    pc = len(commands)
                    break
                pc += 1
            if pc >= len(commands):
                outcome.cycles = outcome.cycles or cycle
                break

            # chip feed
            valid = False
            if chip_mode == RATE_FULL:
                valid = True
            elif chip_mode == RATE_FIVE_NINTHS:
                valid = bool(FIVE_NINTHS[phase9])
            phase9 = (phase9 + 1) % 9
            # A chip takes the settings of writes answered before the cycle
            # in which it is on the ports.
            if valid and chip_index < len(self.chips):
                pending_chips.append((cycle + self.chip_delay, chip_index, registers.settings()))
                chip_index += 1

            # credit return
            if credit_mode == CREDIT_ALWAYS:
                ready = True
            elif credit_mode == CREDIT_RANDOM:
                ready = (lfsr & 3) != 0
            elif credit_mode == CREDIT_PERIODIC:
                ready = credit_phase == 0
            else:
                ready = False
            lfsr = lfsr_step(lfsr)
            credit_phase = (credit_phase + 1) % credit_period

            # slice: reset
            in_reset = cycle <= reset_until
            if in_reset:
                if framer.state == "running":
                    framer.acquisitions[-1].end = "reset"
                framer.state = "disabled"
                registers.reset()
                credits = 0
                credit_queue = []
                scheduler = None
                running = frame_err = intervals = sticky_drop = drops = 0
                pending_chips = [p for p in pending_chips if p[0] > cycle]
                pending_writes = []
                sent_previous = False
                cycle += 1
                continue

            # slice: register accesses answered in this cycle
            while pending_writes and pending_writes[0][0] <= cycle:
                _, command = pending_writes.pop(0)
                address = command.x
                if command.op == OP_WRITE:
                    old_enable = registers.words[REG_CONTROL] & 1
                    registers.write(address, command.z, command.y)
                    if address == REG_DROPS and command.z:
                        drops = 0
                    if address == REG_STATUS and command.z & 1:
                        frame_err &= ~((command.y >> 2) & 1)
                        sticky_drop &= ~((command.y >> 3) & 1)
                    new_enable = registers.words[REG_CONTROL] & 1
                    if new_enable and not old_enable:
                        framer.enable()
                        scheduler = None
                    elif old_enable and not new_enable:
                        framer.disable()
                        scheduler = None
                        running = 0
                else:
                    if address == REG_STATUS:
                        value = (registers.words[REG_CONTROL] & 1) | (running << 1) \
                            | (frame_err << 2) | (sticky_drop << 3)
                    elif address == REG_INTERVALS:
                        value = intervals & 0xFFFF
                    elif address == REG_DROPS:
                        value = drops
                        if command.op == OP_READ_DROPS and scheduler is not None:
                            value -= len(scheduler.losses)
                    else:
                        value = registers.read(address)
                    outcome.expects.append((pc, value))

            # slice: chips accepted in this cycle
            while pending_chips and pending_chips[0][0] <= cycle:
                _, index, settings = pending_chips.pop(0)
                chip_i, chip_q, pilot, slot = self.chips[index]
                before = len(framer.acquisitions)
                result = framer.chip(chip_i, chip_q, pilot, slot, cycle, settings)
                if result == "frame_error":
                    frame_err = 1
                    running = 0
                    # An open read stops and its symbols not yet sent are
                    # discarded. The bench takes any prefix of the segment.
                    scheduler = None
                elif result == "accepted":
                    if len(framer.acquisitions) != before:
                        acquisition = framer.acquisitions[-1]
                        acquisition.first = index
                        scheduler = ReadScheduler(acquisition.settings, self.taps, lat)
                        schedulers.append((len(framer.acquisitions) - 1, scheduler))
                    scheduler.add_chip(cycle)

            # slice: credits, reads and output
            while credit_queue and credit_queue[0] <= cycle:
                credit_queue.pop(0)
                credits = min(CREDIT_MAX, credits + 1)
            sent_previous = False
            if scheduler is not None:
                scheduler.credits = credits
                scheduler.credit_queue = []
                starts_before = len(scheduler.read_starts)
                losses_before = len(scheduler.losses)
                sent_previous = scheduler.step(cycle, False)
                credits = scheduler.credits
                intervals += len(scheduler.read_starts) - starts_before
                if sent_previous:
                    running = 1
                    acquisition_index = schedulers[-1][0]
                    if acquisition_index != segment_index:
                        raise RuntimeError("symbol of acquisition %d in testbench segment %d"
                                           % (acquisition_index, segment_index))
                if len(scheduler.losses) > losses_before:
                    sticky_drop = 1
                drops = min(0xFFFF, drops + len(scheduler.losses) - losses_before)
            if ready:
                credit_queue.append(cycle + 1 + lat.credit)
            cycle += 1

        if not outcome.cycles:
            raise RuntimeError("script did not finish")
        outcome.acquisitions = framer.acquisitions
        for index, acquisition in enumerate(framer.acquisitions):
            found = [s for i, s in schedulers if i == index]
            outcome.losses.append(dict(found[0].losses) if found else {})
            outcome.reads.append(dict(found[0].read_starts) if found else {})
            outcome.settings.append(found[0].interval_settings() if found
                                    else list(acquisition.settings))
            outcome.stores.append(found[0].store if found else None)
        return outcome
