"""Bit-exact reference model of the Forecastle-EVP data path.

We model the block one sample at a time, exactly as the specification
states its rules, and the register side as the interface specification does. Time is
counted in core clock edges relative to the first strobe of a test, so the
model can give timestamps and tell which words a reset or a full FIFO takes.
Only the standard library is used.
"""

import argparse
import sys
from dataclasses import dataclass, field

ROWS = 8
COLUMNS = 8
CHANNELS = ROWS * COLUMNS
ENGINES = 3
SAMPLE_MAX = 4095
STROBE_PERIOD = 4
TIMESTAMP_MASK = (1 << 24) - 1
ELAPSED_MAX = (1 << 24) - 1
FIFO_DEPTH = 256
LFSR_RESET = 0xACE1

OWNED_SAMPLES = 31
BLOCKED_SAMPLES = 32
LAST_INTEGRATED = 29
INTEGRATION_LENGTH = 32
FREEZE_LIMIT = 64
BASELINE_STEP_SAMPLES = 4
BASELINE_SHIFT_MAX = 6
FLUSH_CYCLES = 16
FLUSHED = (1 << 24) - 1

# Cycles from the strobe of sample n+29 within which a word must be at the
# port, when the stream is ready: end of integration by cycle 4, 30 cycles
# to the FIFO write, and 8 for the FIFO and the stream register.
WORD_DEADLINE = 4 + 30 + 8

# register offsets
CTRL = 0x000
TRIG_LEVEL = 0x004
REARM_LEVEL = 0x008
PULSE_LEVEL = 0x00C
PILEUP_STEP = 0x010
TUBE_THRESHOLD = 0x014
SETTLE_SAMPLES = 0x018
BASELINE_SHIFT = 0x01C
DEAD_TIME = 0x020
STATUS = 0x024
EVENTS = 0x100
PILEUP_TRIGGERS = 0x104
LOST_TRIGGERS = 0x108
TIMESTAMP = 0x10C
PILEUP_DROPS = 0x110
DEADTIME_DROPS = 0x114
PASSED = 0x118
LIVE_CYCLES = 0x11C
UNIFORMITY_REJECTS = 0x120
LFSR = 0x124
FIFO_DROPS = 0x128
FIFO_LEVEL = 0x12C
LINEARITY_BASE = 0x4000
UNIFORMITY_BASE = 0x8000
TABLES_END = 0xC000

CONFIG_RESET = {
    CTRL: 0,
    TRIG_LEVEL: 200,
    REARM_LEVEL: 100,
    PULSE_LEVEL: 50,
    PILEUP_STEP: 400,
    TUBE_THRESHOLD: 0,
    SETTLE_SAMPLES: 64,
    BASELINE_SHIFT: 4,
    DEAD_TIME: 0,
}

CONFIG_MASK = {
    CTRL: 0x1,
    TRIG_LEVEL: 0xFFF,
    REARM_LEVEL: 0xFFF,
    PULSE_LEVEL: 0xFFF,
    PILEUP_STEP: 0xFFF,
    TUBE_THRESHOLD: 0x1FFFF,
    SETTLE_SAMPLES: 0xFFFF,
    BASELINE_SHIFT: 0xF,
    DEAD_TIME: 0xFFFF,
}

COUNTERS = (EVENTS, PILEUP_TRIGGERS, LOST_TRIGGERS, PILEUP_DROPS, DEADTIME_DROPS,
            PASSED, UNIFORMITY_REJECTS, FIFO_DROPS)

REGISTER_NAMES = {
    CTRL: "CTRL", TRIG_LEVEL: "TRIG_LEVEL", REARM_LEVEL: "REARM_LEVEL",
    PULSE_LEVEL: "PULSE_LEVEL", PILEUP_STEP: "PILEUP_STEP",
    TUBE_THRESHOLD: "TUBE_THRESHOLD", SETTLE_SAMPLES: "SETTLE_SAMPLES",
    BASELINE_SHIFT: "BASELINE_SHIFT", DEAD_TIME: "DEAD_TIME", STATUS: "STATUS",
    EVENTS: "EVENTS", PILEUP_TRIGGERS: "PILEUP_TRIGGERS",
    LOST_TRIGGERS: "LOST_TRIGGERS", TIMESTAMP: "TIMESTAMP",
    PILEUP_DROPS: "PILEUP_DROPS", DEADTIME_DROPS: "DEADTIME_DROPS",
    PASSED: "PASSED", LIVE_CYCLES: "LIVE_CYCLES",
    UNIFORMITY_REJECTS: "UNIFORMITY_REJECTS", LFSR: "LFSR",
    FIFO_DROPS: "FIFO_DROPS", FIFO_LEVEL: "FIFO_LEVEL",
}


class ScenarioError(Exception):
    """A test case whose outcome the specification leaves open."""


def merge_strobes(old, data, strobe):
    mask = 0
    for lane in range(4):
        if strobe >> lane & 1:
            mask |= 0xFF << (8 * lane)
    return (old & ~mask) | (data & mask)


def channel_of(row, col):
    return row * COLUMNS + col


def window_of(channel):
    row, col = divmod(channel, COLUMNS)
    return [channel_of(r, c)
            for r in range(max(row - 2, 0), min(row + 2, ROWS - 1) + 1)
            for c in range(max(col - 2, 0), min(col + 2, COLUMNS - 1) + 1)]


def windows_overlap(first, second):
    row_a, col_a = divmod(first, COLUMNS)
    row_b, col_b = divmod(second, COLUMNS)
    return abs(row_a - row_b) <= 4 and abs(col_a - col_b) <= 4


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


def clamp(value, low, high):
    return max(low, min(high, value))


# Sample bus

SHAPED_SPREAD = 0
FAST_SPREAD = 1
SHAPED_SINGLE = 2
FAST_SINGLE = 3
STEP_ALL = 4
FLAT_ALL = 5

SPREAD_BASE = (256, 128, 32)


@dataclass
class Pulse:
    """Light of one gamma (or a pedestal change) as the bench draws it."""
    start: int
    row: int = 0
    col: int = 0
    amplitude: int = 0
    length: int = 10
    skew_x: int = 0
    skew_y: int = 0
    kind: int = SHAPED_SPREAD


def spread_weight(distance, skew):
    if abs(distance) > 2:
        return 0
    return max(SPREAD_BASE[abs(distance)] + skew * distance * 16, 0)


def pulse_tube_amplitude(pulse, row, col):
    d_row = row - pulse.row
    d_col = col - pulse.col
    if pulse.kind in (SHAPED_SINGLE, FAST_SINGLE) and (d_row or d_col):
        return 0
    weight_x = spread_weight(d_col, pulse.skew_x)
    weight_y = spread_weight(d_row, pulse.skew_y)
    return (pulse.amplitude * weight_x * weight_y) >> 16


def pulse_shape(pulse, amplitude, age):
    if age < 0 or age >= pulse.length:
        return 0
    if pulse.kind in (FAST_SPREAD, FAST_SINGLE) or age >= 2:
        return amplitude
    return amplitude >> 2 if age == 0 else amplitude >> 1


def noise_of(channel, strobe, mask):
    hashed = (strobe * 2654435761 + channel * 40503) & 0xFFFFFFFF
    return (hashed >> 16) & mask


def pedestal_of(channel, base):
    return base + ((channel * 3) & 15)


def bus_samples(pulses, strobe, pedestal, noise_mask):
    """The 64 samples that the bench drives at strobe number `strobe`."""
    values = [pedestal_of(c, pedestal) + noise_of(c, strobe, noise_mask)
              for c in range(CHANNELS)]
    for pulse in pulses:
        age = strobe - pulse.start
        if age < 0:
            continue
        if pulse.kind == STEP_ALL:
            values = [v + pulse.amplitude for v in values]
        elif pulse.kind == FLAT_ALL:
            if age < pulse.length:
                values = [v + pulse.amplitude for v in values]
        elif age < pulse.length:
            for row in range(pulse.row - 2, pulse.row + 3):
                for col in range(pulse.col - 2, pulse.col + 3):
                    if 0 <= row < ROWS and 0 <= col < COLUMNS:
                        amplitude = pulse_tube_amplitude(pulse, row, col)
                        values[channel_of(row, col)] += pulse_shape(pulse, amplitude, age)
    return [clamp(v, 0, SAMPLE_MAX) for v in values]


# Correction

def lfsr_step(state):
    feedback = (state >> 15 ^ state >> 13 ^ state >> 12 ^ state >> 10) & 1
    return ((state << 1) & 0xFFFF) | feedback


def axis_factors(position):
    cell = position >> 5
    fraction = position & 31
    if cell == 31:
        return cell, (32, 0)
    return cell, (32 - fraction, fraction)


def interpolation_weights(x, y):
    """Nodes and weights of the bilinear interpolation at (x, y)."""
    ix, (fx0, fx1) = axis_factors(x)
    iy, (fy0, fy1) = axis_factors(y)
    weights = [((ix, iy), fx0 * fy0), ((ix + 1, iy), fx1 * fy0),
               ((ix, iy + 1), fx0 * fy1), ((ix + 1, iy + 1), fx1 * fy1)]
    return [(node, weight) for node, weight in weights if weight]


def interpolate(values, weights):
    return (sum(value * weight for value, weight in zip(values, weights)) + 512) >> 10


def linearity_address(ix, iy, field_index):
    return LINEARITY_BASE + 16 * (iy * 32 + ix) + 4 * field_index


def uniformity_address(ux, uy):
    return UNIFORMITY_BASE + 4 * (uy * 64 + ux)


class Tables:
    """Table contents as the register port sees them.

    Reading a word that was never loaded is an error, unless a `fill`
    function is given: the generator then loads what the events read.
    """

    def __init__(self, fill=None):
        self.words = {}
        self.fill = fill
        self.filled = []

    def write(self, address, data, strobe):
        old = self.words.get(address)
        if old is None and strobe & 3 != 3:
            raise ScenarioError("partial write to the unloaded table word %#x" % address)
        self.words[address] = merge_strobes(old or 0, data, strobe) & 0xFFFF

    def read(self, address):
        if address not in self.words:
            if self.fill is None:
                raise ScenarioError("table word %#x is read but was never loaded" % address)
            self.words[address] = self.fill(address)
            self.filled.append(address)
        return self.words[address]

    def node(self, ix, iy):
        dx = to_signed(self.read(linearity_address(ix, iy, 0)), 16)
        dy = to_signed(self.read(linearity_address(ix, iy, 1)), 16)
        gain = self.read(linearity_address(ix, iy, 2))
        return dx, dy, gain


def linearity_formula(ix, iy):
    """Offsets and gain that the bench loads into every node on request."""
    dx = (ix * 7 + iy * 13) % 29 - 14
    dy = (ix * 11 + iy * 5) % 31 - 15
    gain = 0x4000 + ((ix * 3 + iy * 7) % 41 - 20) * 40
    return dx & 0xFFFF, dy & 0xFFFF, gain


def formula_fill(uniformity):
    """Fill function that follows the bench's own table formulas."""
    def fill(address):
        if address >= UNIFORMITY_BASE:
            return uniformity
        node, offset = divmod(address - LINEARITY_BASE, 16)
        return linearity_formula(node % 32, node // 32)[offset // 4]
    return fill


def correct(x, y, energy_sum, tables):
    """Corrected position, energy and the saturated flag, and the (ux, uy) index."""
    nodes = interpolation_weights(x, y)
    weights = [weight for _, weight in nodes]
    values = [tables.node(ix, iy) for (ix, iy), _ in nodes]
    dx = interpolate([v[0] for v in values], weights)
    dy = interpolate([v[1] for v in values], weights)
    gain = interpolate([v[2] for v in values], weights)
    corrected_x = clamp(x + dx, 0, 1023)
    corrected_y = clamp(y + dy, 0, 1023)
    product = (energy_sum * gain) >> 14
    energy = min(product, 65535)
    return corrected_x, corrected_y, energy, product > 65535


def event_word(x, y, energy, timestamp, saturated, zero, edge):
    return (x << 54 | y << 44 | energy << 28 | (timestamp & TIMESTAMP_MASK) << 4
            | int(saturated) << 2 | int(zero) << 1 | int(edge))


def engine_position(results, centre):
    """Energy, position and flags from the clipped results of a window."""
    row_c, col_c = divmod(centre, COLUMNS)
    energy = moment_x = moment_y = 0
    for channel, value in results.items():
        row, col = divmod(channel, COLUMNS)
        energy += value
        moment_x += value * (col - col_c)
        moment_y += value * (row - row_c)
    x = col_c * 128 + 64
    y = row_c * 128 + 64
    if energy:
        x = clamp(x + divide_toward_zero(128 * moment_x, energy), 0, 1023)
        y = clamp(y + divide_toward_zero(128 * moment_y, energy), 0, 1023)
    edge = row_c in (0, 1, 6, 7) or col_c in (0, 1, 6, 7)
    return energy, x, y, energy == 0, edge


# Test schedule

@dataclass
class Action:
    """One timed step of a test, at a core edge counted from the first strobe."""
    edge: int
    kind: str
    address: int = 0
    data: int = 0
    strobe: int = 0xF
    length: int = 0
    count: int = 0
    mode: int = 0
    pattern: int = 0
    expect: object = None
    expect_error: bool = False
    check_data: bool = True
    name: str = ""


@dataclass
class Scenario:
    name: str
    pedestal: int = 200
    noise_mask: int = 0
    junk: bool = True
    setup: list = field(default_factory=list)
    pulses: list = field(default_factory=list)
    actions: list = field(default_factory=list)
    final_tready: bool = True
    uniformity_fill: object = None
    linearity_fill: bool = False


@dataclass
class Event:
    number: int
    centre: int
    sample: int
    strobe: int
    timestamp: int
    relative: bool
    sums: dict = field(default_factory=dict)
    bases: dict = field(default_factory=dict)
    results: dict = field(default_factory=dict)
    pileup: bool = False
    end_strobe: int = -1
    end_edge: int = -1


@dataclass
class Claim:
    start: int
    until: int
    event: object = None


@dataclass
class Slice:
    baseline: int = 0
    armed: bool = False
    above_run: int = 0
    history: list = field(default_factory=lambda: [0, 0, 0])
    claims: list = field(default_factory=list)


@dataclass
class Word:
    value: int
    relative: bool
    end_strobe: int
    edge: int


def clip(total, threshold):
    return total - threshold if total > threshold else 0


class Model:
    """Runs one scenario.

    A register write acts somewhere between the edge at which it is accepted
    and its response, so the model takes `lag`, the number of core edges by
    which writes (and the configuration clear of a fabric reset) act late.
    The generator runs both ends and keeps a case only if they agree.
    """

    LAG_MAX = 128

    def __init__(self, scenario, lag=0, fill=None):
        self.scenario = scenario
        self.lag = lag
        self.config = dict(CONFIG_RESET)
        self.tables = Tables(fill)
        self.trace = []
        self.log = []
        self.counters = {address: 0 for address in COUNTERS}
        self.changes = []
        self.lfsr = LFSR_RESET
        self.words = []
        self.read_results = []
        self.events = []
        self.fifo = []
        self.presented = None
        self.tready = False
        self.fabric_in_reset = False
        self.disable_edge = None
        self.core_reset_until = None
        self.reset_core_state(epoch=0, origin=None)
        self.run_pending = False
        if scenario.uniformity_fill is not None:
            for address in range(UNIFORMITY_BASE, TABLES_END, 4):
                self.tables.words[address] = scenario.uniformity_fill
        if scenario.linearity_fill:
            for iy in range(32):
                for ix in range(32):
                    for index, value in enumerate(linearity_formula(ix, iy)):
                        self.tables.words[linearity_address(ix, iy, index)] = value
        for address, data, strobe in scenario.setup:
            self.register_write(address, data, strobe)
        self.strobe_edges = [edge for edge, _, kind, _ in self.timeline() if kind == "strobe"]
        self.guards = self.stream_guards()

    def reset_core_state(self, epoch, origin):
        self.epoch = epoch
        self.origin = origin
        self.slices = [Slice() for _ in range(CHANNELS)]
        self.engines = [None] * ENGINES
        self.in_flight = []
        self.sample = -1
        self.run_sample = -1
        self.last_passed = None
        self.last_strobe_edge = None

    def count(self, address, edge):
        self.counters[address] += 1
        self.changes.append((edge, REGISTER_NAMES[address]))

    # register port

    def register_write(self, address, data, strobe, edge=None):
        if address in CONFIG_MASK:
            old = self.config[address]
            new = merge_strobes(old, data, strobe) & CONFIG_MASK[address]
            if address == BASELINE_SHIFT:
                new = min(new, BASELINE_SHIFT_MAX)
            self.config[address] = new
            if address == CTRL and not old & 1 and new & 1:
                self.run_pending = True
            if address == CTRL and old & 1 and not new & 1:
                self.disable_edge = edge
        elif address == LFSR:
            self.lfsr = (merge_strobes(self.lfsr, data, strobe) & 0xFFFF) or 1
        elif LINEARITY_BASE <= address < UNIFORMITY_BASE and (address >> 2) & 3 == 3:
            raise ScenarioError("write to the reserved table word %#x" % address)
        elif LINEARITY_BASE <= address < TABLES_END:
            self.tables.write(address, data, strobe)
        else:
            raise ScenarioError("scenario writes %#x, which is not writable" % address)

    def register_value(self, address):
        if address in CONFIG_MASK:
            return self.config[address]
        if address in self.counters:
            return self.counters[address] & 0xFFFFFFFF
        if address == LFSR:
            return self.lfsr
        if address == FIFO_LEVEL:
            return len(self.fifo)
        if LINEARITY_BASE <= address < TABLES_END:
            return self.tables.read(address)
        raise ScenarioError("the model cannot predict a read of %#x" % address)

    # windows

    # A tube holds every claim that reaches it, and is claimed while any of
    # them is. An owned claim finds the tube free, so at most one claim of a
    # tube has an event at any sample.

    def claimed(self, channel, sample):
        return any(claim.start <= sample <= claim.until for claim in self.slices[channel].claims)

    def owner(self, channel, sample):
        for claim in self.slices[channel].claims:
            if claim.event is not None and claim.start <= sample <= claim.until:
                return claim.event
        return None

    def add_claim(self, channel, claim):
        claims = self.slices[channel].claims
        claims[:] = [old for old in claims if old.until >= claim.start - 1]
        claims.append(claim)

    def block(self, centre, sample, keep=()):
        for channel in window_of(centre):
            if channel not in keep:
                self.add_claim(channel, Claim(sample + 1, sample + BLOCKED_SAMPLES))

    def mark_owners(self, window, sample):
        for channel in window:
            event = self.owner(channel, sample)
            if event is not None:
                event.pileup = True

    # one sample

    def process_strobe(self, samples, strobe, edge):
        cfg = self.config
        starting = self.run_pending
        self.run_pending = False
        self.run_sample = 0 if starting else self.run_sample + 1
        self.sample += 1
        sample = self.sample
        self.last_strobe_edge = edge

        # baseline, restored sample and crossing
        crossings = []
        restored = [0] * CHANNELS
        for channel, slice_ in enumerate(self.slices):
            x = samples[channel]
            if starting:
                slice_.baseline = x << 6
                slice_.armed = False
                slice_.above_run = 0
                slice_.history = [x, x, x]
                r = 0
            else:
                r = x - (slice_.baseline >> 6)
                slice_.above_run = slice_.above_run + 1 if r > cfg[PULSE_LEVEL] else 0
                frozen = self.claimed(channel, sample) or (
                    r > cfg[PULSE_LEVEL] and slice_.above_run <= FREEZE_LIMIT)
                if not frozen and self.run_sample % BASELINE_STEP_SAMPLES == 0:
                    slice_.baseline += ((x << 6) - slice_.baseline) >> cfg[BASELINE_SHIFT]
            restored[channel] = r
            slice_.history = [slice_.history[1], slice_.history[2], x]
            if slice_.armed and r > cfg[TRIG_LEVEL]:
                slice_.armed = False
                crossings.append(channel)
            elif r < cfg[REARM_LEVEL]:
                slice_.armed = True

        # rise test and integration in owned windows
        for event in self.in_flight:
            for channel in event.sums:
                if self.owner(channel, sample) is not event:
                    continue
                history = self.slices[channel].history
                if sample >= event.sample + 3 and history[2] - history[1] > cfg[PILEUP_STEP]:
                    event.pileup = True
                if sample <= event.sample + LAST_INTEGRATED:
                    event.sums[channel] += samples[channel]
            if sample == event.sample + LAST_INTEGRATED:
                event.results = {c: clip(s - INTEGRATION_LENGTH * event.bases[c], cfg[TUBE_THRESHOLD])
                                 for c, s in event.sums.items()}
                event.end_strobe = strobe
                event.end_edge = edge

        # candidates, peak search and dispatch
        candidates = [c for c in crossings
                      if cfg[CTRL] & 1 and self.run_sample >= cfg[SETTLE_SAMPLES]
                      and not self.claimed(c, sample)]
        if candidates:
            self.dispatch(candidates, restored, sample, strobe, edge)

        # events that can take no more marks go to the arbiter
        for event in list(self.in_flight):
            if sample == event.sample + OWNED_SAMPLES:
                self.finish(event, edge)

    def dispatch(self, candidates, restored, sample, strobe, edge):
        winner = max(candidates, key=lambda c: (restored[c], -c))
        row_w, col_w = divmod(winner, COLUMNS)
        losers = [c for c in candidates
                  if abs(c // COLUMNS - row_w) > 2 or abs(c % COLUMNS - col_w) > 2]
        window = window_of(winner)
        decision_edge = edge + 7
        new_event = None
        free = [e for e in range(ENGINES)
                if self.engines[e] is None or self.engines[e].sample + OWNED_SAMPLES < sample]
        # claims are held per tube, whatever window made them
        if any(self.claimed(c, sample) for c in window):
            self.count(PILEUP_TRIGGERS, decision_edge)
            self.mark_owners(window, sample)
            self.block(winner, sample)
        elif not free:
            self.count(LOST_TRIGGERS, decision_edge)
            self.mark_owners(window, sample)
            self.block(winner, sample)
        else:
            new_event = Event(number=len(self.events), centre=winner, sample=sample, strobe=strobe,
                              timestamp=self.timestamp(edge), relative=self.origin is None)
            for channel in window:
                history = self.slices[channel].history
                new_event.sums[channel] = history[0] + history[1] + history[2]
                new_event.bases[channel] = self.slices[channel].baseline >> 6
                self.add_claim(channel, Claim(sample + 1, sample + OWNED_SAMPLES, new_event))
            self.engines[free[0]] = new_event
            self.events.append(new_event)
            self.in_flight.append(new_event)
            self.count(EVENTS, decision_edge)
        outcome = "engine %d" % free[0] if new_event else (
            "lost" if free == [] and not any(self.claimed(c, sample) for c in window) else "pile-up")
        self.log.append("strobe %d: winner %s %s, losers %s"
                        % (strobe, divmod(winner, COLUMNS), outcome,
                           [divmod(c, COLUMNS) for c in losers]))
        if losers:
            self.count(LOST_TRIGGERS, decision_edge)
            for loser in losers:
                loser_window = window_of(loser)
                self.mark_owners(loser_window, sample)
                if new_event is not None and windows_overlap(loser, winner):
                    new_event.pileup = True
                self.block(loser, sample, keep=window if new_event else ())

    def timestamp(self, edge):
        if self.origin is None:
            return edge
        return edge - self.origin - 2

    # arbiter, correction and output

    def finish(self, event, edge):
        self.in_flight.remove(event)
        self.log.append("strobe %d: event at %s %s" % (event.strobe, divmod(event.centre, COLUMNS),
                                                     "marked" if event.pileup else "clean"))
        if event.pileup:
            self.count(PILEUP_DROPS, edge)
            return
        if self.last_passed is not None:
            elapsed = min(event.timestamp - self.last_passed, ELAPSED_MAX)
            if elapsed < self.config[DEAD_TIME]:
                self.count(DEADTIME_DROPS, edge)
                return
        self.last_passed = event.timestamp
        self.count(PASSED, edge)
        energy_sum, x, y, zero, edge_flag = engine_position(event.results, event.centre)
        corrected_x, corrected_y, energy, saturated = correct(x, y, energy_sum, self.tables)
        threshold = self.tables.read(uniformity_address(corrected_x >> 4, corrected_y >> 4))
        accepted = self.lfsr <= threshold
        self.trace.append({"strobe": event.strobe, "centre": event.centre, "energy": energy_sum,
                           "x": x, "y": y, "corrected": (corrected_x, corrected_y),
                           "index": (corrected_x >> 4, corrected_y >> 4),
                           "accepted": accepted, "saturated": saturated, "zero": zero})
        self.lfsr = lfsr_step(self.lfsr)
        self.changes.append((edge, "LFSR"))
        if not accepted:
            self.count(UNIFORMITY_REJECTS, edge)
            return
        word = event_word(corrected_x, corrected_y, energy, event.timestamp,
                          saturated, zero, edge_flag)
        self.offer_word(Word(word, event.relative, event.end_strobe, event.end_edge))

    def stream_guards(self):
        """Edges near which no word may be on its way to the port."""
        guards = []
        for action in self.scenario.actions:
            if action.kind in ("core_reset", "both_reset", "tready"):
                guards.append((action.edge, action.kind))
            if action.kind in ("fabric_reset", "both_reset"):
                guards.append((action.edge, action.kind))
                guards.append((action.edge + action.length, action.kind + " release"))
                guards.append((action.edge + action.length + 8, action.kind + " release"))
            if action.kind == "write" and not action.expect_error and (
                    action.address >= LINEARITY_BASE or action.address == LFSR):
                for lag in range(0, self.LAG_MAX + 1, 8):
                    guards.append((action.edge + lag, "write to %#x" % action.address))
        return guards

    def offer_word(self, word):
        low = word.edge - 4
        high = word.edge + WORD_DEADLINE + 16
        for edge, what in self.guards:
            if low <= edge <= high:
                raise ScenarioError("%s at edge %d meets a word due between %d and %d"
                                    % (what, edge, low, high))
        self.changes.append((word.edge + 30, "FIFO"))
        if self.fabric_in_reset:
            self.count(FIFO_DROPS, word.edge + 30)
        elif self.tready:
            self.words.append(word)
        elif self.presented is None:
            self.presented = word
        elif len(self.fifo) >= FIFO_DEPTH:
            self.count(FIFO_DROPS, word.edge + 30)
        else:
            self.fifo.append(word)

    def set_tready(self, ready):
        self.tready = ready
        if ready:
            if self.presented is not None:
                self.words.append(self.presented)
                self.presented = None
            self.words.extend(self.fifo)
            self.fifo = []

    # end of acquisition

    def flush_if_idle(self, now):
        """Acquisition disabled and no strobe for 16 cycles before `now`."""
        if self.config[CTRL] & 1 or self.last_strobe_edge is None:
            return
        quiet_since = max(self.last_strobe_edge, self.disable_edge or 0)
        if now - quiet_since < FLUSH_CYCLES:
            return
        for event in list(self.in_flight):
            if event.end_edge >= 0:
                # released by the flush, so its word has no latency bound
                event.end_strobe = FLUSHED
                event.end_edge = quiet_since + FLUSH_CYCLES
                self.finish(event, quiet_since + FLUSH_CYCLES)
            else:
                self.in_flight.remove(event)
        for slice_ in self.slices:
            slice_.claims = []
        self.engines = [None] * ENGINES
        self.last_strobe_edge = None

    # resets

    def check_reset_zone(self, action):
        low = action.edge
        high = action.edge + action.length
        for edge in self.strobe_edges:
            if low - 4 <= edge <= low + 3 or high - 2 <= edge <= high + 7:
                raise ScenarioError("strobe at edge %d too close to the %s at %d to %d"
                                    % (edge, action.kind, low, high))

    def apply_core_reset(self, action):
        self.check_reset_zone(action)
        self.reset_core_state(epoch=self.epoch + 1, origin=action.edge + action.length)
        self.core_reset_until = action.edge + action.length
        self.counters = {address: 0 for address in COUNTERS}
        self.changes.append((action.edge, "core reset"))
        self.changes.append((action.edge + action.length, "core reset"))
        self.lfsr = LFSR_RESET
        self.fifo = []
        self.run_pending = bool(self.config[CTRL] & 1)

    def apply_fabric_reset(self, action):
        self.fifo = []
        self.presented = None
        self.fabric_in_reset = True
        self.changes.append((action.edge, "fabric reset"))

    def apply_fabric_config_clear(self, edge):
        if self.config[CTRL] & 1:
            self.disable_edge = edge
        self.config = dict(CONFIG_RESET)

    # main loop

    def timeline(self):
        items = []
        strobe = 0
        for action in self.scenario.actions:
            if action.kind == "strobes":
                for i in range(action.count):
                    items.append((action.edge + STROBE_PERIOD * i, 2, "strobe", strobe))
                    strobe += 1
            elif action.kind == "write":
                items.append((action.edge + self.lag, 1, "write", action))
            elif action.kind in ("fabric_reset", "both_reset"):
                clear_lag = action.length + 8 if self.lag else 0
                items.append((action.edge, 0, action.kind, action))
                items.append((action.edge + clear_lag, 0, "fabric_config", action))
                items.append((action.edge + action.length + 8, 0, "fabric_release", action))
            else:
                items.append((action.edge, 1, action.kind, action))
        items.sort(key=lambda item: (item[0], item[1]))
        return items

    def run(self):
        scenario = self.scenario
        self.run_pending = bool(self.config[CTRL] & 1)
        pulses = sorted(scenario.pulses, key=lambda p: p.start)
        end_edge = None
        for edge, _, kind, item in self.timeline():
            self.flush_if_idle(edge)
            if self.core_reset_until is not None and edge >= self.core_reset_until:
                self.core_reset_until = None
            if kind == "strobe":
                if self.core_reset_until is None:
                    samples = bus_samples(pulses, item, scenario.pedestal, scenario.noise_mask)
                    self.process_strobe(samples, item, edge)
            elif kind == "write":
                if not item.expect_error:
                    self.register_write(item.address, item.data, item.strobe, edge)
            elif kind == "read":
                self.read_results.append(self.expected_read(item))
            elif kind == "tready":
                self.set_tready(item.mode != 0)
            elif kind == "core_reset":
                self.apply_core_reset(item)
            elif kind == "both_reset":
                self.apply_core_reset(item)
                self.apply_fabric_reset(item)
            elif kind == "fabric_reset":
                self.apply_fabric_reset(item)
            elif kind == "fabric_config":
                self.apply_fabric_config_clear(edge)
            elif kind == "fabric_release":
                self.fabric_in_reset = False
            elif kind == "end":
                end_edge = edge
        if end_edge is None:
            raise ScenarioError("scenario has no end")
        self.flush_if_idle(end_edge + 1000)
        if scenario.final_tready:
            self.set_tready(True)
        return self.result()

    def expected_read(self, action):
        if action.expect is not None or action.expect_error or not action.check_data:
            return action.expect
        for edge, what in self.changes:
            if action.edge - 16 <= edge <= action.edge + self.LAG_MAX + 16:
                raise ScenarioError("read of %s at edge %d meets a change of %s at %d"
                                    % (REGISTER_NAMES.get(action.address, hex(action.address)),
                                       action.edge, what, edge))
        return self.register_value(action.address)

    def result(self):
        counters = dict(self.counters)
        counters[LFSR] = self.lfsr
        counters[FIFO_LEVEL] = len(self.fifo)
        return {
            "words": [(w.value, w.relative, w.end_strobe) for w in self.words],
            "counters": counters,
            "reads": list(self.read_results),
            "events": len(self.events),
        }


def evaluate(scenario):
    """Runs a scenario with writes acting at once and as late as allowed."""
    early = Model(scenario, lag=0).run()
    late = Model(scenario, lag=Model.LAG_MAX).run()
    for key in ("words", "counters", "reads"):
        if early[key] != late[key]:
            raise ScenarioError("%s: the %s depend on when a register write acts"
                                % (scenario.name, key))
    return early


# Self-test

def self_test():
    """Cases worked by hand, among them the design review's findings R11 to R14 and S5."""
    outcomes = []

    def check(name, got, want):
        outcomes.append(got == want)
        if got != want:
            print("FAIL %s: got %r, want %r" % (name, got, want))

    # R11: 6-bit factors, weights summing to 1024, folding at the last node
    check("weights at f = 0, g = 0", interpolation_weights(64, 64), [((2, 2), 1024)])
    check("weights at f = g = 31", interpolation_weights(95, 95),
          [((2, 2), 1), ((3, 2), 31), ((2, 3), 31), ((3, 3), 961)])
    check("last column folds into node 31", interpolation_weights(1023, 64), [((31, 2), 1024)])
    check("last row and column fold", interpolation_weights(1000, 1023), [((31, 31), 1024)])

    # R12: the threshold is subtracted once
    check("1000 with threshold 100", clip(1000, 100), 900)
    check("clip at zero", clip(100, 100), 0)
    energy, x, y, zero, edge = engine_position({channel_of(3, 3): clip(1000, 100)}, channel_of(3, 3))
    check("energy of one tube", (energy, x, y, zero, edge), (900, 448, 448, False, False))

    # integral against the window's baseline
    # Tube (3,3) crosses at n = 7 with TUBE_THRESHOLD = 100. Its baseline is
    # loaded as 1000 << 6 = 64000 and steps at sample 4 by
    # ((1010 << 6) - 64000) >> 4 = 40 to 64040, so B = 64040 >> 6 = 1000 and
    # not the rounded 1001. Tube (3,4) sits at 990, so its own B is 990.
    peak, side, low, dip = channel_of(3, 3), channel_of(3, 4), channel_of(2, 3), channel_of(4, 3)
    traces = {
        peak: [1000] * 4 + [1010, 1000, 1100, 1400, 1600, 1300, 1100] + [1000] * 26,
        side: [990] * 7 + [1090, 1190, 1090] + [990] * 27,
        low: [1000] * 8 + [1050] + [1000] * 28,
        dip: [1000] * 12 + [980] * 5 + [1000] * 20,
    }
    model = Model(Scenario(name="integral", setup=[(SETTLE_SAMPLES, 0, 0xF),
                                                   (TUBE_THRESHOLD, 100, 0xF), (CTRL, 1, 0xF)]))
    for strobe in range(37):
        samples = [1000] * CHANNELS
        for channel, trace in traces.items():
            samples[channel] = trace[strobe]
        model.process_strobe(samples, strobe, STROBE_PERIOD * strobe)
    event = model.events[0]
    check("one event on (3,3)", (len(model.events), event.centre, event.sample), (1, peak, 7))
    # x[5] to x[36]: 1000 + 1100 + 1400 + 1600 + 1300 + 1100 + 26 * 1000 = 33500
    check("raw sum and B of (3,3)", (event.sums[peak], event.bases[peak]), (33500, 1000))
    # 33500 - 32 * 1000 = 1500, less the threshold
    check("result of (3,3)", event.results[peak], 1500 - 100)
    # 32 * 990 + 100 + 200 + 100 - 32 * 990 = 400
    check("result of (3,4)", event.results[side], 400 - 100)
    # a sum of 50 is below the threshold, and one of 5 * -20 = -100 is negative
    check("results of (2,3) and (4,3)", (event.results[low], event.results[dip]), (0, 0))
    # the other 21 tubes of the window sum to 32 * 1000 - 32 * 1000 = 0
    check("results of the window", (len(event.results), sum(event.results.values())), (25, 1400 + 300))

    # R13: seed 0 is loaded as 1, and threshold 0 then accepts nothing
    model = Model(Scenario(name="self-test"))
    model.register_write(LFSR, 0, 0xF)
    check("written 0 loads 1", model.lfsr, 1)
    state = model.lfsr
    accepted = 0
    for _ in range(70000):
        accepted += state <= 0
        state = lfsr_step(state)
    check("threshold 0 accepts nothing", accepted, 0)
    check("one LFSR step from 0xACE1", lfsr_step(0xACE1), 0x59C3)

    # R14: 1020 + 10 clamps to 1023 before the uniformity index
    tables = Tables()
    for iy in (15, 16):
        tables.write(linearity_address(31, iy, 0), 10, 0xF)
        tables.write(linearity_address(31, iy, 1), 0, 0xF)
        tables.write(linearity_address(31, iy, 2), 0x4000, 0xF)
    corrected_x, corrected_y, energy, saturated = correct(1020, 500, 1000, tables)
    check("1020 + 10", (corrected_x, corrected_x >> 4), (1023, 63))

    # division truncates toward zero, also with negative moments
    check("-7 / 2", divide_toward_zero(-7, 2), -3)
    check("7 / -2", divide_toward_zero(7, -2), -3)
    energy, x, y, zero, edge = engine_position(
        {channel_of(4, 3): 1000, channel_of(4, 4): 3}, channel_of(4, 4))
    check("128 * -1000 / 1003 gives -127", x, 4 * 128 + 64 - 127)
    energy, x, y, zero, edge = engine_position({channel_of(2, 5): 0}, channel_of(2, 5))
    check("zero energy gives the centre", (x, y, zero, edge), (704, 320, True, False))

    # rounding half up, and the arithmetic shift of the baseline average
    check("0.5 rounds up", interpolate([1, 0], [512, 512]), 1)
    check("-0.5 rounds up", interpolate([-1, 0], [512, 512]), 0)
    check("baseline step of -65 >>> 4", ((99 << 6) - 6401) >> 4, -5)

    # S5 as written: C at (3,1) meets B's window only in column 3, which A's
    # claim held when B was blocked. B's block reaches those tubes as well and
    # holds them from the end of A's window to B's n+32, so C is pile-up.
    scenario = Scenario(name="claims per tube", setup=[(SETTLE_SAMPLES, 4, 0xF), (CTRL, 1, 0xF)],
                        pulses=[Pulse(10, 3, 1, 1000, 30, kind=FAST_SINGLE),
                                Pulse(35, 3, 5, 1000, 30, kind=FAST_SINGLE),
                                Pulse(65, 3, 1, 1000, 30, kind=FAST_SINGLE)],
                        actions=[Action(0, "strobes", count=120), Action(600, "end")])
    model = Model(scenario, fill=formula_fill(0xFFFF))
    model.run()
    decisions = [line.split(": ", 1)[1] for line in model.log if "winner" in line]
    check("C at (3,1) after B's block", decisions,
          ["winner (3, 1) engine 0, losers []", "winner (3, 5) pile-up, losers []",
           "winner (3, 1) pile-up, losers []"])

    # the claims of A and B alone, read after the run
    scenario.pulses = scenario.pulses[:2]
    model = Model(scenario, fill=formula_fill(0xFFFF))
    model.run()
    shared, apart = channel_of(3, 3), channel_of(3, 4)
    check("(3,3) owned to 41, then blocked",
          [model.owner(shared, 41) is model.events[0], model.owner(shared, 42),
           model.claimed(shared, 42)],
          [True, None, True])
    check("(3,4) blocked to 67", [model.claimed(apart, 67), model.claimed(apart, 68)], [True, False])

    passed = sum(outcomes)
    print("%d passed, %d failed" % (passed, len(outcomes) - passed))
    return 0 if passed == len(outcomes) else 1


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true",
                        help="check hand-computed cases and exit")
    arguments = parser.parse_args(argv)
    if arguments.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
