#!/usr/bin/env python3
"""Writes the testbench's command, stimulus and expected-result files for every run."""

import argparse
import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tep_model as tm
from tep_model import Model, ScenarioError, lane_address, page_address, pack_samples

PERIOD_NS = 7.2727

OP_WRITE = 0x01
OP_READ = 0x02
OP_STREAM = 0x03
OP_IDLE = 0x04
OP_DRAIN = 0x05
OP_TRANS = 0x06
OP_TEST_RESET = 0x07
OP_MAIN_RESET = 0x08
OP_AHB_RESET = 0x09
OP_WR_HRST = 0x0A
OP_WR_RST = 0x0B
OP_WR_BOTH = 0x0C
OP_RST_ACCESS = 0x0D
OP_MARK = 0x0E
OP_FIGURES = 0x0F
OP_BACKGROUND = 0x10
OP_BRANCH = 0x20
OP_JUMP = 0x21
OP_RD_RST = 0x22
OP_BOTH_RELEASE = 0x23
OP_TIMED = 0x40
OP_END = 0xFF

FLAG_ERROR = 0x01
FLAG_EITHER = 0x02
FLAG_RANGE = 0x04
FLAG_UNSELECTED = 0x04
FLAG_ZERO_WAIT = 0x08
FLAG_LIVE = 0x10
FLAG_POSITION_FREE = 0x01
FLAG_ALTERNATIVE = 0x80
FLAG_RATE = 0x01
FLAG_FIRST = 0x01
FLAG_LAST = 0x02

WORD_HEADER_0 = 1
WORD_HEADER_1 = 2
WORD_RUN_FIRST = 4
WORD_MARKED = 8

STIM_HOLD = 1 << 105
STIM_MARKED = 1 << 108

RESET_NS = 100.0

# Commands that name a count of readout words, which moves when a branch is spliced in
WORD_REFERENCES = (OP_DRAIN, OP_MARK, OP_MAIN_RESET, OP_TEST_RESET, OP_BACKGROUND | OP_MAIN_RESET)


def state_signature(model):
    """What a later step can see of the model, apart from the run's counters and the cycle count."""
    lanes = []
    for lane in model.lanes:
        pages = [tuple(sorted((key, str(value)) for key, value in vars(page).items())) for page in lane.pages]
        channels = [(c.x_prev, c.y_prev, tuple(c.y_history), c.f_prev, c.f_prev2, c.page_prev) for c in lane.channels]
        lanes.append((tuple(pages), tuple(channels), tuple(lane.baseline)))
    return (model.run, model.lane_en, model.fill_length, model.trg_latency, model.pre_samples, model.window,
            model.position_started, model.position, model.position_prev, model.run_paused, tuple(lanes),
            len(model.pending), model.rows_reserved, tuple(model.rows_written), model.words_taken_max,
            model.words_read_min)


class Scenario:
    """One bench run: commands for the bench, the stimulus it plays and what it must see."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = Model()
        self.commands = []
        self.stim = []
        self.frames = []
        self.stream = None
        self.background = []
        # Timed writes: bench-held samples, the landings they wait for, and accepts taken in this stream
        # Header words from this index on belong to marked events
        self.marked = False
        self.marked_from = None
        self.holds = []
        self.landings = {}
        self.landed = []
        self.taken = []

    # Records

    def command(self, op, flags=0, addr=0, data=0, expect=0, mask=0, arg=0, at=0):
        record = (op, flags, addr & 0xFFFF, data & 0xFFFFFFFF, expect & 0xFFFFFFFF,
                  mask & 0xFFFFFFFF, arg & 0xFFFFFFFF, at & 0xFFFFFFFF)
        if self.stream is not None and op & OP_BACKGROUND:
            self.background.append(record)
        else:
            if self.stream is not None:
                raise ScenarioError("a blocking command inside a stream")
            self.commands.append(record)

    def blocking_time(self):
        self.model.idle(1, tm.BRIDGE_CYCLES)

    # Register accesses

    def write(self, address, data, size=2, either=False, unselected=False, other_wait=0):
        if unselected:
            error = 0
        else:
            error = self.model.write(address, data, size)
        flags = (FLAG_ERROR if error else 0) | size << 4
        flags |= FLAG_EITHER if either else 0
        flags |= FLAG_UNSELECTED if unselected else 0
        self.command(OP_WRITE, flags, address, data, arg=other_wait)
        self.blocking_time()
        return error

    def read(self, address, size=2, other_wait=0):
        error, value, mask = self.model.read(address, size)
        flags = (FLAG_ERROR if error else 0) | size << 4
        flags |= FLAG_ZERO_WAIT if address == tm.ADDR_ID and size == 2 else 0
        self.command(OP_READ, flags, address, expect=value, mask=mask, arg=other_wait)
        self.blocking_time()
        return value

    def read_alternatives(self, address, first, second, mask=0xFFFFFFFF):
        self.command(OP_READ, FLAG_ALTERNATIVE | 2 << 4, address, data=second, expect=first, mask=mask)
        self.blocking_time()

    def read_range(self, address, mask, lowest, highest, background=False):
        op = OP_READ | (OP_BACKGROUND if background else 0)
        at = self.stream_cycle() if background else 0
        self.command(op, FLAG_RANGE | 2 << 4, address, data=highest, expect=lowest, mask=mask, at=at)
        if not background:
            self.blocking_time()

    def read_status(self):
        value, mask = self.model.status()
        self.command(OP_READ, 2 << 4, tm.ADDR_STATUS, expect=value, mask=mask)
        self.blocking_time()
        lowest, highest = self.model.derand_rows_range()
        self.read_range(tm.ADDR_STATUS, 0x01FF0000, lowest << 16, highest << 16)

    def read_counters(self):
        for address in (tm.ADDR_EVENT_COUNT, tm.ADDR_DROP_BUSY, tm.ADDR_DROP_FULL, tm.ADDR_DROP_EARLY):
            self.read(address)

    def transfer_idle(self, busy):
        self.command(OP_TRANS, 1 if busy else 0)

    # Configuration steps

    def set_page(self, lane, page, pedestal=0, shift=0, zero=0, pole=0, threshold=0, taps=(0, 0, 0, 0)):
        current = self.model.lanes[lane].pages[page]
        wanted = [(tm.PAGE_PEDESTAL, pedestal, current.pedestal), (tm.PAGE_SHIFT, shift, current.shift),
                  (tm.PAGE_ZERO, zero, current.zero), (tm.PAGE_POLE, pole, current.pole),
                  (tm.PAGE_THRESHOLD, threshold, current.threshold)]
        wanted += [(tm.PAGE_TAP + k, list(taps)[k] if k < len(taps) else 0, current.taps[k]) for k in range(tm.FIR_TAPS)]
        for index, value, now in wanted:
            if value != now:
                self.write(page_address(lane, page, index), value)

    def set_baselines(self, lane, words):
        for position, word in enumerate(words):
            if self.model.lanes[lane].baseline[position] != word & 0xFFFFFFFF:
                self.write(lane_address(lane, position), word)

    def set_timing(self, fill_length=None, latency=None, pre=None, window=None):
        model = self.model
        if fill_length is not None and fill_length != model.fill_length:
            self.write(tm.ADDR_FILL_LENGTH, fill_length)
        if latency is not None and pre is not None:
            if not 8 <= latency + model.pre_samples <= 262:
                self.write(tm.ADDR_PRE_SAMPLES, pre)
            if latency != model.trg_latency:
                self.write(tm.ADDR_TRG_LATENCY, latency)
            if pre != model.pre_samples:
                self.write(tm.ADDR_PRE_SAMPLES, pre)
        if window is not None and window != model.window:
            self.write(tm.ADDR_WINDOW, window)

    def start_run(self, lane_en):
        if self.model.run:
            self.write(tm.ADDR_CTRL, self.model.lane_en << 4)
        self.write(tm.ADDR_CTRL, 1 | lane_en << 4)

    def stop_run(self):
        self.write(tm.ADDR_CTRL, self.model.lane_en << 4)

    # Streams

    def begin_stream(self):
        if self.stream is not None:
            raise ScenarioError("stream already open")
        self.stream = []
        self.background = []
        self.holds = []
        self.landed = []
        self.taken = []
        self.model.begin_stream()

    def stream_cycle(self):
        return len(self.stream)

    def cycle(self, valid=0, data=0, accept=0, ready=1, hold=False):
        model = self.model
        index = self.stream_cycle()
        if index in self.landings:
            address, value = self.landings.pop(index)
            if model.write(address, value):
                raise ScenarioError(f"timed write of {value:#x} to {address:#x} is refused")
            self.landed.append(index)
        if hold:
            self.check_hold(valid, data, accept)
        frame = model.step(valid, data, accept, ready)
        marks = STIM_HOLD if hold else 0
        if accept and model.last_accept == model.now - 1:
            self.taken.append((index, model.trg_latency + model.pre_samples, model.window))
            if self.marked:
                marks |= STIM_MARKED
        if hold and valid and frame != tm.frame_word(0, [0] * 8, [False] * 8):
            raise ScenarioError(f"held sample at stream cycle {index} has a frame with energy or a peak")
        self.stream.append((ready, accept, valid, data, marks))
        if frame is not None:
            self.frames.append(frame)
        return frame

    def check_hold(self, valid, data, accept):
        """The bench repeats a held sample until its timed write lands, so each copy must leave every
        state, frame and ring word as it was: FILL_LENGTH 1, no accept, enabled lanes at rest."""
        model = self.model
        if model.fill_length != 1 or accept:
            raise ScenarioError("a held sample needs FILL_LENGTH 1 and no accept")
        self.holds.append(self.stream_cycle())
        if valid:
            channels = tm.unpack_samples(data)
            for k in range(4):
                if model.lane_en >> k & 1:
                    model.check_quiet(k, channels[2 * k:2 * k + 2], 0)

    def timed_write(self, address, data, offset):
        """A write that the bench starts while it holds the coming stream cycle, and times so that the
        sample offset cycles after the held one is the first to carry the new value."""
        index = self.stream_cycle()
        self.landings[index + offset] = (address, data)
        self.command(OP_BACKGROUND | OP_TIMED | OP_WRITE, 2 << 4, address, data, arg=offset, at=index)
        return index + offset

    def calibration_write(self, address, data):
        """A write on the hclk phase of the timed writes, from which the bench learns their landing."""
        if self.model.write(address, data):
            raise ScenarioError("calibration write is refused")
        self.command(OP_TIMED | OP_WRITE, 2 << 4, address, data)
        self.blocking_time()

    def check_holds(self):
        """The held cycles shift everything after them, so no event may read across a hold or decide
        its accept next to a landing."""
        for index, depth, window in self.taken:
            first = index - depth
            for hold in self.holds:
                if first < hold <= max(index, first + window - 1):
                    raise ScenarioError(f"event accepted at stream cycle {index} reads across the hold at {hold}")
            # The model applies the write at its landing sample, a cycle after the register changes, so
            # an accept just before it would get another header LANE_EN
            for landing in self.landed:
                if abs(index - landing) <= 2:
                    raise ScenarioError(f"accept at stream cycle {index} is next to the landing at {landing}")
        for landing in self.landings:
            raise ScenarioError(f"timed write landing at stream cycle {landing} is beyond the stream")

    def idle_cycles(self, count, ready=1):
        for _ in range(count):
            self.cycle(ready=ready)

    def try_accept(self):
        """True if an accept in the coming cycle has one outcome whatever the free timing is."""
        model = self.model
        try:
            outcome = model.decide()
        except ScenarioError:
            return None
        if outcome.startswith("uncertain"):
            return None
        if outcome == "accepted":
            first = model.now - model.trg_latency - model.pre_samples
            for cycles in model.uncertain_lane_en.values():
                if any(first <= cycle < first + model.window for cycle in cycles):
                    return None
        return outcome

    def end_stream(self, tail=16, position_free=False):
        while self.model.pending:
            self.cycle()
        self.idle_cycles(tail)
        self.check_holds()
        for ready, accept, valid, data, marks in self.stream:
            self.stim.append(marks | ready << 107 | accept << 106 | valid << 104 | data)
        self.commands.extend(self.background)
        flags = FLAG_POSITION_FREE if position_free else 0
        self.commands.append((OP_STREAM, flags, 0, 0, self.model.fill_length, 0, len(self.stream), 0))
        self.stream = None
        self.background = []

    def background_write(self, address, data):
        """A write issued at this stream cycle, whose effect lands within BRIDGE_CYCLES."""
        model = self.model
        at = self.stream_cycle()
        start = model.now
        # A sample carries the LANE_EN of the cycle before it, so the window runs two cycles on
        window = range(start, start + tm.BRIDGE_CYCLES + 3)
        if address in (tm.ADDR_CTRL, tm.ADDR_TRG_LATENCY, tm.ADDR_PRE_SAMPLES, tm.ADDR_WINDOW):
            model.uncertain_ctrl.update(window)
        if address == tm.ADDR_CTRL:
            changed = (model.lane_en ^ (data >> 4)) & 0xF
            for lane in range(4):
                if changed >> lane & 1:
                    model.quiet.setdefault(lane, set()).update(window)
                    model.uncertain_lane_en.setdefault(lane, set()).update(window)
        error = model.write(address, data)
        self.command(OP_BACKGROUND | OP_WRITE, (FLAG_ERROR if error else 0) | 2 << 4, address, data, at=at)

    def background_reset(self, length_ns):
        """rst_n asserted in this stream cycle for length_ns; the stream must then rest."""
        model = self.model
        at = self.stream_cycle()
        cycles = length_ns / PERIOD_NS
        marker = len(model.words)
        model.main_reset()
        model.derand_empty()
        model.reset_until = model.now + math.ceil(cycles) + 6
        self.command(OP_BACKGROUND | OP_MAIN_RESET, data=int(round(length_ns * 1000)), expect=marker, at=at)
        return math.floor(cycles) - 1

    def drain(self, rate=False, timeout=20000):
        self.model.idle(1, 4)
        self.command(OP_DRAIN, FLAG_RATE if rate else 0, expect=len(self.model.words), arg=timeout)
        self.model.derand_empty()

    def idle(self, cycles):
        self.model.idle(cycles, cycles + 4)
        self.command(OP_IDLE, arg=cycles)

    def main_reset(self, length_ns=0):
        marker = len(self.model.words)
        self.model.main_reset()
        self.model.derand_empty()
        self.command(OP_MAIN_RESET, data=int(round(length_ns * 1000)), expect=marker)

    def test_mode_reset(self):
        """rst_n with test_mode at 1, released just before the next stream starts."""
        marker = len(self.model.words)
        self.model.main_reset()
        self.model.derand_empty()
        self.command(OP_TEST_RESET, expect=marker)

    def branch(self, build):
        """Both continuations after a live register write cut by hresetn: build(scenario, taken) is
        called with taken True for the new value and False for the old one. The bench plays the
        branch that matches the value it read back and skips the other."""
        if self.stream is not None:
            raise ScenarioError("a branch inside a stream")
        saved = (self.commands, self.stim, self.frames, self.model.history)
        self.commands, self.stim, self.frames, self.model.history = [], [], [], {}
        base = len(self.model.words)
        branches = []
        for taken in (True, False):
            branch = copy.deepcopy(self)
            branch.model.history = dict(saved[3])
            build(branch, taken)
            if branch.stream is not None:
                raise ScenarioError("a branch ends inside a stream")
            branches.append(branch)
        self.commands, self.stim, self.frames, self.model.history = saved
        new, old = branches
        if state_signature(new.model) != state_signature(old.model):
            raise ScenarioError("the two branches leave the design in different states")
        new_words = new.model.words[base:]
        old_words = old.model.words[base:]
        old_commands = []
        for record in old.commands:
            if record[0] in WORD_REFERENCES:
                record = record[:4] + (record[4] + len(new_words),) + record[5:]
            old_commands.append(record)
        new_commands = new.commands + [(OP_JUMP, 0, 0, len(old.stim), len(old.frames), len(old_words),
                                        len(old_commands), 0)]
        self.commands.append((OP_BRANCH, 0, 0, len(new.stim), len(new.frames), len(new_words),
                              len(new_commands), 0))
        self.commands += new_commands + old_commands
        self.stim += new.stim + old.stim
        self.frames += new.frames + old.frames
        new.model.words = new.model.words + old_words
        self.model = new.model
        self.rng = new.rng

    def end(self):
        self.command(OP_END, data=len(self.model.words), expect=len(self.frames), mask=len(self.stim))

    # Output

    def start_marking(self):
        """From here on accepts are marked, and so are the headers of their events."""
        self.marked = True
        self.marked_from = len(self.model.words)

    def word_marked(self, index, kind):
        return self.marked_from is not None and index >= self.marked_from and kind & WORD_HEADER_1

    def write_files(self, folder, header):
        os.makedirs(folder, exist_ok=True)
        outputs = {
            "cmd": [f"{r[7]:08x}{r[6]:08x}{r[5]:08x}{r[4]:08x}{r[3]:08x}{r[2]:04x}{r[1]:02x}{r[0]:02x}"
                    for r in self.commands],
            "stim": [f"{word:027x}" for word in self.stim],
            "frame": [f"{word:028x}" for word in self.frames],
            "word": [f"{kind | (WORD_MARKED if self.word_marked(index, kind) else 0):01x}{word:016x}"
                     for index, (kind, word) in enumerate(self.model.words)],
        }
        for suffix, lines in outputs.items():
            with open(os.path.join(folder, f"{self.name}.{suffix}"), "w") as handle:
                handle.write(f"// {header}\n")
                handle.write("\n".join(lines or ["0"]) + "\n")
        return {suffix: len(lines) for suffix, lines in outputs.items()}


# Pulse sources

SHAPE = [0.22, 0.78, 1.0, 0.74, 0.42, 0.21, 0.1, 0.04]


class PulseChannel:
    """Detector-like samples: pulses with a slow pile-up tail, dual gain, noise."""

    def __init__(self, rng, pedestal_high, pedestal_low, shift, rate, mean_amplitude, max_amplitude=30000):
        self.rng = rng
        self.pedestal_high = pedestal_high
        self.pedestal_low = pedestal_low
        self.shift = shift
        self.rate = rate
        self.mean = mean_amplitude
        self.maximum = max_amplitude
        self.pulses = []
        self.time = 0
        self.quiet = False

    def signal(self, time):
        total = 0.0
        for start, amplitude in self.pulses:
            age = time - start
            if 0 <= age < len(SHAPE):
                total += amplitude * SHAPE[age]
            if age >= 2:
                total += 0.06 * amplitude * math.exp(-(age - 2) / 18.0)
        return total

    def next(self, baseline=0):
        if not self.quiet and self.rng.random() < self.rate:
            self.pulses.append((self.time, min(self.maximum, self.rng.expovariate(1.0 / self.mean))))
        self.pulses = [(s, a) for s, a in self.pulses if self.time - s < 120]
        level = baseline + self.signal(self.time)
        self.time += 1
        if self.quiet:
            return at_rest(self.pedestal_high, baseline)
        noise = self.rng.randint(-2, 2)
        high = int(round(self.pedestal_high + level)) + noise
        if high <= 4095:
            return 0, max(0, high)
        low = int(round(self.pedestal_low + level / (1 << self.shift))) + noise
        return 1, max(0, min(4095, low))


def at_rest(pedestal, baseline):
    """A high-gain sample that normalizes to exactly 0."""
    value = pedestal + baseline
    if not 0 <= value <= 4095:
        raise ScenarioError("pedestal and baseline give no sample at rest")
    return 0, value


def channel_baseline(model, channel, position):
    word = model.lanes[channel // 2].baseline[position] or 0
    return tm.signed(word >> (16 * (channel % 2)), 16)


def realistic_pages(sc, lane, rng):
    for j in range(2):
        zero = rng.randint(960, 990)
        pole = rng.randint(40, 160)
        taps = [rng.randint(20, 60), rng.randint(80, 140), rng.randint(60, 110), rng.randint(10, 40)]
        threshold = rng.randint(20, 60)
        sc.set_page(lane, 2 * j, pedestal=rng.randint(180, 320), shift=0, zero=zero, pole=pole,
                    threshold=threshold, taps=taps)
        sc.set_page(lane, 2 * j + 1, pedestal=rng.randint(40, 110), shift=3, zero=zero, pole=pole,
                    threshold=threshold, taps=taps)


def pulse_sources(sc, rng, rate=0.03, mean=700):
    sources = []
    for channel in range(8):
        lane, j = divmod(channel, 2)
        pages = sc.model.lanes[lane].pages
        sources.append(PulseChannel(rng, pages[2 * j].pedestal, pages[2 * j + 1].pedestal,
                                    pages[2 * j + 1].shift, rate, mean))
    return sources


def stream_position(model):
    """Fill position that a valid sample in the coming cycle will get."""
    if model.run and model.position_started:
        return model.position
    return 0


def sources_cycle(sc, sources, valid=1, accept=0, ready=1):
    position = stream_position(sc.model)
    channels = [source.next(channel_baseline(sc.model, c, position)) for c, source in enumerate(sources)]
    return sc.cycle(valid, pack_samples(channels), accept, ready)


def random_baselines(rng, count, spread):
    return [(rng.randint(-spread, spread) & 0xFFFF) | (rng.randint(-spread, spread) & 0xFFFF) << 16
            for _ in range(count)]


def random_channels(rng):
    return [(rng.randint(0, 1), rng.randint(0, 4095)) for _ in range(8)]


# Runs

def run_workload(seed=11):
    sc = Scenario("workload", seed)
    rng = sc.rng
    fill = 32
    sc.set_timing(fill_length=fill)
    for lane in range(4):
        realistic_pages(sc, lane, rng)
        sc.set_baselines(lane, random_baselines(rng, fill, 24))
    sc.start_run(0xF)
    sources = pulse_sources(sc, rng, rate=0.035, mean=650)
    sustained = 12000
    sc.command(OP_FIGURES, data=sustained - 1, arg=0)
    sc.begin_stream()
    next_accept = 320
    for index in range(sustained):
        accept = 0
        if index >= next_accept and sc.try_accept() == "accepted":
            accept = 1
            next_accept = index + rng.randint(150, 210)
        sources_cycle(sc, sources, 1, accept, 1 if rng.random() < 0.92 else 0)
    sc.end_stream()
    sc.drain()
    sc.read_counters()
    sc.read_status()
    sc.stop_run()
    sc.end()
    return sc


def run_registers(seed=12):
    sc = Scenario("registers", seed)
    rng = sc.rng
    top = [tm.ADDR_ID, tm.ADDR_CTRL, tm.ADDR_FILL_LENGTH, tm.ADDR_TRG_LATENCY, tm.ADDR_PRE_SAMPLES,
           tm.ADDR_WINDOW, tm.ADDR_STATUS, tm.ADDR_EVENT_COUNT, tm.ADDR_DROP_BUSY, tm.ADDR_DROP_FULL,
           tm.ADDR_DROP_EARLY]

    # Reset values
    for address in top:
        sc.read(address)
    for lane in range(4):
        for page in range(4):
            for index in range(10):
                sc.read(page_address(lane, page, index))

    # Zero-wait transfers
    sc.transfer_idle(False)
    sc.transfer_idle(True)

    # Top registers: limits, refusals and ignored bits
    checks = [
        (tm.ADDR_FILL_LENGTH, [1, 256, 0, 257, 0x1FF, 0x0000_0280, 0xFFFF_FE05, 100]),
        (tm.ADDR_WINDOW, [1, 255, 0, 0x100, 0xFFFF_FF40, 16]),
        (tm.ADDR_TRG_LATENCY, [4, 3, 0, 256, 257, 0x200, 0x1FF, 0xFFFF_FE80, 128]),
        (tm.ADDR_PRE_SAMPLES, [6, 7, 0, 0xFFFF_FF02, 4]),
    ]
    for address, values in checks:
        for value in values:
            sc.write(address, value)
            sc.read(address)
    sc.write(tm.ADDR_TRG_LATENCY, 256)
    sc.write(tm.ADDR_PRE_SAMPLES, 6)
    sc.write(tm.ADDR_PRE_SAMPLES, 7)
    sc.read(tm.ADDR_PRE_SAMPLES)
    sc.write(tm.ADDR_TRG_LATENCY, 1)
    sc.read(tm.ADDR_TRG_LATENCY)
    sc.write(tm.ADDR_TRG_LATENCY, 7)
    sc.write(tm.ADDR_PRE_SAMPLES, 255)
    sc.read(tm.ADDR_PRE_SAMPLES)
    sc.write(tm.ADDR_TRG_LATENCY, 8)
    sc.read(tm.ADDR_TRG_LATENCY)
    sc.write(tm.ADDR_PRE_SAMPLES, 0)
    sc.read(tm.ADDR_PRE_SAMPLES)
    sc.write(tm.ADDR_TRG_LATENCY, 1)
    sc.read(tm.ADDR_TRG_LATENCY)
    sc.read(tm.ADDR_PRE_SAMPLES)

    # And back from (1, 255) to (256, 6): both single steps are refused, three writes get there
    for address, value in ((tm.ADDR_TRG_LATENCY, 256), (tm.ADDR_PRE_SAMPLES, 6), (tm.ADDR_TRG_LATENCY, 7),
                           (tm.ADDR_PRE_SAMPLES, 6), (tm.ADDR_TRG_LATENCY, 256)):
        sc.write(address, value)
        sc.read(tm.ADDR_TRG_LATENCY)
        sc.read(tm.ADDR_PRE_SAMPLES)
    sc.write(tm.ADDR_PRE_SAMPLES, 1)
    sc.write(tm.ADDR_TRG_LATENCY, 128)
    sc.write(tm.ADDR_PRE_SAMPLES, 4)
    for value in (0xF0, 0xA0, 0xFFFF_FF0E, 0x50):
        sc.write(tm.ADDR_CTRL, value)
        sc.read(tm.ADDR_CTRL)
    sc.write(tm.ADDR_CTRL, 0)

    # Read-only registers keep their value
    for address in (tm.ADDR_ID, tm.ADDR_STATUS, tm.ADDR_EVENT_COUNT, tm.ADDR_DROP_BUSY,
                    tm.ADDR_DROP_FULL, tm.ADDR_DROP_EARLY):
        sc.write(address, 0xFFFF_FFFF)
        sc.read(address)

    # Unmapped addresses
    for address in (0x002C, 0x0030, 0x0100, 0x0800, 0x0FFC, 0x5000, 0x8004, 0xFFFC):
        sc.write(address, 0x1234_5678)
        sc.read(address)
    for lane in range(4):
        for word in (0x10A, 0x10F, 0x13A, 0x140, 0x200, 0x3FF):
            sc.write(lane_address(lane, word), 0xDEAD_BEEF)
            sc.read(lane_address(lane, word))

    # Sizes and alignment
    sc.write(tm.ADDR_WINDOW, 40)
    for size, address in ((0, tm.ADDR_WINDOW), (1, tm.ADDR_WINDOW), (3, tm.ADDR_WINDOW),
                          (2, tm.ADDR_WINDOW + 1), (2, tm.ADDR_WINDOW + 2), (0, tm.ADDR_WINDOW + 3),
                          (1, tm.ADDR_WINDOW + 2), (2, tm.ADDR_ID + 2)):
        sc.write(address, 0x77, size=size)
        sc.read(address, size=size)
        sc.read(tm.ADDR_WINDOW)

    # Unselected transfers and a slow slave ahead
    sc.write(tm.ADDR_WINDOW, 99, unselected=True)
    sc.read(tm.ADDR_WINDOW)
    sc.write(tm.ADDR_WINDOW, 41, other_wait=3)
    sc.read(tm.ADDR_WINDOW, other_wait=2)
    sc.read(tm.ADDR_ID, other_wait=1)
    sc.write(lane_address(2, 7), 0x0BAD_F00D, other_wait=4)
    sc.read(lane_address(2, 7), other_wait=1)

    # Page registers of every lane
    for lane in range(4):
        for page in range(4):
            for index in range(10):
                value = rng.getrandbits(32)
                sc.write(page_address(lane, page, index), value)
        for page in range(4):
            for index in range(10):
                sc.read(page_address(lane, page, index))
        for index in range(10):
            sc.write(page_address(lane, 3, index), 0xFFFF_FFFF if index % 2 else 0x8000_0200)
            sc.read(page_address(lane, 3, index))

    # Baseline SRAM with the lane disabled, then enabled
    for lane in range(4):
        words = [rng.getrandbits(32) for _ in range(6)]
        for position in (0, 1, 2, 127, 128, 255):
            sc.write(lane_address(lane, position), words.pop())
        for position in (0, 1, 2, 127, 128, 255):
            sc.read(lane_address(lane, position))
    sc.write(tm.ADDR_CTRL, 0x50)
    for lane in range(4):
        sc.write(lane_address(lane, 1), 0x1111_1111)
        sc.read(lane_address(lane, 1))
        sc.read(page_address(lane, 0, tm.PAGE_POLE))
    sc.write(tm.ADDR_CTRL, 0xA0)
    for lane in range(4):
        sc.write(lane_address(lane, 2), 0x2222_2222)
        sc.read(lane_address(lane, 2))
    sc.write(tm.ADDR_CTRL, 0x00)
    for lane in range(4):
        for position in (1, 2):
            sc.read(lane_address(lane, position))

    # Every word of every lane's baseline SRAM, written and read back
    for lane in range(4):
        for position in range(256):
            sc.write(lane_address(lane, position), rng.getrandbits(32))
    for lane in range(4):
        for position in range(256):
            sc.read(lane_address(lane, position))

    # Each lane disabled alone. The transfer right after the CTRL write reaches its SRAM, while
    # the lanes still enabled refuse theirs, and the one right after the enable is refused.
    for lane in range(4):
        sc.write(tm.ADDR_CTRL, (0xF & ~(1 << lane)) << 4)
        sc.write(lane_address(lane, 200 + lane), rng.getrandbits(32))
        sc.read(lane_address(lane, 200 + lane))
        sc.write(lane_address((lane + 1) % 4, 200 + lane), rng.getrandbits(32))
        sc.read(lane_address((lane + 3) % 4, 200 + lane))
        sc.write(tm.ADDR_CTRL, 0xF0)
        sc.write(lane_address(lane, 200 + lane), rng.getrandbits(32))
        sc.read(lane_address(lane, 200 + lane))
    sc.write(tm.ADDR_CTRL, 0x00)
    for lane in range(4):
        for position in range(200, 204):
            sc.read(lane_address(lane, position))

    # Every top register once more, and a run with its status
    sc.write(tm.ADDR_FILL_LENGTH, 1)
    for lane in range(4):
        sc.set_baselines(lane, [0])
        sc.set_page(lane, 0)
        sc.set_page(lane, 1)
        sc.set_page(lane, 2)
        sc.set_page(lane, 3)
    sc.start_run(0xF)
    sc.read_status()
    sc.write(tm.ADDR_FILL_LENGTH, 2)
    sc.read(tm.ADDR_FILL_LENGTH)
    sc.begin_stream()
    for _ in range(300):
        sc.cycle(1, pack_samples(random_channels(rng)))
    sc.end_stream()
    sc.read_status()
    sc.stop_run()
    sc.read_status()
    for address in top:
        sc.read(address)
    sc.end()
    return sc


def readout_segment(sc, cycles, ready_probability, accept_plan, valid_probability=0.85):
    """accept_plan(index) -> True to try an accept in that stream cycle."""
    rng = sc.rng
    outcomes = {}
    sc.begin_stream()
    for index in range(cycles):
        accept = 0
        if accept_plan(index):
            outcome = sc.try_accept()
            if outcome is not None:
                accept = 1
                outcomes[outcome] = outcomes.get(outcome, 0) + 1
        ready = 1 if rng.random() < ready_probability(index) else 0
        valid = 1 if rng.random() < valid_probability else 0
        sc.cycle(valid, pack_samples(random_channels(rng)), accept, ready)
    return outcomes


def run_readout(seed=13):
    sc = Scenario("readout", seed)
    sc.set_timing(fill_length=1)
    for lane in range(4):
        sc.set_baselines(lane, [0])

    # Back-pressure, early and busy drops
    sc.set_timing(latency=100, pre=3, window=8)
    sc.start_run(0xF)
    plan = set(range(5, 200, 37)) | {400, 401, 402, 405, 407, 408, 409, 600, 603, 900, 1400, 1401, 1900, 2300}
    plan |= set(range(2600, 2900, 13))
    outcomes = readout_segment(sc, 3200, lambda i: 0.55, lambda i: i in plan)
    sc.idle_cycles(800)
    sc.end_stream()
    assert outcomes.get("early") and outcomes.get("busy") and outcomes.get("accepted"), outcomes
    sc.drain(timeout=4000)
    sc.read_counters()
    sc.read_status()
    sc.stop_run()

    # Derandomizer full with ro_ready low, then its drain rate
    sc.set_timing(latency=64, pre=0, window=15)
    sc.start_run(0xE)
    plan = set(range(300, 300 + 40 * 20, 40))
    outcomes = readout_segment(sc, 1200, lambda i: 1 if i < 290 else 0, lambda i: i in plan)
    sc.read_range(tm.ADDR_STATUS, 0x01FF0000, 254 << 16, 256 << 16, background=True)
    for _ in range(100):
        sc.cycle(ready=0)
    sc.end_stream(tail=0)
    assert outcomes.get("full") == 4 and outcomes.get("accepted") == 16, outcomes
    sc.read_counters()
    sc.drain(rate=True)
    sc.read_status()
    sc.stop_run()

    # Longest latency with the most pre-samples it allows, refused settings
    sc.write(tm.ADDR_PRE_SAMPLES, 6)
    sc.write(tm.ADDR_TRG_LATENCY, 256)
    for address, value in ((tm.ADDR_PRE_SAMPLES, 7), (tm.ADDR_TRG_LATENCY, 257), (tm.ADDR_TRG_LATENCY, 0),
                           (tm.ADDR_PRE_SAMPLES, 200), (tm.ADDR_WINDOW, 0)):
        sc.write(address, value)
    for address in (tm.ADDR_TRG_LATENCY, tm.ADDR_PRE_SAMPLES, tm.ADDR_WINDOW):
        sc.read(address)
    sc.write(tm.ADDR_WINDOW, 200)
    sc.start_run(0xF)

    # A WINDOW write while an event is read leaves that event's window as it was
    def settings_change(index):
        if index == 760:
            sc.background_write(tm.ADDR_WINDOW, 100)
        if index == 2000:
            sc.background_write(tm.ADDR_PRE_SAMPLES, 2)
        return index in plan

    plan = {100, 600, 650, 700} | set(range(900, 2600, 50))
    outcomes = readout_segment(sc, 2800, lambda i: 0.0 if 1500 <= i < 1530 else 1.0, settings_change,
                               valid_probability=0.95)
    sc.end_stream()
    assert outcomes.get("accepted", 0) >= 2, outcomes
    sc.drain()
    sc.read_counters()
    sc.stop_run()

    # Oldest samples the ring holds: age 255 with the widest window
    sc.write(tm.ADDR_TRG_LATENCY, 7)
    sc.write(tm.ADDR_PRE_SAMPLES, 255)
    sc.write(tm.ADDR_WINDOW, 255)
    sc.start_run(0x9)
    plan = set(range(300, 3400, 40))
    outcomes = readout_segment(sc, 3400, lambda i: 1.0, lambda i: i in plan)
    sc.end_stream()
    assert outcomes.get("accepted", 0) >= 2, outcomes
    sc.drain()
    sc.read_counters()
    sc.stop_run()

    # Youngest samples (age 1), and single-sample windows back to back
    sc.write(tm.ADDR_PRE_SAMPLES, 4)
    sc.write(tm.ADDR_TRG_LATENCY, 4)
    sc.write(tm.ADDR_WINDOW, 30)
    sc.start_run(0x6)
    plan = set(range(280, 1200, 31)) | {1300, 1301}
    outcomes = readout_segment(sc, 1400, lambda i: 0.8, lambda i: i in plan)
    sc.end_stream()
    sc.drain()
    sc.read_counters()
    sc.stop_run()
    sc.write(tm.ADDR_WINDOW, 1)
    sc.start_run(0xF)
    plan = {300, 301, 302, 303, 310, 312, 313, 500}
    outcomes = readout_segment(sc, 600, lambda i: 0.7, lambda i: i in plan)
    sc.end_stream()
    assert outcomes.get("accepted") == 5 and outcomes.get("busy") == 3, outcomes
    sc.drain()
    sc.read_counters()
    sc.stop_run()
    readout_rules(sc)
    sc.end()
    return sc


class RuleStream:
    """A stream in which accepts are placed one by one, each with the outcome it must have."""

    def __init__(self, sc, ready=1):
        self.sc = sc
        self.ready = ready
        self.taken = []
        sc.begin_stream()

    def cycle(self, accept=0):
        rng = self.sc.rng
        self.sc.cycle(1 if rng.random() < 0.95 else 0, pack_samples(random_channels(rng)), accept, self.ready)

    def until(self, index):
        while self.sc.stream_cycle() < index:
            self.cycle()

    def accept(self, expected, index=None):
        if index is not None:
            self.until(index)
        at = self.sc.stream_cycle()
        outcome = self.sc.try_accept()
        if outcome != expected:
            raise ScenarioError(f"{self.sc.name}: accept at stream cycle {at} gives {outcome}, not {expected}")
        self.cycle(1)
        if expected == "accepted":
            self.taken.append(at)
        return at

    def first_taken(self, index, limit=6000):
        """The first cycle from index on at which an accept is certainly taken."""
        self.until(index)
        while self.sc.try_accept() != "accepted":
            if self.sc.stream_cycle() > index + limit:
                raise ScenarioError(f"{self.sc.name}: no accept can be taken from stream cycle {index} on")
            self.cycle()
        return self.accept("accepted")

    def write(self, address, value, index):
        self.until(index)
        self.sc.background_write(address, value)


def fill_store(stream, first, windows):
    """Takes events back to back, one a window apart, with the windows that the registers give."""
    at = first
    for window in windows:
        stream.accept("accepted", at)
        at += window + 1
    return at


def readout_rules(sc):
    """Accepts at the edges of the busy and full rules, and settings written during events."""
    sc.write(tm.ADDR_FILL_LENGTH, 1)

    # Busy rule: accepts WINDOW and WINDOW + 1 cycles after a taken one, for WINDOW 16, 2 and 255
    sc.set_timing(latency=100, pre=6, window=16)
    sc.start_run(0xF)
    stream = RuleStream(sc)
    a = stream.accept("accepted", 340)
    stream.accept("busy", a + 16)
    b = stream.accept("accepted", a + 17)
    stream.accept("busy", b + 16)
    stream.accept("accepted", b + 17)
    stream.write(tm.ADDR_WINDOW, 2, b + 40)
    a = stream.accept("accepted", b + 120)
    stream.accept("busy", a + 2)
    b = stream.accept("accepted", a + 3)
    stream.accept("busy", b + 1)
    stream.accept("busy", b + 2)
    stream.accept("accepted", b + 3)
    stream.write(tm.ADDR_WINDOW, 255, b + 20)
    a = stream.first_taken(b + 100)
    stream.accept("busy", a + 255)
    stream.accept("full", a + 256)
    stream.until(a + 300)
    sc.end_stream()
    sc.drain()
    sc.read_counters()
    sc.stop_run()

    # TRG_LATENCY, PRE_SAMPLES and WINDOW written while an event is read, early, in the middle
    # and late in it: that event keeps the settings of its accept and the next one takes the new
    sc.set_timing(latency=100, pre=6, window=80)
    sc.start_run(0xF)
    stream = RuleStream(sc)
    a = stream.accept("accepted", 340)
    stream.write(tm.ADDR_TRG_LATENCY, 120, a + 2)
    a = stream.accept("accepted", a + 82)
    stream.write(tm.ADDR_PRE_SAMPLES, 20, a + 8)
    a = stream.accept("accepted", a + 82)
    stream.write(tm.ADDR_WINDOW, 200, a + 13)
    a = stream.first_taken(a + 82)
    stream.write(tm.ADDR_TRG_LATENCY, 60, a + 2)
    stream.write(tm.ADDR_PRE_SAMPLES, 3, a + 70)
    stream.accept("busy", a + 138)
    stream.write(tm.ADDR_WINDOW, 12, a + 140)
    a = stream.first_taken(a + 210)
    stream.accept("busy", a + 12)
    stream.first_taken(a + 13)
    sc.end_stream()
    sc.drain()
    sc.read_counters()
    sc.stop_run()

    # Free rows near a full store with ro_ready low, while earlier events still owe rows. With
    # 252 rows held, two single-sample events fill the store exactly and a third is full.
    sc.set_timing(window=17)
    sc.start_run(0xF)
    stream = RuleStream(sc, ready=0)
    at = fill_store(stream, 330, [17] * 14)
    stream.write(tm.ADDR_WINDOW, 1, at)
    a = stream.accept("accepted", at + 80)
    stream.accept("busy", a + 1)
    stream.accept("accepted", a + 2)
    stream.accept("full", a + 4)
    stream.accept("full", a + 6)
    stream.until(a + 40)
    sc.end_stream()
    sc.read_counters()
    sc.drain()
    sc.stop_run()

    # 227 rows held: an event of WINDOW 16 is taken, and the next, 17 cycles later, finds too
    # little room only because the first still owes rows
    sc.set_timing(window=5)
    sc.start_run(0xF)
    stream = RuleStream(sc, ready=0)
    stream.accept("accepted", 330)
    stream.write(tm.ADDR_WINDOW, 16, 340)
    at = fill_store(stream, 420, [16] * 13)
    a = stream.accept("accepted", at)
    stream.accept("full", a + 17)
    stream.until(a + 60)
    sc.end_stream()
    sc.read_counters()
    sc.drain()
    sc.stop_run()

    # 222 rows held: two events of WINDOW 16 fill the store exactly. A write of WINDOW 255
    # five cycles into the second would overfill it if that event took it up
    sc.set_timing(window=17)
    sc.start_run(0xF)
    stream = RuleStream(sc, ready=0)
    stream.accept("accepted", 330)
    stream.write(tm.ADDR_WINDOW, 16, 340)
    at = fill_store(stream, 420, [16] * 12)
    a = stream.accept("accepted", at)
    a = stream.accept("accepted", a + 17)
    stream.write(tm.ADDR_WINDOW, 255, a + 5)
    stream.accept("full", a + 80)
    stream.until(a + 120)
    sc.end_stream()
    sc.read_counters()
    sc.drain()
    sc.read_counters()
    sc.stop_run()


def simple_traffic(sc, cycles, rng, accept_every=0, valid_probability=0.9, ready_probability=0.9):
    sc.begin_stream()
    next_accept = 280
    for index in range(cycles):
        accept = 0
        if accept_every and index >= next_accept and sc.try_accept() == "accepted":
            accept = 1
            next_accept = index + rng.randint(accept_every // 2, accept_every)
        sc.cycle(1 if rng.random() < valid_probability else 0, pack_samples(random_channels(rng)), accept,
                 1 if rng.random() < ready_probability else 0)


def configure_basic(sc, rng, lanes=0xF, fill=8):
    """Pages with a plain pulse response and zero baselines: enough to give peaks in frames."""
    sc.set_timing(fill_length=fill)
    for lane in range(4):
        if lanes >> lane & 1:
            sc.set_baselines(lane, [0] * fill)
            for page in range(4):
                sc.set_page(lane, page, pedestal=rng.randint(0, 400), shift=page % 2 * 2, zero=rng.randint(0, 300),
                            pole=rng.randint(-100, 300), threshold=rng.randint(-50, 200),
                            taps=[rng.randint(-60, 200) for _ in range(4)])


def random_register_state(sc, rng, keep_lane3_off=True):
    fill = rng.randint(1, 8)
    latency = rng.randint(20, 250)
    pre = rng.randint(0, 262 - latency)
    sc.set_timing(fill_length=fill, latency=latency, pre=min(pre, 255), window=rng.randint(1, 60))
    for _ in range(2):
        lane = rng.randint(0, 3)
        sc.write(page_address(lane, rng.randint(0, 3), rng.randint(0, 9)), rng.getrandbits(32))
    lanes = rng.randint(0, 15) & (0x7 if keep_lane3_off else 0xF)
    if rng.random() < 0.5:
        sc.start_run(lanes)
    else:
        sc.write(tm.ADDR_CTRL, lanes << 4)


def check_reset_values(sc):
    for address in (tm.ADDR_CTRL, tm.ADDR_FILL_LENGTH, tm.ADDR_TRG_LATENCY, tm.ADDR_PRE_SAMPLES,
                    tm.ADDR_WINDOW, tm.ADDR_STATUS, tm.ADDR_EVENT_COUNT, tm.ADDR_DROP_BUSY,
                    tm.ADDR_DROP_FULL, tm.ADDR_DROP_EARLY):
        sc.read(address)
    for lane in range(4):
        sc.read(page_address(lane, lane % 4, tm.PAGE_POLE))
        sc.read(page_address(lane, 3 - lane % 4, tm.PAGE_TAP))


def live_register_cuts(sc, rng):
    """hresetn in every hclk cycle of a write to WINDOW and to a page register of a running lane.
    The value read back picks the branch, whose events and frames use that value."""
    sc.write(tm.ADDR_CTRL, 0)
    sc.write(tm.ADDR_FILL_LENGTH, 1)
    sc.set_timing(latency=40, pre=2, window=12)
    for lane in range(3):
        sc.set_baselines(lane, [0])
        for page in range(4):
            sc.set_page(lane, page, pedestal=200, shift=2 * (page % 2), zero=0, pole=100, threshold=40,
                        taps=[96, 100, 60, 20])
    tap = page_address(1, 0, tm.PAGE_TAP)
    rest = 200

    def samples(rng, pulse=0):
        channels = random_channels(rng)
        channels[2] = (0, rest + pulse)
        channels[3] = (0, rest)
        return pack_samples(channels)

    for address, values, steps in ((tm.ADDR_WINDOW, (12, 29), 16), (tap, (96, 416), 18)):
        for k in range(steps):
            old, new = values if k % 2 == 0 else values[::-1]
            sc.start_run(0x7)

            # Lane 1 rests from here on, so that neither value of the tap can change a frame,
            # and no accept is placed while either WINDOW may be in force
            sc.begin_stream()
            for _ in range(60):
                sc.cycle(1 if rng.random() < 0.9 else 0, samples(rng))
            at = sc.stream_cycle()
            sc.model.quiet.setdefault(1, set()).update(range(sc.model.now, sc.model.now + 220))
            sc.command(OP_BACKGROUND | OP_WR_HRST, FLAG_LIVE | 2 << 4, address, data=new, expect=old,
                       mask=0xFFFFFFFF, arg=k, at=at)
            for _ in range(220):
                sc.cycle(1 if rng.random() < 0.9 else 0, samples(rng))
            sc.end_stream(tail=0)

            def after(branch, taken, address=address, old=old, new=new, k=k):
                branch.model.write(address, new if taken else old)
                branch.begin_stream()
                for index in range(210):
                    accept = 0
                    if index % 40 == 5 and index > 40:
                        if branch.try_accept() != "accepted":
                            raise ScenarioError(f"hresetn step {k}: an accept after the cut is not taken")
                        accept = 1
                    pulse = 1500 if index % 40 in (20, 21) else 0
                    branch.cycle(1, samples(branch.rng, pulse), accept, 1 if branch.rng.random() < 0.9 else 0)
                branch.end_stream()
                branch.drain()
                branch.read_counters()
                branch.stop_run()
                branch.read(address)
                if branch.model.read(address)[1] != new:
                    branch.write(address, new)

            sc.branch(after)


def run_resets(seed=14):
    sc = Scenario("resets", seed)
    rng = sc.rng
    kept = rng.getrandbits(32)
    for lane in range(4):
        sc.set_baselines(lane, [0] * 8)
        sc.write(lane_address(lane, 100), kept ^ lane)

    # rst_n alone in mid-traffic, with a bridge write in flight
    configure_basic(sc, rng, lanes=0x7)
    sc.set_timing(latency=60, pre=2, window=10)
    sc.start_run(0x7)
    target = page_address(3, 2, tm.PAGE_THRESHOLD)
    sc.write(target, 0x1234)
    sc.begin_stream()
    for index in range(700):
        accept = 1 if index % 47 == 0 and sc.try_accept() == "accepted" else 0
        sc.cycle(1, pack_samples(random_channels(rng)), accept, 1 if rng.random() < 0.6 else 0)
    sc.command(OP_BACKGROUND | OP_WRITE, FLAG_EITHER | 2 << 4, target, 0x4321, at=sc.stream_cycle())
    for _ in range(9):
        sc.cycle(1, pack_samples(random_channels(rng)))
    inside = sc.background_reset(RESET_NS)
    for index in range(inside + 10):
        in_reset = 1 <= index < inside
        sc.cycle(1 if in_reset else 0, pack_samples(random_channels(rng)) if in_reset else 0,
                 1 if in_reset and index % 3 == 0 else 0)
    sc.end_stream()
    sc.idle(10)
    check_reset_values(sc)
    sc.read(target)
    for lane in range(4):
        sc.read(lane_address(lane, 100))

    # hresetn alone in mid-traffic: writes in flight, then accesses in the first hclk cycle
    configure_basic(sc, rng, lanes=0x7)
    sc.set_timing(latency=90, pre=5, window=12)
    sc.start_run(0x7)
    olds = [rng.getrandbits(32) for _ in range(3)]
    for number, value in enumerate(olds):
        sc.write(lane_address(3, 201 + number), value)
    sc.begin_stream()
    for index in range(1600):
        accept = 1 if index % 53 == 0 and sc.try_accept() == "accepted" else 0
        if index in (400, 900, 1300):
            number = (400, 900, 1300).index(index)
            sc.command(OP_BACKGROUND | OP_WR_HRST, 2 << 4, lane_address(3, 201 + number),
                       data=olds[number] ^ 0xA5A5_5A5A, expect=olds[number], mask=0xFFFFFFFF,
                       arg=(3, 6, 9)[number], at=sc.stream_cycle())
        sc.cycle(1 if rng.random() < 0.9 else 0, pack_samples(random_channels(rng)), accept,
                 1 if rng.random() < 0.7 else 0)
    sc.end_stream()
    sc.drain()
    sc.read_counters()
    sc.stop_run()

    # Minimum-length resets in every cycle of a bridge write, from a random state. Each
    # composite step reads the target back (old or new value) and writes the old one again.
    for k in range(15):
        random_register_state(sc, rng)
        simple_traffic(sc, 40, rng, ready_probability=0.5)
        sc.end_stream()
        old = rng.getrandbits(32)
        address = lane_address(3, 202 + k % 8)
        sc.write(address, old)
        sc.command(OP_WR_HRST, (k % 2) | 2 << 4, address, data=~old, expect=old, mask=0xFFFFFFFF, arg=k)
        sc.blocking_time()
    live_register_cuts(sc, rng)
    targets = [tm.ADDR_WINDOW, page_address(1, 2, tm.PAGE_TAP + 1), tm.ADDR_CTRL, page_address(2, 0, tm.PAGE_POLE)]
    for k in range(44):
        random_register_state(sc, rng)
        simple_traffic(sc, 30, rng, ready_probability=0.5)
        sc.end_stream()
        address = targets[k % 4]
        new = {tm.ADDR_WINDOW: 77, tm.ADDR_CTRL: 0xF1}.get(address, 0x155)
        op = OP_WR_BOTH if k % 4 == 3 else OP_WR_RST
        sc.command(OP_MARK, expect=len(sc.model.words))
        sc.model.main_reset()
        sc.model.derand_empty()
        reset_value = sc.model.read(address)[1]
        sc.command(op, 2 << 4, address, data=new, expect=reset_value, mask=0xFFFFFFFF, arg=k)
        sc.blocking_time()
        if k % 11 == 0:
            check_reset_values(sc)

    # First access after the main domain leaves reset
    sc.command(OP_MARK, expect=len(sc.model.words))
    for k in range(10):
        sc.command(OP_RST_ACCESS, (FLAG_FIRST if k == 0 else 0) | (FLAG_LAST if k == 9 else 0),
                   tm.ADDR_WINDOW, data=40 + k, expect=16, arg=k)
        sc.model.main_reset()
        sc.model.derand_empty()
        sc.blocking_time()
    sc.write(tm.ADDR_WINDOW, 16)

    # A long main reset, with ID and CTRL read while it lasts
    sc.main_reset(300.0)

    # With test_mode at 1 the main domain follows rst_n without the synchronizer, so the
    # sample in the first cycle after rst_n rises already gives a frame
    sc.test_mode_reset()
    sc.begin_stream()
    for _ in range(24):
        sc.cycle(1, pack_samples(random_channels(rng)))
    sc.end_stream()
    sc.main_reset(RESET_NS)

    # Frames and readout after the resets
    configure_basic(sc, rng)
    sc.set_timing(latency=128, pre=4, window=16)
    sc.start_run(0xF)
    simple_traffic(sc, 1500, rng, accept_every=120)
    sc.end_stream()
    sc.drain()
    sc.read_counters()
    for lane in range(4):
        sc.read(lane_address(lane, 100))
    sc.end()
    return sc


def run_saturation(seed=15):
    sc = Scenario("saturation", seed)
    rng = sc.rng
    fill = 4
    sc.set_timing(fill_length=fill)
    full_taps = [511, 511, 511, 511]
    setups = [
        # lane 0: large shift, both pedestal extremes, strongest zero and pole
        [dict(pedestal=0, shift=3, zero=1023, pole=511, threshold=-32768, taps=full_taps),
         dict(pedestal=4095, shift=3, zero=1023, pole=511, threshold=32767, taps=full_taps)],
        # lane 1: most negative pole and taps
        [dict(pedestal=2048, shift=3, zero=0, pole=-511, threshold=0, taps=[-512, -512, -512, -512]),
         dict(pedestal=0, shift=2, zero=512, pole=-511, threshold=100, taps=[256, -512, 511, -1])],
    ]
    for lane in range(4):
        for j in range(2):
            if lane < 2:
                high, low = setups[lane][0], setups[lane][1]
                if j:
                    high, low = low, high
            else:
                high = dict(pedestal=rng.choice([0, 4095, rng.randint(0, 4095)]), shift=rng.randint(0, 3),
                            zero=rng.choice([0, 1023, rng.randint(0, 1023)]),
                            pole=rng.choice([-511, 511, rng.randint(-511, 511)]),
                            threshold=rng.randint(-32768, 32767),
                            taps=[rng.choice([-512, 511, rng.randint(-512, 511)]) for _ in range(4)])
                low = dict(high, pedestal=4095 - high["pedestal"], shift=3)
            sc.set_page(lane, 2 * j, **high)
            sc.set_page(lane, 2 * j + 1, **low)
        extreme = [0x8000, 0x7FFF, 0x8000, 0x7FFF]
        sc.set_baselines(lane, [extreme[p] | extreme[(p + lane + 1) % 4] << 16 for p in range(fill)])
    sc.start_run(0xF)
    sc.begin_stream()
    for index in range(3000):
        phase = (index // 40) % 4
        channels = []
        for c in range(8):
            if phase == 0:
                channels.append((rng.randint(0, 1), rng.choice([0, 4095])))
            elif phase == 1:
                value = 4095 if (index // 6) % 2 else 0
                channels.append(((index // 13) % 2, value))
            elif phase == 2:
                channels.append((rng.randint(0, 1), rng.randint(0, 4095)))
            else:
                channels.append((c % 2, rng.choice([0, 1, 2047, 2048, 4094, 4095])))
        accept = 1 if index % 97 == 0 and sc.try_accept() == "accepted" else 0
        sc.cycle(1 if rng.random() < 0.95 else 0, pack_samples(channels), accept, 1)
    sc.end_stream()
    sc.drain()
    pole_limits(sc)
    sc.stop_run()
    sc.end()
    reached = set()
    for lane in sc.model.lanes:
        for channel in lane.channels:
            reached |= channel.extremes
    missing = {(stage, sign) for stage in "xuyf" for sign in (-1, 1)} - reached
    if missing:
        raise ScenarioError(f"saturation run misses {sorted(missing)}")
    return sc


def pole_limits(sc, low_poles=(300, 511)):
    """The pole state of every page of every lane runs into both limits from an unsaturated u.
    High-gain pages take x = +-2047 with POLE = 511, low-gain pages x = +-16376 with a random
    POLE of 300 or more, so that u + p y leaves 16 bits while u does not."""
    rng = sc.rng
    fill = sc.model.fill_length
    sc.write(tm.ADDR_CTRL, 0)
    for lane in range(4):
        sc.set_baselines(lane, [0] * fill)
        for j in range(2):
            sc.set_page(lane, 2 * j, pedestal=2048, shift=0, zero=0, pole=511, threshold=0, taps=[256, 0, 0, 0])
            sc.set_page(lane, 2 * j + 1, pedestal=2048, shift=3, zero=0, pole=rng.randint(*low_poles), threshold=0,
                        taps=[256, 0, 0, 0])
    sc.start_run(0xF)
    sc.begin_stream()
    reached = set()
    for gain in (0, 1):
        for sign in (1, -1, 1):
            for index in range(48):
                channels = []
                for c in range(8):
                    # The two channels of a lane take opposite signs, so both meet each limit
                    level = sign if c % 2 == 0 else -sign
                    channels.append((gain, 4095 if level > 0 else 1))
                valid = 0 if index % 11 == 10 else 1
                sc.cycle(valid, pack_samples(channels))
                if not valid:
                    continue
                for lane_number, lane in enumerate(sc.model.lanes):
                    for j, channel in enumerate(lane.channels):
                        y = channel.last["y"]
                        if y in (-32768, 32767) and abs(channel.last["u"]) < 32767:
                            reached.add((lane_number, 2 * j + gain, 1 if y > 0 else -1))
    sc.end_stream()
    missing = {(lane, page, sign) for lane in range(4) for page in range(4) for sign in (1, -1)} - reached
    if missing:
        raise ScenarioError(f"pole limits not reached on {sorted(missing)}")


def run_baseline_table(seed=16):
    sc = Scenario("baseline_table", seed)
    rng = sc.rng
    fill = 37
    sc.set_timing(fill_length=fill)
    for lane in range(4):
        words = []
        for position in range(fill):
            pair = [100 if position % 2 == 0 else 400, rng.randint(-600, 1500) // 8 * 8]
            if lane == 0:
                pair[1] = 400 if position % 2 == 0 else 100
            words.append((pair[0] & 0xFFFF) | (pair[1] & 0xFFFF) << 16)
        sc.set_baselines(lane, words)
        for j in range(2):
            zero, pole = rng.randint(900, 1000), rng.randint(100, 400)
            taps = [rng.randint(30, 90), rng.randint(60, 160), rng.randint(40, 120), rng.randint(0, 50)]
            sc.set_page(lane, 2 * j, pedestal=rng.randint(700, 900), zero=zero, pole=pole, threshold=0, taps=taps)
            sc.set_page(lane, 2 * j + 1, pedestal=rng.randint(100, 200), shift=3, zero=zero, pole=pole,
                        threshold=0, taps=taps)
    sc.set_timing(latency=40, pre=2, window=6)
    sc.start_run(0xF)
    sc.begin_stream()
    for index in range(2000):
        valid = 0 if index % 17 in (5, 6) or 900 <= index < 913 else 1
        position = stream_position(sc.model)
        channels = []
        for c in range(8):
            lane, j = divmod(c, 2)
            base = channel_baseline(sc.model, c, position)
            pages = sc.model.lanes[lane].pages
            if index % 3 == 1 and base % 8 == 0 and base // 8 + pages[2 * j + 1].pedestal >= 0:
                channels.append((1, pages[2 * j + 1].pedestal + base // 8))
            else:
                channels.append(at_rest(pages[2 * j].pedestal, base))
        accept = 1 if index % 71 == 0 and sc.try_accept() == "accepted" else 0
        sc.cycle(valid, pack_samples(channels), accept, 1)
        for lane in sc.model.lanes:
            for channel in lane.channels:
                if channel.last.get("x"):
                    raise ScenarioError("pedestal-only input gave x other than 0")
    sc.end_stream()
    sc.drain()
    sc.stop_run()
    sc.end()
    for frame in sc.frames:
        if frame & ((1 << 104) - 1):
            raise ScenarioError("pedestal-only frame with energy or peaks")
    return sc


def run_gain_switch(seed=17):
    sc = Scenario("gain_switch", seed)
    rng = sc.rng
    sc.set_timing(fill_length=1)
    for lane in range(4):
        sc.set_baselines(lane, [0])
        for j in range(2):
            taps = [rng.randint(40, 90), rng.randint(90, 150), rng.randint(40, 90), rng.randint(0, 30)]
            pedestal_high, pedestal_low = rng.randint(100, 300), rng.randint(30, 120)
            sc.set_page(lane, 2 * j, pedestal=pedestal_high, shift=0, zero=0, pole=0, threshold=150, taps=taps)
            sc.set_page(lane, 2 * j + 1, pedestal=pedestal_low, shift=3, zero=0, pole=0, threshold=150, taps=taps)
    sc.start_run(0xF)
    sc.begin_stream()
    example = [2000, 12000, 6000, 2400, 800]
    for burst in range(60):
        amplitude = rng.randint(5000, 30000)
        shapes = example if burst == 0 else [int(amplitude * s) for s in (0.16, 0.6, 1.0, 0.5, 0.2, 0.07)]
        gap = rng.randint(14, 30)
        counts = [0] * 8
        for index in range(len(shapes) + gap):
            channels = []
            for c in range(8):
                pages = sc.model.lanes[c // 2].pages
                level = shapes[index] if index < len(shapes) else 0
                pedestal_high = pages[2 * (c % 2)].pedestal
                if level + pedestal_high <= 4095:
                    channels.append((0, level + pedestal_high))
                else:
                    channels.append((1, pages[2 * (c % 2) + 1].pedestal + (level >> 3)))
            sc.cycle(1, pack_samples(channels))
            counts = [count + peak for count, peak in zip(counts, sc.model.last_peaks)]
        if counts != [1] * 8:
            raise ScenarioError(f"gain-switch pulse {burst} gives peak counts {counts}, not one a channel")
    sc.end_stream()
    threshold_edges(sc)
    sc.stop_run()
    sc.end()
    return sc


def threshold_edges(sc, rounds=8):
    """Every page of every lane sees pulses whose f is exactly THRESHOLD - 1, THRESHOLD and
    THRESHOLD + 1, of which only the last is a peak. With TAP[0] = 256 alone and no zero or pole,
    f equals x, and the baseline moves x to any threshold."""
    rng = sc.rng
    bits_seen = {(lane, page): set() for lane in range(4) for page in range(4)}
    for round_number in range(rounds):
        thresholds = [[0] * 4 for _ in range(4)]
        sc.write(tm.ADDR_CTRL, 0)
        for lane in range(4):
            word = 0
            for j in range(2):
                # High gain: pedestal 2048, x = s - 2048 - b. Low gain: x = s - pedestal - b,
                # with the low threshold placed so that its pulse also fits 12 bits.
                high = rng.randint(-31000, 31000)
                offset = rng.randint(-1500, 1500)
                while True:
                    pedestal_low = rng.randint(0, 4095)
                    level = rng.randint(400, 4000)
                    low = high + level - offset - pedestal_low
                    if -32000 <= low <= 32000:
                        break
                baseline = -high + offset
                word |= (baseline & 0xFFFF) << (16 * j)
                thresholds[lane][2 * j] = high
                thresholds[lane][2 * j + 1] = low
                sc.set_page(lane, 2 * j, pedestal=2048, shift=0, zero=0, pole=0, threshold=high,
                            taps=[256, 0, 0, 0])
                sc.set_page(lane, 2 * j + 1, pedestal=pedestal_low, shift=0, zero=0, pole=0, threshold=low,
                            taps=[256, 0, 0, 0])
                for page in (2 * j, 2 * j + 1):
                    value = thresholds[lane][page] & 0xFFFF
                    bits_seen[(lane, page)] |= {(bit, value >> bit & 1) for bit in range(16)}
            sc.set_baselines(lane, [word])
        sc.start_run(0xF)
        sc.begin_stream()
        for gain in (0, 1):
            for step in (-1, 0, 1):
                counts = [0] * 8
                # At THRESHOLD and above it the evaluation waits across a gap of invalid samples,
                # which must keep the candidate's gain
                pattern = [-300, -300, step, -300, -300, -300]
                if step >= 0:
                    pattern = [-300, -300, step, None, None, None, -300, -300]
                for level in pattern:
                    channels = []
                    for c in range(8):
                        lane, j = divmod(c, 2)
                        page = 2 * j + gain
                        pages = sc.model.lanes[lane].pages
                        baseline = channel_baseline(sc.model, c, 0)
                        x = thresholds[lane][page] + (level if level is not None else -300)
                        sample = x + pages[page].pedestal + baseline
                        if not 0 <= sample <= 4095:
                            raise ScenarioError(f"threshold sample {sample} outside 12 bits")
                        channels.append((gain, sample))
                    sc.cycle(0 if level is None else 1, pack_samples(channels))
                    counts = [count + peak for count, peak in zip(counts, sc.model.last_peaks)]
                if counts != [1 if step == 1 else 0] * 8:
                    raise ScenarioError(f"threshold step {step} of gain {gain} gives peak counts {counts}")
        sc.end_stream()
    for key, seen in bits_seen.items():
        if len(seen) != 32:
            raise ScenarioError(f"thresholds of lane {key[0]} page {key[1]} miss bit values "
                                f"{sorted(set((bit, value) for bit in range(16) for value in (0, 1)) - seen)}")


def main_reset_command(sc, op, address, data, arg, mask=0xFFFFFFFF):
    """A composite step that ends in a main reset: the register then reads its reset value."""
    sc.command(OP_MARK, expect=len(sc.model.words))
    sc.model.main_reset()
    sc.model.derand_empty()
    reset_value = sc.model.read(address)[1]
    sc.command(op, 2 << 4, address, data=data, expect=reset_value, mask=mask, arg=arg & 0xFFFFFFFF)
    sc.blocking_time()


def run_reset_phase(seed=18):
    sc = Scenario("reset_phase", seed)
    rng = sc.rng
    for lane in range(4):
        sc.set_baselines(lane, [rng.getrandbits(32)])
    for _ in range(6):
        sc.main_reset(0)
        sc.write(tm.ADDR_FILL_LENGTH, 1)
        latency = rng.randint(30, 240)
        sc.set_timing(latency=latency, pre=rng.randint(0, min(40, 262 - latency)), window=rng.randint(4, 24))
        sc.start_run(0xF)
        simple_traffic(sc, 700, rng, accept_every=60, ready_probability=0.8)
        sc.end_stream()
        sc.drain()
        sc.read_counters()

    # Both resets released within one hclk cycle of each other, rst_n first for a negative
    # offset, and a CTRL write in the first hclk cycle after hresetn rises
    offsets = [-24.5, -20.0, -15.0, -10.0, -6.0, -3.0, -1.0, -0.3, 0.3, 1.0, 3.0, 6.0, 10.0, 15.0, 20.0, 24.5]
    for number, offset in enumerate(offsets):
        main_reset_command(sc, OP_BOTH_RELEASE, tm.ADDR_CTRL, 0xA0 if number % 2 else 0x50,
                           int(round(offset * 1000)))
        sc.write(tm.ADDR_CTRL, 0)
        sc.read(tm.ADDR_CTRL)

    # rst_n in each clk cycle of a read through the bridge, from a register that holds
    # another value than its reset value
    targets = [(tm.ADDR_WINDOW, 77), (page_address(2, 1, tm.PAGE_TAP + 1), 0x155),
               (tm.ADDR_CTRL, 0xA0), (page_address(0, 3, tm.PAGE_POLE), 0x1F3)]
    for k in range(44):
        address, value = targets[k % 4]
        sc.write(address, value)
        main_reset_command(sc, OP_RD_RST, address, value, k)

    # rst_n during baseline writes of lane 3: only the word being written may change
    table = [rng.getrandbits(32) for _ in range(256)]
    sc.set_baselines(3, table)
    cut = [(17, 9), (60, 11), (101, 13), (140, 14), (163, 15), (190, 16), (222, 17), (254, 19), (31, 21),
           (77, 24)]
    for word, k in cut:
        main_reset_command(sc, OP_WR_RST, lane_address(3, word), ~table[word], k, mask=0)
        sc.model.lanes[3].baseline[word] = None
    for word in range(256):
        sc.read(lane_address(3, word))
    sc.end()
    return sc


def run_lane_enable(seed=19):
    sc = Scenario("lane_enable", seed)
    rng = sc.rng
    fill = 16
    sc.set_timing(fill_length=fill, latency=80, pre=4, window=12)
    for lane in range(4):
        realistic_pages(sc, lane, rng)
        sc.set_baselines(lane, random_baselines(rng, fill, 30))
    sc.start_run(0xF)
    sources = pulse_sources(sc, rng, rate=0.05, mean=900)
    sc.begin_stream()

    def traffic(count, valid=1):
        for _ in range(count):
            accept = 1 if rng.random() < 0.012 and sc.try_accept() == "accepted" else 0
            sources_cycle(sc, sources, valid, accept, 1 if rng.random() < 0.85 else 0)

    def enable(lanes):
        sc.background_write(tm.ADDR_CTRL, 1 | lanes << 4)

    # Lane 2 off in a gap with live filter states, on again while at rest
    traffic(1000)
    traffic(5, valid=0)
    enable(0xB)
    traffic(80, valid=0)
    traffic(900)
    sources[4].quiet = sources[5].quiet = True
    traffic(60)
    enable(0xF)
    traffic(120)
    sources[4].quiet = sources[5].quiet = False
    traffic(700)

    # Lane 1 off while at rest, pulses while off, on again in a gap
    sources[2].quiet = sources[3].quiet = True
    traffic(260)
    enable(0xD)
    traffic(100)
    sources[2].quiet = sources[3].quiet = False
    traffic(600)
    traffic(5, valid=0)
    enable(0xF)
    traffic(80, valid=0)
    traffic(600)

    # Lanes 0 and 3 together
    for source in (sources[0], sources[1], sources[6], sources[7]):
        source.quiet = True
    traffic(260)
    enable(0x6)
    traffic(100)
    for source in (sources[0], sources[1], sources[6], sources[7]):
        source.quiet = False
    traffic(500)
    traffic(5, valid=0)
    enable(0xF)
    traffic(80, valid=0)
    traffic(600)

    # Each lane, then all four, off and on again inside one gap of invalid samples, from live
    # states. Invalid samples change no state, so the outcome does not hang on the cycles at
    # which the two writes land: the first enabled sample after a disabled one clears every
    # history, and the first valid sample after the gap must find it cleared.
    for lanes in (0x1, 0x2, 0x4, 0x8, 0xF):
        traffic(200)
        for c in range(8):
            if lanes >> (c // 2) & 1:
                sources[c].pulses.append((sources[c].time, 1400 + 150 * c))
        traffic(3)
        for k in range(4):
            if lanes >> k & 1:
                check_live(sc.model.lanes[k], k)
        traffic(4, valid=0)
        enable(0xF & ~lanes)
        traffic(70, valid=0)
        if lanes != 0xF:
            # A baseline word of the disabled lane rewritten and read back during traffic, right
            # after the disable. The samples at its position use it from the enable on.
            lane = lanes.bit_length() - 1
            address = lane_address(lane, rng.randrange(fill))
            sc.background_write(address, random_baselines(rng, 1, 30)[0])
            traffic(50, valid=0)
            error, value, mask = sc.model.read(address)
            sc.command(OP_BACKGROUND | OP_READ, (FLAG_ERROR if error else 0) | 2 << 4, address, expect=value,
                       mask=mask, at=sc.stream_cycle())
            traffic(50, valid=0)
        enable(0xF)
        traffic(75, valid=0)
        traffic(150)
    sc.end_stream()
    sc.drain()
    sc.read_counters()
    sc.stop_run()

    # Toggles against live pulses, each landing at a sample that the bench waits for
    reenable_trials(sc)
    sc.end()
    return sc


def check_live(lane, number):
    """Every history of both channels is far enough from 0 that a missed clear shows in frames."""
    for j, channel in enumerate(lane.channels):
        zero = min(page.zero for page in lane.pages[2 * j:2 * j + 2])
        pole = min(abs(page.pole) for page in lane.pages[2 * j:2 * j + 2])
        live = (abs(channel.x_prev) * zero >= 4096 and abs(channel.y_prev) * pole >= 4096
                and any(channel.y_history[1:]) and channel.f_prev and channel.f_prev2)
        if not live:
            raise ScenarioError(f"lane {number} channel {j} is not live before its enable toggles "
                                f"(x {channel.x_prev}, y {channel.y_history}, f {channel.f_prev}, {channel.f_prev2})")


# Pulse of the timed enable run, as shares of its amplitude
REENABLE_PULSE = (0.45, 1.0, 0.7, 0.35, 0.12)

# Largest number of samples between a held sample and its landing. The bench needs the landing at
# least this many cycles after the hclk edge that starts the write.
TIMED_OFFSET_MAX = 8


def pulse_sample(model, channel, level):
    """Sample at level above the baseline of position 0, in low gain where high gain overflows."""
    lane, j = divmod(channel, 2)
    pages = model.lanes[lane].pages
    base = channel_baseline(model, channel, 0)
    if level == 0:
        return at_rest(pages[2 * j].pedestal, base)
    high = pages[2 * j].pedestal + base + level
    if high <= 4095:
        return 0, high
    return 1, min(4095, pages[2 * j + 1].pedestal + round((base + level) / (1 << pages[2 * j + 1].shift)))


def peak_offset(model, channel, amplitude):
    """Samples from a pulse's onset to the sample at which the channel's peak finder fires, from rest."""
    number, j = divmod(channel, 2)
    lane = copy.deepcopy(model.lanes[number])
    for state in lane.channels:
        state.clear()
    levels = [round(amplitude * share) for share in REENABLE_PULSE] + [0] * 12
    for index, level in enumerate(levels):
        samples = [pulse_sample(model, 2 * number + i, level if i == j else 0) for i in range(2)]
        if lane.process(samples, 0)[j][1]:
            return index - 1
    raise ScenarioError(f"a pulse of {amplitude} gives no peak on channel {channel}")


def lanes_at_rest(model):
    return all(not any((channel.x_prev, channel.y_prev, channel.f_prev, channel.f_prev2, *channel.y_history))
               for k, lane in enumerate(model.lanes) if model.lane_en >> k & 1 for channel in lane.channels)


def reenable_trials(sc):
    """Lanes turned off behind a peak and on again at every phase of a live pulse, on timed writes."""
    sc.start_marking()
    rng = sc.rng
    latency, pre, window = 12, 4, 24
    sc.set_timing(fill_length=1, latency=latency, pre=pre, window=window)
    for lane in range(4):
        realistic_pages(sc, lane, rng)
        sc.set_baselines(lane, random_baselines(rng, 1, 30))
    sc.write(tm.ADDR_CTRL, 0xF0)
    sc.calibration_write(tm.ADDR_CTRL, 0xF1)
    levels = {}

    def add_pulse(channel, onset, amplitude):
        for offset, share in enumerate(REENABLE_PULSE):
            key = (onset + offset, channel)
            levels[key] = levels.get(key, 0) + round(amplitude * share)

    def step(accept=0, hold=False):
        index = sc.stream_cycle()
        channels = [pulse_sample(sc.model, c, levels.pop((index, c), 0)) for c in range(8)]
        if accept and sc.try_accept() != "accepted":
            raise ScenarioError(f"accept at stream cycle {index} may not be taken")
        sc.cycle(1, pack_samples(channels), accept, 1, hold)

    def settle():
        while not lanes_at_rest(sc.model) or any(key[0] >= sc.stream_cycle() for key in levels):
            step()

    # While the ring fills, a few pulses on every channel. The first event tells the bench where
    # the calibration write landed.
    sc.begin_stream()
    for _ in range(8):
        for c in range(8):
            add_pulse(c, sc.stream_cycle() + rng.randint(2, 20), rng.randint(300, 3000))
        for _ in range(34):
            step()
    while sc.try_accept() != "accepted":
        step()
    step(accept=1)
    for _ in range(window):
        step()

    # Each trial turns all four lanes off on a timed write, each lane 1, 2 or 3 samples after its
    # peak sample, and on again on a second timed write at its own phase of a fresh pulse, from two
    # samples before the onset to 14 samples after it. Over the trials every lane meets every phase
    # once. An event covers each landing.
    phases = list(range(-2, len(REENABLE_PULSE) + 10))
    enable_offset = 6
    for trial in range(len(phases)):
        if trial and trial % 4 == 0:
            sc.end_stream()
            sc.drain()
            sc.begin_stream()
        settle()
        step()
        step()
        disable_hold = sc.stream_cycle()
        enable_hold = disable_hold + window + 2
        amplitudes = [rng.randint(1000, 4500) for _ in range(8)]
        after_peak = [1 + (trial + k) % 3 for k in range(4)]
        leads = [after_peak[k] + peak_offset(sc.model, 2 * k, amplitudes[2 * k]) for k in range(4)]
        disable_offset = max(leads) + 1
        if disable_offset > TIMED_OFFSET_MAX:
            raise ScenarioError(f"trial {trial}: the disable lands {disable_offset} samples after its hold")
        disable = disable_hold + disable_offset
        enable = enable_hold + enable_offset
        for c in range(8):
            add_pulse(c, disable - leads[c // 2], amplitudes[c])
            add_pulse(c, enable - phases[(trial + 4 * (c // 2)) % len(phases)], rng.randint(1000, 4500))
        accepts = (disable_hold + 1 + pre + latency, enable_hold + 1 + pre + latency)
        while sc.stream_cycle() < enable_hold + window:
            index = sc.stream_cycle()
            if index == disable_hold:
                sc.timed_write(tm.ADDR_CTRL, 0x01, disable_offset)
            if index == enable_hold:
                sc.timed_write(tm.ADDR_CTRL, 0xF1, enable_offset)
            step(1 if index in accepts else 0, index in (disable_hold, enable_hold))
            if index == disable - 1:
                for k in range(4):
                    if after_peak[k] == 2 and not sc.model.last_peaks[2 * k]:
                        raise ScenarioError(f"trial {trial}: lane {k} holds no peak when it is turned off")
    settle()
    sc.end_stream()
    sc.drain()
    sc.read_counters()
    sc.stop_run()


def run_fill_start(seed=20):
    sc = Scenario("fill_start", seed)
    fill = 5
    sc.set_timing(fill_length=fill, latency=40, pre=0, window=8)
    for lane in range(4):
        sc.set_baselines(lane, [(50 * p + 10 * lane) | (-(30 * p + 7 * lane) & 0xFFFF) << 16 for p in range(fill)])
        for page in range(4):
            sc.set_page(lane, page, pedestal=100, shift=0, zero=0, pole=0, threshold=-1000, taps=[256, 0, 0, 0])
    level = pack_samples([(0, 600)] * 8)

    def burst(pattern):
        sc.begin_stream()
        for valid in pattern:
            sc.cycle(valid, level if valid else 0)
        sc.end_stream()

    # While RUN is 0 every sample is at position 0
    sc.write(tm.ADDR_CTRL, 0xF0)
    burst([1, 1, 0, 1, 1, 1, 0, 0, 1] * 3)

    # Run start: the first valid sample is position 0, invalid cycles still count
    sc.start_run(0xF)
    burst([0] * 7 + [1, 1, 0, 1, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 0, 1] * 4)
    sc.stop_run()
    burst([1, 0, 1, 1])

    # A restart waits for the next valid sample again
    sc.start_run(0xF)
    burst([0] * 23 + [1, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1] * 3)
    sc.stop_run()

    # The shortest and the longest fill
    sc.write(tm.ADDR_FILL_LENGTH, 1)
    sc.start_run(0xF)
    burst([0, 0, 1, 1, 0, 1, 1, 1] * 3)
    sc.stop_run()
    sc.write(tm.ADDR_CTRL, 0)
    sc.write(tm.ADDR_FILL_LENGTH, 256)
    sc.start_run(0x0)
    burst([0] * 3 + [1] * 300 + [0] * 5 + [1] * 250)
    sc.stop_run()

    # After a main reset the position is held at 0 until a run starts
    sc.main_reset(RESET_NS)
    sc.write(tm.ADDR_FILL_LENGTH, fill)
    for lane in range(4):
        for page in range(4):
            sc.set_page(lane, page, pedestal=100, shift=0, zero=0, pole=0, threshold=-1000, taps=[256, 0, 0, 0])
    sc.write(tm.ADDR_CTRL, 0xF0)
    burst([1, 1, 1, 0, 1, 1])
    sc.start_run(0xF)
    burst([0, 0, 0, 0, 1, 1, 0, 1, 1, 1, 1, 1, 1])
    sc.stop_run()

    # A stream that stays valid across the RUN write starts on a slot that the bridge timing
    # picks. With one baseline word for every slot only POSITION depends on it, and the bench
    # checks that it steps by one from the run start.
    sc.write(tm.ADDR_CTRL, 0)
    for lane in range(4):
        sc.set_baselines(lane, [77 | (-45 & 0xFFFF) << 16] * fill)
    sc.write(tm.ADDR_CTRL, 0xF0)
    sc.begin_stream()
    rng = sc.rng
    for index in range(160):
        if index == 20:
            sc.background_write(tm.ADDR_CTRL, 0xF1)
        sc.cycle(1, pack_samples([(0, 600 + rng.randint(0, 400)) for _ in range(8)]))
    sc.end_stream(position_free=True)
    sc.stop_run()
    sc.end()
    return sc


def run_pole_decay(seed=21):
    sc = Scenario("pole_decay", seed)
    rng = sc.rng
    sc.set_timing(fill_length=1)
    poles = [480, 508, -300, 257, 480, 100, -500, 390]
    for lane in range(4):
        sc.set_baselines(lane, [0])
        for j in range(2):
            channel = 2 * lane + j
            zero = 1023 if channel == 5 else 0
            for gain in range(2):
                sc.set_page(lane, 2 * j + gain, pedestal=2000, shift=0, zero=zero, pole=poles[channel],
                            threshold=32767, taps=[256, 0, 0, 0])
    sc.start_run(0xF)
    sc.begin_stream()
    for burst in range(6):
        sign = -1 if burst % 2 == 0 else 1
        amplitude = [700, 2000, 40, 1995, 1500, 15][burst]
        for index in range(700):
            level = sign * amplitude if index < 3 else 0
            valid = 0 if 100 <= index < 104 else 1
            sc.cycle(valid, pack_samples([(0, 2000 + level)] * 8))
        for lane in sc.model.lanes:
            for channel in lane.channels:
                if channel.y_prev != 0:
                    raise ScenarioError(f"pole state did not decay to 0 in burst {burst}")
    sc.end_stream()

    # The ends of the range, 511 and -511, decay by as little as one unit a sample
    for lane in range(4):
        for page in range(4):
            sc.write(page_address(lane, page, tm.PAGE_POLE), (511, -511)[(lane + page // 2) % 2])
            sc.write(page_address(lane, page, tm.PAGE_ZERO), 0)
    sc.begin_stream()
    for burst, amplitude in enumerate((-700, 1500)):
        for index in range(3):
            sc.cycle(1, pack_samples([(0, 2000 + amplitude)] * 8))
        quiet = 0
        while quiet < 20:
            valid = 0 if rng.random() < 0.02 else 1
            sc.cycle(valid, pack_samples([(0, 2000)] * 8))
            states = [channel.y_prev for lane in sc.model.lanes for channel in lane.channels]
            quiet = quiet + 1 if not any(states) else 0
            if sc.stream_cycle() > 8000:
                raise ScenarioError(f"POLE 511 or -511 tail did not decay in burst {burst}")
    sc.end_stream()
    sc.stop_run()

    # POLE = -512 is accepted and reads back sign-extended, whatever the unused bits were
    for value in (0x200, 0xFFFF_FE00, 0x7FFF_FA00, 0x1FF, 0x201):
        sc.write(page_address(2, 1, tm.PAGE_POLE), value)
        sc.read(page_address(2, 1, tm.PAGE_POLE))
    booth_rounds(sc)
    sc.end()
    return sc


# Ten-bit patterns that between them give every radix-4 Booth digit (every three-bit group
# b[2i+1], b[2i], b[2i-1] with b[-1] = 0) in every one of the five digits. 0x200 is left out
# because POLE = -512 must not be used.
BOOTH_COVER = [0x378, 0x182, 0x0B5, 0x3CF, 0x210, 0x05B, 0x2E7, 0x12D]


def booth_digits(value):
    bits = (value & 0x3FF) << 1
    return {(i, bits >> (2 * i) & 7) for i in range(5)}


def booth_rounds(sc, patterns=BOOTH_COVER):
    """Every page of every lane takes POLE, ZERO and TAP values with every Booth digit, is read
    back, and filters pulses of both gains with large enough operands to show every digit."""
    rng = sc.rng
    wanted = set()
    for value in patterns:
        wanted |= booth_digits(value)
    if len(wanted) != 36:
        raise ScenarioError("the Booth pattern list misses a digit")
    fields = ["pole", "zero"] + [f"tap{k}" for k in range(tm.FIR_TAPS)]
    seen = {}
    sc.write(tm.ADDR_CTRL, 0xF0)
    count = len(patterns)
    for turn in range(count):
        for lane in range(4):
            for page in range(4):
                slot = 4 * lane + page + turn
                pole = tm.signed(patterns[slot % count], 10)
                zero = patterns[(slot + 3) % count]
                taps = [tm.signed(patterns[(slot + 1 + 2 * k) % count], 10) for k in range(tm.FIR_TAPS)]
                sc.set_page(lane, page, pedestal=2048, shift=2 * (page % 2), zero=zero, pole=pole,
                            threshold=rng.randint(-200, 200), taps=taps)
        for lane in range(4):
            for page in range(4):
                for index in (tm.PAGE_ZERO, tm.PAGE_POLE) + tuple(tm.PAGE_TAP + k for k in range(tm.FIR_TAPS)):
                    sc.read(page_address(lane, page, index))
        sc.begin_stream()
        for _ in range(240):
            channels = []
            for c in range(8):
                gain = rng.randint(0, 1)
                level = rng.choice([0, 0, rng.randint(-2000, 2000)])
                channels.append((gain, 2048 + (level >> (2 * gain))))
            sc.cycle(1 if rng.random() < 0.9 else 0, pack_samples(channels))
            if not sc.model.history[sc.model.now - 1][0]:
                continue
            for c in range(8):
                lane, j = divmod(c, 2)
                channel = sc.model.lanes[lane].channels[j]
                gain = channels[c][0]
                page = sc.model.lanes[lane].pages[2 * j + gain]
                last, operands = channel.last, channel.operands
                if abs(last["f"]) == 32768 or last["f"] == 32767:
                    continue
                used = []
                if abs(operands["x_prev"]) >= 1024 and last["u"] not in (-32768, 32767):
                    used.append(("zero", page.zero))
                if abs(operands["y_prev"]) >= 1024 and last["y"] not in (-32768, 32767):
                    used.append(("pole", page.pole))
                for k in range(tm.FIR_TAPS):
                    if abs(operands["history"][k]) >= 256:
                        used.append((f"tap{k}", page.taps[k]))
                for field, value in used:
                    seen.setdefault((lane, 2 * j + gain, field), set()).update(booth_digits(value))
        sc.end_stream()
    for lane in range(4):
        for page in range(4):
            for field in fields:
                missing = wanted - seen.get((lane, page, field), set())
                if missing:
                    raise ScenarioError(f"lane {lane} page {page} {field} never used Booth digits {sorted(missing)}")


RUNS = {
    "workload": run_workload,
    "registers": run_registers,
    "readout": run_readout,
    "resets": run_resets,
    "saturation": run_saturation,
    "baseline_table": run_baseline_table,
    "gain_switch": run_gain_switch,
    "reset_phase": run_reset_phase,
    "lane_enable": run_lane_enable,
    "fill_start": run_fill_start,
    "pole_decay": run_pole_decay,
}


def bad_cases():
    """Small runs with one wrong expectation each, which the bench must fail."""
    cases = []
    sc = Scenario("bad_register", 1)
    sc.read(tm.ADDR_ID)
    sc.commands[-1] = sc.commands[-1][:4] + (tm.ID_VALUE ^ 0x100,) + sc.commands[-1][5:]
    sc.end()
    cases.append(sc)
    for name, stream in (("bad_frame", 60), ("bad_word", 420)):
        sc = Scenario(name, 2)
        sc.write(tm.ADDR_FILL_LENGTH, 1)
        for lane in range(4):
            sc.set_baselines(lane, [0])
            sc.set_page(lane, 0, pedestal=100, taps=[256, 0, 0, 0])
        sc.set_timing(latency=40, pre=2, window=3)
        sc.start_run(0xF)
        simple_traffic(sc, stream, sc.rng, accept_every=60 if name == "bad_word" else 0)
        sc.end_stream()
        sc.drain()
        sc.stop_run()
        sc.end()
        if name == "bad_frame":
            sc.frames[30] ^= 1 << 80
        else:
            kind, word = sc.model.words[5]
            sc.model.words[5] = (kind, word ^ 1 << 13)
        cases.append(sc)

    # A stream valid across the RUN write, with a FILL_LENGTH one short for the position steps
    sc = Scenario("bad_position", 3)
    sc.write(tm.ADDR_FILL_LENGTH, 5)
    for lane in range(4):
        sc.set_baselines(lane, [0] * 5)
    sc.write(tm.ADDR_CTRL, 0xF0)
    sc.begin_stream()
    for index in range(120):
        if index == 10:
            sc.background_write(tm.ADDR_CTRL, 0xF1)
        sc.cycle(1, pack_samples([(0, 300)] * 8))
    sc.end_stream(position_free=True)
    stream = sc.commands.pop()
    sc.commands.append(stream[:4] + (4,) + stream[5:])
    sc.stop_run()
    sc.end()
    cases.append(sc)

    # A WINDOW write cut by hresetn long after it reached the main side, whose branch for the
    # new value expects events of another window
    sc = Scenario("bad_branch", 4)
    sc.write(tm.ADDR_FILL_LENGTH, 1)
    for lane in range(4):
        sc.set_baselines(lane, [0])
    sc.set_timing(latency=40, pre=2, window=12)
    sc.start_run(0xF)
    sc.begin_stream()
    sc.command(OP_BACKGROUND | OP_WR_HRST, FLAG_LIVE | 2 << 4, tm.ADDR_WINDOW, data=20, expect=12,
               mask=0xFFFFFFFF, arg=12, at=20)
    for _ in range(300):
        sc.cycle(1, pack_samples(random_channels(sc.rng)))
    sc.end_stream(tail=0)

    def after(branch, taken):
        branch.model.write(tm.ADDR_WINDOW, 21 if taken else 12)
        branch.begin_stream()
        for index in range(120):
            branch.cycle(1, pack_samples(random_channels(branch.rng)), 1 if index == 60 else 0)
        branch.end_stream()
        branch.drain()
        branch.stop_run()
        branch.write(tm.ADDR_WINDOW, 16)

    sc.branch(after)
    sc.end()
    cases.append(sc)

    # A read that completes before rst_n, expected to carry another value
    sc = Scenario("bad_reset_read", 5)
    sc.write(tm.ADDR_WINDOW, 77)
    main_reset_command(sc, OP_RD_RST, tm.ADDR_WINDOW, 78, 60)
    sc.end()
    cases.append(sc)

    # rst_n released after the write has started, so it ends in ERROR, with a wrong reset value
    sc = Scenario("bad_both_release", 6)
    main_reset_command(sc, OP_BOTH_RELEASE, tm.ADDR_CTRL, 0x50, 24500)
    record = sc.commands.pop()
    sc.commands.append(record[:4] + (0x10,) + record[5:])
    sc.write(tm.ADDR_CTRL, 0)
    sc.end()
    cases.append(sc)
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tb/vectors")
    parser.add_argument("--bad-cases", metavar="FOLDER", help="write the runs that the bench must fail into FOLDER")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    options = parser.parse_args()
    if options.bad_cases:
        for scenario in bad_cases():
            header = (f"bad input for the testbench, generated by model/tep_vectors.py: "
                      f"python3 model/tep_vectors.py --bad-cases {options.bad_cases}")
            scenario.write_files(options.bad_cases, header)
            print(f"{scenario.name}: written")
        return
    names = options.runs or list(RUNS)
    for name in names:
        scenario = RUNS[name]()
        header = f"generated by model/tep_vectors.py: python3 model/tep_vectors.py --out {options.out} {name}"
        counts = scenario.write_files(options.out, header)
        print(f"{name}: " + ", ".join(f"{count} {suffix}" for suffix, count in counts.items()))


if __name__ == "__main__":
    main()
