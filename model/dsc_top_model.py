# ============================================================================
# dsc_top_model.py : crossbar, register map and FEC merge of the top
# ============================================================================
"""Reference model of the top, built on the slice model."""

from dataclasses import dataclass

from dsc_slice_model import (DATA_CHIPS, INTERVAL_CHIPS, PILOT_CHIPS, REG_CONTROL, REG_ID,
                             REG_INTERVALS, REG_DROPS, REG_STATUS, Framer, SliceModel,
                             SliceRegisters)

# ----------------------------------------------------------------------------
# Sizes and address map
# ----------------------------------------------------------------------------
SLICES = 6
PORTS = 8
FIFO_DEPTH = 16

SLICE_WINDOW = 0x400
TOP_BASE = 0x1800
AHB_STATUS_ADDRESS = 0x1C00
DECODE_MASK = 0x1FFF

TOP_FIFO_EMPTY = 0x06
TOP_ID = 0x07
TOP_ID_VALUE = 0x0000_D5C6
ROUTE_MASK = 0x0000_0107

SIZE_WORD = 2

# largest slice count per FEC port, by chip rate and SF_SEL
SUPPORTED = {
    (1, 1): (2, 4, 6, 6),
    (5, 9): (3, 6, 6, 6),
}


def default_route(s):
    return s | ((1 if s >= 3 else 0) << 8)


def lane_strobe(address, size):
    """Byte enables of a transfer, or None for one that gets ERROR."""
    if size > SIZE_WORD:
        return None
    width = 1 << size
    if address % width:
        return None
    return ((1 << width) - 1) << (address & 3)


# ----------------------------------------------------------------------------
# Crossbar
# ----------------------------------------------------------------------------
class Crossbar:
    """ROUTE registers: channelizer port and FEC port of each slice."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.route = [default_route(s) for s in range(SLICES)]

    def port(self, s):
        return self.route[s] & 7

    def fec_port(self, s):
        return (self.route[s] >> 8) & 1

    def slices_on(self, fec_port):
        return [s for s in range(SLICES) if self.fec_port(s) == fec_port]


# ----------------------------------------------------------------------------
# Register map seen from AHB
# ----------------------------------------------------------------------------
@dataclass
class Response:
    error: bool
    rdata: int = 0
    crossing: bool = False


class RegisterMap:
    """AHB decode, top registers and the six slice register files.

    The FIFOs are taken as empty and no chip reaches a slice, so STATUS
    shows ENABLED alone and the counters stay at 0.
    """

    slice_registers = SliceRegisters

    def __init__(self, taps=4):
        self.crossbar = Crossbar()
        self.slices = [self.slice_registers(taps) for _ in range(SLICES)]
        self.enable_copy = [0] * SLICES
        self.fifo_empty = [True] * SLICES
        self.core_up = True

    def core_reset(self):
        self.crossbar.reset()
        for registers in self.slices:
            registers.reset()
        self.enable_copy = [0] * SLICES
        self.fifo_empty = [True] * SLICES

    def access(self, address, write, size, wdata=0):
        offset = address & DECODE_MASK
        strobe = lane_strobe(offset, size)
        if strobe is None:
            return Response(True)
        if offset & ~3 == AHB_STATUS_ADDRESS:
            return Response(False, 1 if self.core_up and not write else 0)
        if offset >= AHB_STATUS_ADDRESS:
            return Response(True)
        if not self.core_up:
            return Response(True, crossing=True)
        word = (offset >> 2) & 0xFF
        if offset >= TOP_BASE:
            return self._top(word, write, strobe, wdata)
        return self._slice(offset // SLICE_WINDOW, word, write, strobe, wdata)

    def _top(self, word, write, strobe, wdata):
        if word < SLICES:
            if not write:
                return Response(False, self.crossbar.route[word], True)
            if self.enable_copy[word] or not self.fifo_empty[word]:
                return Response(True, crossing=True)
            mask = _strobe_mask(strobe) & ROUTE_MASK
            route = self.crossbar.route[word]
            self.crossbar.route[word] = (route & ~mask) | (wdata & mask)
            return Response(False, 0, True)
        if write:
            return Response(False, 0, True)
        if word == TOP_FIFO_EMPTY:
            value = sum(1 << s for s in range(SLICES) if self.fifo_empty[s])
            return Response(False, value, True)
        if word == TOP_ID:
            return Response(False, TOP_ID_VALUE, True)
        return Response(False, 0, True)

    def _slice(self, s, word, write, strobe, wdata):
        registers = self.slices[s]
        if write:
            registers.write(word, strobe, wdata)
            if word == REG_CONTROL and strobe & 1:
                self.enable_copy[s] = wdata & 1
            return Response(False, 0, True)
        if word == REG_STATUS:
            return Response(False, registers.read(REG_CONTROL) & 1, True)
        if word in (REG_DROPS, REG_INTERVALS):
            return Response(False, 0, True)
        if word == REG_ID:
            return Response(False, registers.read(REG_ID), True)
        return Response(False, registers.read(word), True)


def _strobe_mask(strobe):
    mask = 0
    for lane in range(4):
        if (strobe >> lane) & 1:
            mask |= 0xFF << (8 * lane)
    return mask


# ----------------------------------------------------------------------------
# FEC merge
# ----------------------------------------------------------------------------
class FecMerge:
    """Round robin over the slices assigned to one FEC port.

    Each cycle the port takes the next slice after the one last served
    that has a symbol waiting, one symbol per cycle while fec_ready is 1.
    """

    def __init__(self, assigned):
        self.assigned = sorted(assigned)
        self.last = None

    def pick(self, waiting):
        if not self.assigned:
            return None
        start = 0
        if self.last is not None:
            start = (self.assigned.index(self.last) + 1) % len(self.assigned)
        for step in range(len(self.assigned)):
            s = self.assigned[(start + step) % len(self.assigned)]
            if waiting.get(s):
                self.last = s
                return s
        return None

    def run(self, arrivals, ready=None, cycles=None):
        """Merge per-slice symbol arrival cycles through the FIFOs.

        arrivals maps a slice to the sorted cycles at which its symbols
        enter the FIFO. Returns (cycle, slice) per transfer and the largest
        FIFO occupancy seen per slice.
        """
        queues = {s: list(times) for s, times in arrivals.items()}
        occupancy = {s: 0 for s in queues}
        peak = {s: 0 for s in queues}
        transfers = []
        end = cycles or (max((t[-1] for t in queues.values() if t), default=0) + 4 * FIFO_DEPTH)
        cycle = 0
        while cycle <= end:
            for s, times in queues.items():
                while times and times[0] <= cycle:
                    times.pop(0)
                    occupancy[s] += 1
                    peak[s] = max(peak[s], occupancy[s])
            if ready is None or ready(cycle):
                s = self.pick({k: v > 0 for k, v in occupancy.items()})
                if s is not None:
                    occupancy[s] -= 1
                    transfers.append((cycle, s))
            cycle += 1
        return transfers, peak


def port_fits(rate, sf_list):
    """Whether one FEC port's slices fit the supported-rate rule."""
    numerator, denominator = rate
    interval_cycles = INTERVAL_CHIPS * denominator / numerator
    symbols = sum(DATA_CHIPS // sf for sf in sf_list)
    read_cycles = max(DATA_CHIPS, symbols)
    if len(set(sf_list)) == 1 and len(sf_list) > 0:
        sf_sel = {2: 0, 4: 1, 8: 2, 16: 3}[sf_list[0]]
        if len(sf_list) > SUPPORTED[(numerator, denominator)][sf_sel]:
            return False
    return read_cycles <= interval_cycles


# ----------------------------------------------------------------------------
# Soft symbols of one slice at the top
# ----------------------------------------------------------------------------
class TopModel:
    """Soft symbols that each slice sends through the top."""

    slice_class = SliceModel

    def __init__(self, taps=4):
        self.taps = taps
        self.slice_model = self.slice_class(taps)

    def acquire(self, stream, enable, limit, settings_at):
        """Chips and interval settings of the acquisition that a slice enabled
        before chip `enable` of a port stream holds when the stream stops at
        `limit`, and the framing errors met on the way. settings_at(chip)
        gives the register settings in force at a stream chip. An acquisition
        cut short by a framing error must end before its first read."""
        framer = Framer()
        framer.enable()
        for index in range(enable, limit):
            chip_i, chip_q, pilot, slot = stream[index]
            framer.chip(chip_i, chip_q, pilot, slot, index, settings_at(index))
        if not framer.acquisitions:
            return [], [], framer.frame_errors
        first_read = (self.slice_model.behind + self.slice_model.ahead) * INTERVAL_CHIPS
        for earlier in framer.acquisitions[:-1]:
            if len(earlier.chips) > first_read + PILOT_CHIPS:
                raise ValueError("a framing error after the first read")
        last = framer.acquisitions[-1]
        return last.chips, last.settings, framer.frame_errors

    def readable(self, chips):
        return self.slice_model.readable_intervals(len(chips))

    def symbols(self, chips, per_interval, first_interval=0):
        """Symbols of every readable interval, the loop cleared at the read
        of interval index first_interval of the readable list."""
        intervals = self.readable(chips)[first_interval:]
        return self.slice_model.run(chips, per_interval, intervals=intervals)
