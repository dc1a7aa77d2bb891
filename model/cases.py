"""Generates the testbench's cases from the reference model.

    python3 -m model.cases                writes tests/cases/bench/NAME.hex
    python3 -m model.cases --check        compares them with a fresh generation
    python3 -m model.cases --explain NAME prints the model's decisions for a case
"""

import argparse
import pathlib
import random
import sys

from model.evp_model import (
    Action, Model, Pulse, Scenario, ScenarioError, bus_samples, evaluate, formula_fill,
    linearity_address, uniformity_address,
    SHAPED_SPREAD, FAST_SPREAD, FAST_SINGLE, SHAPED_SINGLE, STEP_ALL, FLAT_ALL,
    CTRL, TRIG_LEVEL, PULSE_LEVEL, PILEUP_STEP, TUBE_THRESHOLD, SETTLE_SAMPLES, DEAD_TIME,
    INTEGRATION_LENGTH,
    STATUS, EVENTS, PILEUP_TRIGGERS, LOST_TRIGGERS, PILEUP_DROPS, DEADTIME_DROPS,
    PASSED, UNIFORMITY_REJECTS, LFSR, FIFO_DROPS, FIFO_LEVEL, LINEARITY_BASE,
    UNIFORMITY_BASE, LFSR_RESET, REGISTER_NAMES,
)
from model.evp_model import BASELINE_SHIFT, REARM_LEVEL

CASE_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "bench"
COMMAND = "python3 -m model.cases"

# A register access may take up to 64 fabric cycles, so bus actions are
# spaced by more than that.
BUS_SPACING = 160
QUIET = 60

ACTION_CODES = {"strobes": 1, "core_reset": 2, "fabric_reset": 3, "both_reset": 4,
                "tready": 5, "write": 6, "read": 7, "mark": 8, "end": 15}
FIGURES = {"window_start_ns": 1, "window_end_ns": 2}

TAG_HEADER = 0x00
TAG_SETUP = 0x01
TAG_PULSE = 0x02
TAG_ACTION = 0x03
TAG_FILL = 0x04
TAG_WORD = 0x10
TAG_COUNTER = 0x11
TAG_END = 0xFF
MAGIC = 0xE7B0

FINAL_COUNTERS = (EVENTS, PILEUP_TRIGGERS, LOST_TRIGGERS, PILEUP_DROPS, DEADTIME_DROPS,
                  PASSED, UNIFORMITY_REJECTS, LFSR, FIFO_DROPS, FIFO_LEVEL)

# Four corner regions of the array, rotated so that a region returns only
# after 32 samples.
REGIONS = ((0, 0), (0, 5), (5, 5), (5, 0))


class Builder:
    """Collects one test's setup, light and schedule on a cursor of core edges."""

    def __init__(self, name, pedestal=200, noise_mask=0, junk=True, seed=1):
        self.scenario = Scenario(name=name, pedestal=pedestal, noise_mask=noise_mask, junk=junk)
        self.random = random.Random(seed)
        self.edge = 0
        self.strobes = 0
        self.segments = []
        self.figures = []

    # setup before the first strobe

    def set(self, address, value, strobe=0xF):
        self.scenario.setup.append((address, value, strobe))

    def node(self, ix, iy, dx, dy, gain):
        self.set(linearity_address(ix, iy, 0), dx & 0xFFFF)
        self.set(linearity_address(ix, iy, 1), dy & 0xFFFF)
        self.set(linearity_address(ix, iy, 2), gain)

    # light

    def gamma(self, strobe, row, col, amplitude, skew_x=0, skew_y=0, length=10, shaped=True):
        kind = SHAPED_SPREAD if shaped else FAST_SPREAD
        self.scenario.pulses.append(Pulse(strobe, row, col, amplitude, length, skew_x, skew_y,
                                          kind))

    def spot(self, strobe, row, col, amplitude, length=4, shaped=False):
        kind = SHAPED_SINGLE if shaped else FAST_SINGLE
        self.scenario.pulses.append(Pulse(strobe, row, col, amplitude, length, 0, 0, kind))

    def step(self, strobe, amplitude):
        self.scenario.pulses.append(Pulse(strobe, amplitude=amplitude, length=0, kind=STEP_ALL))

    def flat(self, strobe, amplitude, length):
        self.scenario.pulses.append(Pulse(strobe, amplitude=amplitude, length=length,
                                          kind=FLAT_ALL))

    # schedule

    def align(self, modulus=4):
        self.edge += -self.edge % modulus

    def run(self, count):
        """Strobes from the cursor on; returns the number of the first."""
        self.align()
        self.scenario.actions.append(Action(self.edge, "strobes", count=count))
        first = self.strobes
        self.segments.append((first, self.edge, count))
        self.strobes += count
        self.edge += 4 * count
        return first

    def wait(self, cycles):
        self.edge += cycles

    def edge_of(self, strobe):
        for first, edge, count in self.segments:
            if first <= strobe < first + count:
                return edge + 4 * (strobe - first)
        raise ScenarioError("strobe %d is not scheduled" % strobe)

    def bus_edge(self, edge):
        if edge is None:
            self.align(2)
            edge = self.edge
            self.edge += BUS_SPACING
        if edge % 2:
            raise ScenarioError("register access at odd edge %d" % edge)
        return edge

    def write(self, address, data, edge=None, strobe=0xF, error=False):
        edge = self.bus_edge(edge)
        self.scenario.actions.append(Action(edge, "write", address=address, data=data,
                                            strobe=strobe, expect_error=error))

    def read(self, address, expect=None, mask=0xFFFFFFFF, error=False, check=True, edge=None):
        edge = self.bus_edge(edge)
        self.scenario.actions.append(Action(edge, "read", address=address, expect=expect,
                                            pattern=mask, expect_error=error, check_data=check))

    def reset(self, kind, length, edge=None):
        if edge is None:
            self.align(2)
            edge = self.edge
            self.edge += length
        self.scenario.actions.append(Action(edge, kind, length=length))
        return edge

    def tready(self, mode, pattern=0, edge=None):
        self.scenario.actions.append(Action(self.edge if edge is None else edge, "tready",
                                            mode=mode, pattern=pattern))

    def mark(self, figure, edge=None):
        self.scenario.actions.append(Action(self.edge if edge is None else edge, "mark",
                                            name=figure))

    def end(self):
        self.align(2)
        self.scenario.actions.append(Action(self.edge, "end"))


def enable(builder, **registers):
    """Configuration in the setup, acquisition enable last."""
    for address, value in registers.items():
        builder.set(globals()[address], value)
    builder.set(CTRL, 1)


def finalize(builder, overrides=None):
    """Loads every table word that the events read, then runs the model."""
    scenario = builder.scenario
    if scenario.uniformity_fill is None or not scenario.linearity_fill:
        filled = set()
        trace = []
        for lag in (0, Model.LAG_MAX):
            model = Model(scenario, lag=lag, fill=formula_fill(0xFFFF))
            model.run()
            filled.update(model.tables.filled)
            trace = model.trace if lag == 0 else trace
        values = formula_fill(0xFFFF)
        extra = overrides(trace) if overrides else {}
        filled = neighbourhood(filled)
        for address in sorted(filled | set(extra)):
            scenario.setup.insert(0, (address, extra.get(address, values(address)), 0xF))
    result = evaluate(scenario)
    return result


def neighbourhood(addresses):
    """Whole cells and whole uniformity words around the words read.

    A four-state simulation multiplies an unloaded node by a weight of 0 into
    an unknown, so every node of a cell and every lane of a word is loaded.
    """
    result = set()
    for address in addresses:
        if address >= UNIFORMITY_BASE:
            word = (address - UNIFORMITY_BASE) & ~0xF
            result.update(UNIFORMITY_BASE + word + 4 * lane for lane in range(4))
        else:
            node = (address - LINEARITY_BASE) // 16
            ix, iy = node % 32, node // 32
            for nx in (ix, min(ix + 1, 31)):
                for ny in (iy, min(iy + 1, 31)):
                    result.update(linearity_address(nx, ny, f) for f in range(3))
    return result


# Cases

def workload():
    builder = Builder("workload", pedestal=300, noise_mask=3, junk=False, seed=11)
    builder.scenario.uniformity_fill = 0xFFFF
    builder.scenario.linearity_fill = True
    enable(builder)
    builder.tready(1)
    offered = 3 * 100 + 1
    first = 80
    total = first + 32 * 100 + 40
    start = builder.run(total)
    recent = []
    for index in range(offered):
        strobe = start + first + (32 * index) // 3
        base_row, base_col = REGIONS[index % 4]
        while True:
            row = base_row + builder.random.randrange(3)
            col = base_col + builder.random.randrange(3)
            if all(abs(row - r) >= 5 or abs(col - c) >= 5 for r, c in recent[-2:]):
                break
        recent.append((row, col))
        builder.gamma(strobe, row, col, builder.random.randrange(850, 1400),
                      builder.random.randrange(-3, 4), builder.random.randrange(-3, 4))
    builder.mark("window_start_ns", edge=builder.edge_of(start + first))
    builder.mark("window_end_ns", edge=builder.edge_of(start + total - 1))
    builder.wait(400)
    builder.end()
    result = finalize(builder)
    expect(result, words=offered, EVENTS=offered, PASSED=offered, PILEUP_TRIGGERS=0,
           LOST_TRIGGERS=0, PILEUP_DROPS=0, DEADTIME_DROPS=0)
    return builder, result


def idle():
    builder = Builder("idle", pedestal=300, junk=False)
    builder.tready(1)
    builder.wait(100)
    builder.mark("window_start_ns")
    builder.wait(8000)
    builder.mark("window_end_ns")
    builder.read(STATUS, expect=0)
    builder.end()
    return builder, finalize(builder)


def partial():
    builder = Builder("partial", pedestal=300, noise_mask=3, junk=False, seed=12)
    enable(builder)
    builder.tready(1)
    events = 16
    start = builder.run(80 + 128 * events + 40)
    for index in range(events):
        row = builder.random.randrange(8)
        col = builder.random.randrange(8)
        builder.gamma(start + 80 + 128 * index, row, col, builder.random.randrange(600, 1400),
                      builder.random.randrange(-3, 4), builder.random.randrange(-3, 4))
    builder.mark("window_start_ns", edge=builder.edge_of(start + 80))
    builder.mark("window_end_ns", edge=builder.edge_of(start + 80 + 128 * events))
    builder.wait(400)
    builder.end()
    result = finalize(builder)
    expect(result, words=events, PASSED=events)
    return builder, result


def edges():
    """One pulse of ten samples at every centre gives one word and no pile-up.

    The second pass lights the whole window at once, so that every tube of it
    is a candidate on the same strobe and the maximum must pick the centre.
    """
    builder = Builder("edges", pedestal=250, noise_mask=1, seed=13)
    enable(builder)
    builder.tready(1)
    start = builder.run(80 + 34 * 128 + 40)
    for shaped in (True, False):
        for channel in range(64):
            row, col = divmod(channel, 8)
            builder.gamma(start + 80 + 34 * channel, row, col, builder.random.randrange(500, 1400),
                          builder.random.randrange(-3, 4), builder.random.randrange(-3, 4),
                          shaped=shaped)
        start += 34 * 64
    builder.wait(400)
    builder.end()
    result = finalize(builder)
    expect(result, words=128, EVENTS=128, PILEUP_TRIGGERS=0, PILEUP_DROPS=0, LOST_TRIGGERS=0)
    return builder, result


def correction():
    builder = Builder("correction", pedestal=200, seed=14)
    enable(builder)
    builder.tready(1)
    phases = {}

    def phase(name, count):
        first = builder.run(count)
        phases[name] = (first, first + count)
        return first

    # interpolation weights at f = g = 0 and f = g = 31, and in the outer cells (R11)
    base = phase("weights", 64 + 5 * 40)
    builder.gamma(base + 64, 3, 4, 1200)
    builder.spot(base + 104, 2, 2, 900, length=1)
    builder.spot(base + 105, 2, 3, 3000, length=28)
    builder.spot(base + 105, 3, 2, 3000, length=28)
    builder.spot(base + 144, 6, 3, 900, length=1)
    builder.spot(base + 145, 7, 3, 3000, length=28)
    builder.spot(base + 184, 7, 7, 900, length=4)
    builder.spot(base + 224, 0, 0, 900, length=4)
    builder.wait(QUIET)

    # the threshold is subtracted once: 1000 with threshold 100 gives 900 (R12)
    builder.write(TUBE_THRESHOLD, 100)
    base = phase("clip", 40)
    builder.spot(base + 2, 4, 4, 250, length=4)
    builder.wait(QUIET)
    builder.write(TUBE_THRESHOLD, 0)

    # seed 0 is loaded as 1, and threshold 0 then rejects every event (R13)
    builder.write(LFSR, 0)
    builder.read(LFSR, expect=1)
    base = phase("seed", 3 * 40)
    for index, (row, col) in enumerate(((1, 5), (5, 1), (4, 6))):
        builder.gamma(base + 2 + 40 * index, row, col, 1000, 1, -1)
    builder.wait(QUIET)
    builder.read(UNIFORMITY_REJECTS)
    builder.read(LFSR)

    # clamp of the corrected position before the uniformity index (R14)
    base = phase("clamp", 2 * 40)
    builder.spot(base + 2, 3, 6, 900, length=1)
    builder.spot(base + 3, 3, 7, 3000, length=28)
    builder.spot(base + 42, 4, 0, 1500, length=4)
    builder.wait(QUIET)
    base = phase("clamp_y", 2 * 40)
    builder.spot(base + 2, 6, 5, 900, length=1)
    builder.spot(base + 3, 7, 5, 3000, length=28)
    builder.spot(base + 42, 0, 5, 1500, length=4)
    builder.wait(QUIET)

    # saturated energy, then zero energy
    base = phase("saturate", 40)
    builder.gamma(base + 2, 1, 1, 1500)
    builder.wait(QUIET)
    builder.write(TUBE_THRESHOLD, 0x1FFFF)
    base = phase("zero", 48)
    builder.gamma(base + 2, 6, 2, 1500)
    builder.gamma(base + 6, 1, 6, 1500)
    builder.gamma(base + 10, 1, 1, 1500)
    builder.wait(QUIET)
    builder.write(TUBE_THRESHOLD, 0)

    # uniformity test against thresholds of one half
    builder.write(LFSR, 0x9D2C)
    base = phase("lfsr", 16 * 34)
    spread = ((2, 5), (2, 6), (3, 1), (3, 3), (5, 5), (5, 6), (6, 5), (6, 6),
              (5, 3), (4, 2), (2, 4), (1, 3), (0, 3), (3, 7), (6, 0), (7, 4))
    for index, (row, col) in enumerate(spread):
        builder.gamma(base + 2 + 34 * index, row, col, 1300,
                      builder.random.randrange(-2, 3), builder.random.randrange(-2, 3))
    builder.wait(QUIET)
    builder.end()

    def overrides(trace):
        values = {}

        def put(address, value):
            if values.get(address, value) != value:
                raise ScenarioError("correction: two phases need %#x" % address)
            values[address] = value

        def nodes(x, y):
            return [(ix, iy) for ix in (x >> 5, min((x >> 5) + 1, 31))
                    for iy in (y >> 5, min((y >> 5) + 1, 31))]

        thresholds = {"seed": 0, "lfsr": 0x8000}
        gains = {"weights": 0x4000, "clip": 0x4000, "clamp": 0x4000, "clamp_y": 0x4000,
                 "saturate": 0xFFFF}
        for entry in trace:
            name = next(name for name, (low, high) in phases.items()
                        if low <= entry["strobe"] < high)
            x, y = entry["x"], entry["y"]
            ux, uy = entry["index"]
            for ix, iy in nodes(x, y):
                if name in gains:
                    put(linearity_address(ix, iy, 2), gains[name])
            if name == "clamp":
                shift = 80 if x > 512 else -100
                for ix, iy in nodes(x, y):
                    put(linearity_address(ix, iy, 0), shift & 0xFFFF)
                ux = max(0, min(1023, x + shift)) >> 4
                put(uniformity_address(((x + shift) & 1023) >> 4, uy), 0)
            if name == "clamp_y":
                shift = 80 if y > 512 else -100
                for ix, iy in nodes(x, y):
                    put(linearity_address(ix, iy, 1), shift & 0xFFFF)
                uy = max(0, min(1023, y + shift)) >> 4
                put(uniformity_address(ux, ((y + shift) & 1023) >> 4), 0)
            put(uniformity_address(ux, uy), thresholds.get(name, 0xFFFF))
        return values

    result = finalize(builder, overrides=overrides)
    return builder, result


def pileup():
    builder = Builder("pileup", pedestal=200, seed=15)
    enable(builder)
    builder.tready(1)
    start = builder.run(64 + 16 * 80 + 40)
    cases = iter(range(start + 64, start + 64 + 16 * 80, 80))

    # an overlapping pulse of twelve strobes is one pile-up trigger (R2),
    # then a trigger that overlaps only that blocked window (S6)
    base = next(cases)
    builder.gamma(base, 2, 2, 1000)
    builder.spot(base + 5, 2, 5, 600, length=12)
    builder.spot(base + 12, 6, 7, 500, length=20)
    builder.spot(base + 15, 1, 6, 700, length=4)

    # second pulse on the peak tube at sample 12, and on the ring at 29 (R3)
    base = next(cases)
    builder.spot(base, 5, 2, 800, length=6)
    builder.spot(base + 12, 5, 2, 700)
    base = next(cases)
    builder.spot(base, 2, 5, 800, length=6)
    builder.spot(base + 29, 0, 5, 600)

    # the rise test ends at sample 31; a pulse at 32 is an event of its own
    base = next(cases)
    builder.spot(base, 5, 5, 800, length=6)
    builder.spot(base + 31, 7, 5, 600)
    base = next(cases)
    builder.spot(base, 5, 2, 800, length=6)
    builder.spot(base + 32, 3, 2, 600)

    # a rise of exactly the pile-up step is not pile-up, one more is
    base = next(cases)
    builder.spot(base, 2, 2, 800, length=40)
    builder.spot(base + 10, 2, 2, 400, length=10)
    base = next(cases)
    builder.spot(base + 40, 5, 6, 800, length=40)
    builder.spot(base + 50, 5, 6, 401, length=10)

    # the rise test starts at sample 3
    base = next(cases)
    builder.spot(base, 2, 5, 800, length=20)
    builder.spot(base + 2, 2, 5, 600, length=10)
    builder.spot(base + 40, 5, 2, 800, length=20)
    builder.spot(base + 43, 5, 2, 600, length=10)

    # a neighbour crossing one strobe later must not hide pulse B (S1)
    base = next(cases)
    builder.spot(base, 1, 1, 900)
    builder.spot(base + 1, 1, 2, 900)
    builder.spot(base + 1, 6, 6, 400)

    # two pulses on one strobe (S2); (3,3) and (7,7) still overlap at tube (5,5)
    base = next(cases)
    builder.spot(base, 3, 3, 900)
    builder.spot(base, 3, 6, 400)
    base = next(cases)
    builder.spot(base, 3, 3, 900)
    builder.spot(base, 7, 7, 400)
    base = next(cases)
    builder.spot(base, 2, 2, 900)
    builder.spot(base, 7, 7, 400)

    # a loser marks an older event whose window it overlaps
    base = next(cases)
    builder.spot(base, 1, 6, 800)
    builder.spot(base + 5, 6, 1, 900)
    builder.spot(base + 5, 4, 6, 500)

    # a pile-up trigger marks both events that it overlaps
    base = next(cases)
    builder.spot(base, 1, 1, 800)
    builder.spot(base + 2, 1, 6, 800)
    builder.spot(base + 6, 4, 4, 600)

    # largest sample wins, and the lowest channel on a tie
    base = next(cases)
    builder.spot(base, 1, 1, 700)
    builder.spot(base, 6, 6, 700)
    base = next(cases)
    builder.spot(base, 6, 1, 700)
    builder.spot(base, 1, 6, 701)
    builder.wait(QUIET)

    # the same within every row, with the two windows apart
    base = builder.run(8 * 3 * 34 + 40)
    for row in range(8):
        for index, (first, second) in enumerate(((700, 700), (700, 701), (701, 700))):
            strobe = base + 34 * (3 * row + index)
            builder.spot(strobe, row, index, first)
            builder.spot(strobe, row, index + 5, second)
    builder.wait(QUIET)

    # A loser's window is blocked up to sample n+32, except the tubes of the
    # window assigned at the same strobe.
    base = builder.run(4 * 80 + 40)
    for first, winner, loser, delay, late in (
            (base, (1, 1), (6, 6), 33, (5, 6)),
            (base + 80, (1, 1), (6, 6), 20, (3, 6)),
            (base + 160, (2, 1), (2, 5), 32, (2, 1)),
            (base + 240, (2, 1), (2, 5), 31, (5, 6))):
        builder.spot(first, *winner, 900)
        builder.spot(first, *loser, 400)
        builder.spot(first + delay, *late, 600)
    builder.wait(QUIET)

    # A rise of exactly PILEUP_STEP on every tube of a window is not pile-up,
    # and one more on a single tube is, in every row. The second step value
    # sets the bits that the reset value leaves clear.
    for step in (400, 0x26F):
        builder.write(PILEUP_STEP, step)
        base = builder.run(12 * 60 + 40)
        for index, (row, col) in enumerate(((2, 2), (2, 5), (5, 2), (5, 5))):
            first = base + 60 * index
            builder.spot(first, row, col, 800, length=30)
            for tube_row in range(row - 2, row + 3):
                for tube_col in range(col - 2, col + 3):
                    builder.spot(first + 10, tube_row, tube_col, step, length=10)
        for row in range(8):
            first = base + 240 + 60 * row
            col = (3 * row + 1) % 8
            builder.spot(first, row, col, 800, length=40)
            builder.spot(first + 10, row, col, step + 1, length=10)
        builder.wait(QUIET)
    builder.write(PILEUP_STEP, 400)

    # A loser or a lost trigger five or six tubes from an owned window, in
    # either direction along a row or a column, marks nothing. The winner
    # and the two other busy engines sit where no window meets another.
    base = builder.run(8 * 100 + 40)
    across = ((7, 3), (7, 0), (7, 6))
    down = ((4, 7), (0, 7), (5, 7))
    for index, (owned, other, (winner, busy, more)) in enumerate((
            ((2, 1), (2, 6), across), ((2, 1), (2, 7), across),
            ((2, 6), (2, 1), across), ((2, 6), (2, 0), across),
            ((1, 2), (6, 2), down), ((1, 2), (7, 2), down),
            ((6, 2), (1, 2), down), ((6, 2), (0, 2), down))):
        first = base + 100 * index
        builder.spot(first, *owned, 800)
        builder.spot(first + 5, *winner, 900)
        builder.spot(first + 5, *other, 400)
        builder.spot(first + 50, *owned, 800)
        builder.spot(first + 51, *busy, 800)
        builder.spot(first + 52, *more, 800)
        builder.spot(first + 56, *other, 800)
    builder.wait(QUIET)

    # A trigger four tubes along a row or a column from an owned window is
    # pile-up and marks the event, from every tube.
    base = builder.run(128 * 40 + 40)
    for index in range(128):
        row, col = divmod(index % 64, 8)
        if index < 64:
            owned = (row, col - 4 if col >= 4 else col + 4)
        else:
            owned = (row - 4 if row >= 4 else row + 4, col)
        first = base + 40 * index
        builder.spot(first, *owned, 800)
        builder.spot(first + 3, row, col, 600)
    builder.wait(QUIET)

    # With a window owned in a corner region, every tube whose window does not
    # meet it is a loser on one strobe, and none of them marks the event.
    corners = [(row, col) for row in (0, 1, 6, 7) for col in (0, 1, 6, 7)]
    base = builder.run(len(corners) * 40 + 40)
    for index, (row, col) in enumerate(corners):
        first = base + 40 * index
        winner = (7 - row, 7 - col)
        builder.spot(first, row, col, 800)
        builder.spot(first + 3, *winner, 900)
        for tube in range(64):
            tube_row, tube_col = divmod(tube, 8)
            apart = abs(tube_row - row) > 4 or abs(tube_col - col) > 4
            beside = abs(tube_row - winner[0]) <= 2 and abs(tube_col - winner[1]) <= 2
            if apart and not beside:
                builder.spot(first + 3, tube_row, tube_col, 400)
    builder.wait(QUIET)

    # A restored sample of exactly TRIG_LEVEL on every tube is no crossing,
    # and one more on each tube alone is, for two levels as above.
    for level in (200, 0x137):
        builder.write(TRIG_LEVEL, level)
        base = builder.run(20 + 64 * 34 + 40)
        builder.flat(base, level, 4)
        for channel in range(64):
            builder.spot(base + 20 + 34 * channel, *divmod(channel, 8), level + 1)
        builder.wait(QUIET)
    builder.write(TRIG_LEVEL, 200)

    builder.end()
    return builder, finalize(builder)


def lost():
    builder = Builder("lost", pedestal=200, noise_mask=1, seed=16)
    enable(builder)
    builder.tready(1)
    start = builder.run(64 + 4 * 100 + 40)
    cases = iter(range(start + 64, start + 64 + 4 * 100, 100))

    # every engine busy: the fourth pulse is lost once and never dispatched (R2)
    base = next(cases)
    builder.spot(base, 0, 0, 800)
    builder.spot(base + 1, 0, 7, 800)
    builder.spot(base + 2, 7, 0, 800)
    builder.spot(base + 6, 7, 7, 600, length=45)

    # an engine is held up to sample n+31 and free at n+32
    base = next(cases)
    builder.spot(base, 0, 0, 800)
    builder.spot(base + 1, 0, 7, 800)
    builder.spot(base + 2, 7, 0, 800)
    builder.spot(base + 31, 7, 7, 800)
    builder.spot(base + 32, 1, 1, 800)

    # a lost winner and a loser on one strobe count two
    base = next(cases)
    builder.spot(base, 0, 0, 800)
    builder.spot(base + 1, 0, 7, 800)
    builder.spot(base + 2, 7, 0, 800)
    builder.spot(base + 5, 7, 7, 900)
    builder.spot(base + 5, 7, 4, 400)

    # three events in 32 samples pass, with their windows apart
    base = next(cases)
    builder.gamma(base, 1, 1, 1000, 1, 1)
    builder.gamma(base + 10, 1, 6, 1000, -1, 1)
    builder.gamma(base + 21, 6, 6, 1000, -1, -1)
    builder.gamma(base + 32, 6, 1, 1000, 1, -1)
    builder.wait(QUIET)

    # Results leave in the order of assignment, whatever the shape of each
    # event, also when the events come on consecutive strobes.
    base = builder.run(4 * 50 + 40)
    for index, shapes in enumerate(("gss", "sgg", "gsg", "ssg")):
        first = base + 50 * index
        for offset, ((row, col), shape) in enumerate(zip(((1, 1), (1, 6), (6, 3)), shapes)):
            if shape == "g":
                builder.gamma(first + offset, row, col, 1400, 3 - 2 * offset, -3 + index)
            else:
                builder.spot(first + offset, row, col, 250 + 100 * index)
    builder.wait(QUIET)

    # A loser four tubes from the winner along a row or a column marks the new
    # event, and one five tubes away does not, with the loser on every tube.
    pairs = []
    for channel in range(64):
        row, col = divmod(channel, 8)
        for distance in (4, 5):
            if col >= distance or col + distance <= 7:
                pairs.append(((row, col - distance if col >= distance else col + distance),
                              (row, col)))
            if row >= distance or row + distance <= 7:
                pairs.append(((row - distance if row >= distance else row + distance, col),
                              (row, col)))
    base = builder.run(len(pairs) * 34 + 40)
    for index, (winner, loser) in enumerate(pairs):
        builder.spot(base + 34 * index, *winner, 900)
        builder.spot(base + 34 * index, *loser, 400)
    builder.wait(QUIET)

    # Random light: groups of one to three pulses of every kind, close enough
    # for pile-up, losses and losers of all sorts.
    base = builder.run(150 * 18 + 40)
    for index in range(150):
        strobe = base + 18 * index + builder.random.randrange(4)
        for _ in range(builder.random.choice((1, 1, 2, 3))):
            row, col = builder.random.randrange(8), builder.random.randrange(8)
            if builder.random.random() < 0.5:
                builder.spot(strobe, row, col, builder.random.randrange(250, 900),
                             length=builder.random.randrange(1, 8))
            else:
                builder.gamma(strobe, row, col, builder.random.randrange(800, 1400),
                              builder.random.randrange(-3, 4), builder.random.randrange(-3, 4),
                              shaped=builder.random.random() < 0.5)
    builder.wait(QUIET)

    # A loser at every tube blocks its whole window: crossings on each of its
    # tubes two samples later are no candidates. The winner sits in the far
    # corner, so that the windows overlap only for the centre rows.
    base = builder.run(64 * 40 + 40)
    for channel in range(64):
        row, col = divmod(channel, 8)
        first = base + 40 * channel
        builder.spot(first, 7 if row < 4 else 0, 7 if col < 4 else 0, 900)
        builder.spot(first, row, col, 400, length=1)
        for tube_row in range(max(row - 2, 0), min(row + 2, 7) + 1):
            for tube_col in range(max(col - 2, 0), min(col + 2, 7) + 1):
                builder.spot(first + 2, tube_row, tube_col, 600)
    builder.wait(QUIET)

    builder.end()
    return builder, finalize(builder)


def deadtime():
    builder = Builder("deadtime", pedestal=200, seed=17)
    enable(builder, DEAD_TIME=300)
    builder.tready(1)

    # dropped inside the dead time, passed at exactly DEAD_TIME cycles, and
    # a dropped event does not restart it
    start = builder.run(64 + 400)
    base = start + 64
    builder.spot(base, 1, 1, 800)
    builder.spot(base + 40, 6, 6, 800)
    builder.spot(base + 75, 1, 6, 800)
    builder.spot(base + 149, 6, 1, 800)
    builder.spot(base + 151, 1, 6, 800)
    builder.spot(base + 240, 1, 1, 800)

    # pile-up comes before the dead time
    builder.spot(base + 280, 6, 6, 800)
    builder.spot(base + 285, 6, 3, 800)
    builder.wait(QUIET)
    for address in (PASSED, DEADTIME_DROPS, PILEUP_DROPS, PILEUP_TRIGGERS):
        builder.read(address)

    # the first event after a core reset passes whatever the dead time
    builder.write(DEAD_TIME, 0xFFFF)
    builder.write(SETTLE_SAMPLES, 8)
    builder.wait(QUIET)
    builder.reset("core_reset", 8)
    builder.wait(16)
    first = builder.run(16000 + 600)
    builder.spot(first + 12, 2, 2, 800)
    builder.spot(first + 12 + 16000, 5, 5, 800)
    builder.spot(first + 12 + 16400, 2, 5, 800)
    builder.wait(400)
    builder.end()
    return builder, finalize(builder)


def fifo():
    builder = Builder("fifo", pedestal=250, noise_mask=1, seed=18)
    enable(builder)
    builder.tready(0)

    # a full FIFO with the stream stopped drops and counts the rest
    offered = 300
    start = builder.run(64 + (32 * offered) // 3 + 40)
    recent = []
    for index in range(offered):
        base_row, base_col = REGIONS[index % 4]
        while True:
            row = base_row + builder.random.randrange(3)
            col = base_col + builder.random.randrange(3)
            if all(abs(row - r) >= 5 or abs(col - c) >= 5 for r, c in recent[-2:]):
                break
        recent.append((row, col))
        builder.gamma(start + 64 + (32 * index) // 3, row, col, builder.random.randrange(850, 1300))
    builder.wait(QUIET)
    builder.read(FIFO_LEVEL)
    builder.read(FIFO_DROPS)
    builder.tready(1)
    builder.wait(2000)

    # back-pressure patterns slower than the events, and a burst
    for pattern in (0x55, 0x11, 0x01, 0x0F):
        builder.tready(2, pattern)
        builder.wait(QUIET)
        base = builder.run(20 * 11 + 40)
        for index in range(20):
            builder.gamma(base + 11 * index, *REGIONS[index % 4], 1000)
        builder.wait(QUIET)
    builder.tready(0)
    base = builder.run(10 * 11 + 40)
    for index in range(10):
        builder.gamma(base + 11 * index, *REGIONS[index % 4], 1000)
    builder.wait(QUIET)
    builder.tready(1)
    builder.wait(400)
    builder.end()
    result = finalize(builder)
    if result["reads"][0] != 256:
        raise ScenarioError("fifo: the FIFO is not full when read")
    return builder, result


def tables():
    """Runs after the testbench's own register and table checks."""
    builder = Builder("tables", pedestal=220, noise_mask=3, seed=19)
    enable(builder)
    builder.tready(1)
    builder.read(STATUS, expect=2, mask=2)

    # disabling acquisition with three events in flight delivers exactly three (R4)
    start = builder.run(64 + 200)
    base = start + 64
    builder.gamma(base, 1, 1, 1000)
    builder.gamma(base + 8, 6, 6, 1000)
    builder.gamma(base + 16, 1, 6, 1000)
    builder.write(CTRL, 0, edge=builder.edge_of(base + 19))
    builder.gamma(base + 60, 6, 1, 1000)
    builder.gamma(base + 120, 3, 3, 1000)
    builder.wait(600)
    builder.read(STATUS, expect=0)
    builder.read(EVENTS)
    builder.end()
    result = finalize(builder)
    expect(result, words=3, EVENTS=3)
    return builder, result


def baseline():
    builder = Builder("baseline", pedestal=200, noise_mask=3, seed=20)
    enable(builder)
    builder.tready(1)
    start = builder.run(1100)

    # pedestal 200 from reset: no event while settling, then correct ones (R5)
    builder.gamma(start + 10, 3, 3, 1000)
    builder.gamma(start + 40, 5, 2, 1000)
    builder.gamma(start + 80, 2, 5, 1000, 1, -1)
    builder.gamma(start + 120, 6, 6, 900, -2, 1)

    # a small pedestal step freezes the baseline for 64 samples, then it follows
    builder.step(start + 160, 120)
    builder.gamma(start + 190, 2, 2, 1000)
    builder.gamma(start + 300, 5, 5, 1000)

    # a large step looks like a pulse on every tube, and the baseline recovers
    builder.step(start + 360, 300)
    builder.gamma(start + 520, 1, 6, 1000)
    builder.step(start + 600, -150)
    builder.gamma(start + 640, 6, 1, 1000)

    # three pulses in 55 samples over tube (3,3) leave its baseline alone (S5),
    # which a later event at (3,3) reads, first with C at (3,2), then as the
    # review wrote it with C at (3,1). At (3,1) the window of C meets B's
    # window only in column 3, whose tubes A's claim held when B was blocked.
    # B's block holds them from the end of A's window on, so C is pile-up.
    for base, third in ((start + 700, (3, 2)), (start + 900, (3, 1))):
        builder.gamma(base, 3, 1, 1000, length=30)
        builder.gamma(base + 25, 3, 5, 1000, length=30)
        builder.gamma(base + 55, *third, 1000, length=30)
        builder.gamma(base + 130, 3, 3, 1000)
    builder.wait(QUIET)

    # acquisition disabled and the ADCs parked during an integration: the
    # event is discarded, and the next run starts afresh (S4)
    first = builder.run(100)
    builder.gamma(first + 20, 2, 2, 1000)
    builder.gamma(first + 80, 5, 5, 1000)
    builder.write(CTRL, 0, edge=builder.edge_of(first + 90))
    builder.wait(400)
    builder.read(STATUS, expect=0, mask=2)
    builder.write(CTRL, 1)
    builder.wait(QUIET)
    second = builder.run(64 + 400)
    builder.gamma(second + 70, 5, 5, 1000)

    # baselines above half the sample range
    builder.step(second + 120, 2100)
    builder.gamma(second + 330, 3, 4, 1000, 1, 1)
    builder.gamma(second + 370, 4, 3, 1000, -1, 1)
    builder.wait(QUIET)

    # With PULSE_LEVEL at its top, a step of 60 moves every baseline by
    # about 4 counts a sample. Windows that cover all tubes freeze them
    # halfway, and the next events read where each one resumed. The events
    # are small, so that their energy does not saturate and shows the rest
    # of the step in every tube.
    builder.write(PULSE_LEVEL, 0xFFF)
    base = builder.run(140)
    builder.step(base, 60)
    for offset, row, col in ((3, 1, 1), (4, 1, 6), (5, 6, 1), (36, 6, 6),
                             (40, 1, 1), (41, 1, 6), (68, 6, 1), (72, 6, 6)):
        builder.spot(base + offset, row, col, 300)
    builder.wait(QUIET)
    builder.write(PULSE_LEVEL, 50)

    # Parked with two events past their integration and a third inside it:
    # the two leave together at the flush, in the order of assignment, and
    # the third is discarded (S4).
    base = builder.run(31)
    for offset, row, col in ((0, 1, 1), (1, 1, 6), (2, 6, 3)):
        builder.gamma(base + offset, row, col, 1000)
    builder.write(CTRL, 0)
    builder.wait(400)
    builder.read(STATUS, expect=0, mask=2)

    # The flush cleared the windows, so with a short settling the tube of the
    # discarded event triggers again at once.
    builder.write(SETTLE_SAMPLES, 2)
    builder.write(CTRL, 1)
    base = builder.run(80)
    builder.gamma(base + 3, 6, 3, 1000)
    builder.wait(400)
    builder.end()
    return builder, finalize(builder)


def resets():
    """Runs before the testbench's sweep of resets across register accesses."""
    builder = Builder("resets", pedestal=230, noise_mask=1, seed=21)
    enable(builder, DEAD_TIME=1)
    builder.tready(0)

    # core reset alone with words waiting: the presented word stays, the FIFO
    # and the events in flight are lost, and a strobe inside the reset is ignored
    start = builder.run(64 + 120)
    for index, (row, col) in enumerate(((1, 1), (6, 6), (1, 6), (6, 1), (1, 1))):
        builder.gamma(start + 64 + 12 * index, row, col, 1000)
    builder.gamma(start + 64 + 100, 2, 2, 1000)
    builder.wait(8)
    edge = builder.reset("core_reset", 8)
    builder.scenario.actions.append(Action(edge + 4, "strobes", count=1))
    builder.segments.append((builder.strobes, edge + 4, 1))
    builder.flat(builder.strobes, 3000, 1)
    builder.strobes += 1
    builder.read(LFSR, expect=LFSR_RESET, edge=edge + 8 + 2)
    builder.wait(32)
    start = builder.run(64 + 60)
    builder.gamma(start + 64, 5, 5, 1000)
    builder.wait(QUIET)
    builder.tready(1)
    builder.wait(QUIET)

    # fabric reset alone: configuration cleared, in-flight events still leave
    start = builder.run(64 + 120)
    builder.gamma(start + 72, 1, 1, 1000)
    builder.gamma(start + 78, 6, 6, 1000)
    edge = builder.edge_of(start + 80) + 2
    builder.reset("fabric_reset", 8, edge=edge)
    builder.read(CTRL, expect=0, edge=edge + 8 + 2)
    builder.read(DEAD_TIME, expect=0, edge=edge + 8 + 2 + BUS_SPACING)
    builder.wait(QUIET)
    builder.write(CTRL, 1)
    builder.wait(QUIET)

    # a long fabric reset drops and counts a word that reaches the FIFO
    start = builder.run(64 + 100)
    builder.gamma(start + 64, 1, 6, 1000)
    edge = builder.edge_of(start + 64 + 29) - 20
    builder.reset("fabric_reset", 120, edge=edge)
    builder.read(FIFO_DROPS, edge=edge + 400)
    builder.edge = max(builder.edge, edge + 600)
    builder.write(CTRL, 1)
    builder.wait(QUIET)

    # both resets together for the minimum length
    start = builder.run(64 + 60)
    builder.gamma(start + 64, 6, 1, 1000)
    builder.gamma(start + 100, 1, 6, 1000)
    builder.wait(8)
    edge = builder.reset("both_reset", 8)
    builder.read(CTRL, expect=0, edge=edge + 8 + 2)
    builder.read(LFSR, expect=LFSR_RESET, edge=edge + 8 + 2 + BUS_SPACING)
    builder.edge = edge + 8 + 2 + 2 * BUS_SPACING
    builder.write(CTRL, 1)
    builder.wait(QUIET)
    start = builder.run(64 + 60)
    builder.gamma(start + 64, 2, 5, 1000)
    builder.wait(QUIET)

    # a long core reset: the register port answers, core registers give SLVERR
    edge = builder.reset("core_reset", 600, edge=builder.edge + 8)
    builder.read(STATUS, expect=1, mask=1, edge=edge + 40)
    builder.read(EVENTS, error=True, edge=edge + 40 + BUS_SPACING)
    builder.write(LFSR, 0x1234, error=True, edge=edge + 40 + 2 * BUS_SPACING)
    builder.edge = edge + 600 + 40
    builder.read(LFSR, expect=LFSR_RESET)
    builder.read(STATUS, expect=0, mask=1)
    builder.wait(QUIET)

    # A core reset clears every window, owned or blocked, so with a short
    # settling the tubes of events cut by the reset trigger again at once.
    builder.write(SETTLE_SAMPLES, 2)
    corners = ((1, 1), (1, 6), (6, 1), (6, 6))
    for length in (12, 48):
        start = builder.run(length)
        for index, tube in enumerate(corners):
            builder.spot(start + 3 + index, *tube, 800)
        if length == 12:
            builder.wait(8)
            builder.reset("core_reset", 8)
            builder.wait(16)
    builder.wait(QUIET)
    builder.end()
    return builder, finalize(builder)


def pedestal_at(builder, strobe, level):
    """Moves the pedestal of every tube to `level` from `strobe` on."""
    current = builder.scenario.pedestal + sum(
        pulse.amplitude for pulse in builder.scenario.pulses
        if pulse.kind == STEP_ALL and pulse.start <= strobe)
    if level != current:
        builder.step(strobe, level - current)


def restart(builder):
    """With the ADCs parked, so that the new run starts at the next strobe."""
    builder.write(CTRL, 0)
    builder.write(CTRL, 1)


def reopen(builder):
    """Takes back the end of a finished case and the table loads that finalize added.

    The case must load no table word of its own. Its final counters are read
    where it ended, so that they are still checked.
    """
    scenario = builder.scenario
    scenario.actions = [action for action in scenario.actions if action.kind != "end"]
    scenario.setup = [entry for entry in scenario.setup if entry[0] < LINEARITY_BASE]
    for address in FINAL_COUNTERS:
        builder.read(address)


class BaselineProbe(Model):
    """The model, keeping every baseline's integer part and the run's sample number."""

    def __init__(self, scenario):
        self.baselines = {}
        self.run_samples = {}
        super().__init__(scenario)

    def process_strobe(self, samples, strobe, edge):
        super().process_strobe(samples, strobe, edge)
        self.baselines[strobe] = [slice_.baseline >> 6 for slice_ in self.slices]
        self.run_samples[strobe] = self.run_sample


def review():
    """The baseline case, continued with run starts, the baseline's steps and
    freeze, and a fabric reset in a window.

    The bench has at most twelve runs, so these cases share the baseline's.
    """
    builder, _ = baseline()
    reopen(builder)
    first_strobe = builder.strobes
    builder.write(SETTLE_SAMPLES, 0)
    events = {}
    steps = []
    starts = []

    # Strobe 0 of a run gives r[0] = 0 whatever the baseline held. A short
    # run at pedestal 0 leaves every baseline 100 below the next run's, and a
    # core reset with acquisition enabled starts that run, in which tube
    # (3,4) reads 400 at sample 1.
    restart(builder)
    start = builder.run(8)
    pedestal_at(builder, start, 0)
    builder.wait(QUIET)
    builder.reset("core_reset", 8)
    builder.wait(16)
    start = builder.run(48)
    pedestal_at(builder, start, 100)
    builder.spot(start + 1, 3, 4, 296)
    events[start + 1] = (3, 4)
    builder.wait(QUIET)
    builder.read(EVENTS)

    # REARM_LEVEL 0 arms nothing at strobe 0, also where the old baseline
    # lies above the new pedestal
    builder.write(REARM_LEVEL, 0)
    builder.reset("core_reset", 8)
    builder.wait(16)
    start = builder.run(40)
    pedestal_at(builder, start, 50)
    builder.spot(start + 1, 3, 4, 300)
    builder.wait(QUIET)
    builder.read(EVENTS)

    # parked at pedestal 50, restarted at 200
    builder.write(CTRL, 0)
    builder.write(REARM_LEVEL, 100)
    builder.write(CTRL, 1)
    start = builder.run(48)
    pedestal_at(builder, start, 200)
    builder.spot(start + 1, 4, 3, 300)
    events[start + 1] = (4, 3)
    builder.wait(QUIET)
    builder.read(EVENTS)

    # parked at pedestal 200, restarted at 100 with REARM_LEVEL 0
    builder.write(CTRL, 0)
    builder.write(REARM_LEVEL, 0)
    builder.write(CTRL, 1)
    start = builder.run(40)
    pedestal_at(builder, start, 100)
    builder.spot(start + 1, 4, 3, 300)
    builder.wait(QUIET)
    builder.read(EVENTS)
    builder.write(REARM_LEVEL, 100)

    # A step of 120 on tube (3,4) at sample 1 freezes its baseline up to
    # sample 64, so the first step is taken at 68. Strobe 0 is not above
    # PULSE_LEVEL, although the baseline left by the reset is far below it.
    # The event on (3,3) at 83 reads the baseline of (3,4).
    builder.reset("core_reset", 8)
    builder.wait(16)
    start = builder.run(120)
    pedestal_at(builder, start, 200)
    builder.spot(start + 1, 3, 4, 120, length=119)
    steps += [(start + 64, (3, 4), False), (start + 68, (3, 4), True)]
    builder.spot(start + 83, 3, 3, 600)
    events[start + 83] = (3, 3)
    builder.wait(QUIET)

    # A run start inside an owned window reloads the baselines, and the
    # window still integrates against B from its trigger sample. Two tubes
    # of the window step by 120 ten samples before the trigger, so that the
    # frozen B and the reloaded baseline differ. A write may act up to 32
    # samples after it is accepted, so the baselines that follow are read by
    # no event before the next parked run start.
    restart(builder)
    start = builder.run(80)
    pedestal_at(builder, start, 200)
    builder.spot(start + 20, 2, 2, 120, length=60)
    builder.spot(start + 20, 2, 3, 120, length=60)
    builder.spot(start + 30, 2, 2, 600)
    events[start + 30] = (2, 2)
    edge = builder.edge_of(start + 34)
    builder.write(CTRL, 0, edge=edge)
    builder.write(CTRL, 1, edge=edge + 24)
    starts.append((start + 35, start + 61))
    builder.wait(QUIET)

    # the same with a fabric reset in the window, then CTRL = 1
    restart(builder)
    start = builder.run(80)
    builder.spot(start + 20, 5, 5, 120, length=60)
    builder.spot(start + 20, 5, 6, 120, length=60)
    builder.spot(start + 30, 5, 5, 600)
    events[start + 30] = (5, 5)
    edge = builder.edge_of(start + 34) + 2
    builder.reset("fabric_reset", 8, edge=edge)
    builder.write(CTRL, 1, edge=edge + 18)
    starts.append((start + 35, start + 61))
    builder.wait(QUIET)
    builder.write(SETTLE_SAMPLES, 0)

    # Past its 64-sample freeze a tube follows a step of 180, and with k = 2
    # its baseline steps by 45 at sample 68. Three such tubes lie in the
    # windows of triggers that put that step at n, n-1 and n-2.
    builder.write(BASELINE_SHIFT, 2)
    restart(builder)
    start = builder.run(112)
    pedestal_at(builder, start, 200)
    for offset, tube, inside in ((68, (1, 1), (0, 0)), (69, (1, 6), (0, 7)),
                                 (70, (6, 1), (7, 0))):
        builder.spot(start + 4, *inside, 180, length=104)
        builder.spot(start + offset, *tube, 600)
        events[start + offset] = tube
        steps.append((start + 68, inside, True))
    builder.wait(QUIET)

    # Tube (3,3) stays above PULSE_LEVEL from 100 to 175, through its own
    # window and that of (3,4) from 141 to 171. The run passes 64 samples at
    # 164, so the baseline steps at 172, which the event on (3,3) at 190
    # reads.
    builder.write(BASELINE_SHIFT, 4)
    restart(builder)
    start = builder.run(228)
    pedestal_at(builder, start, 200)
    builder.spot(start + 100, 3, 3, 400, length=76)
    builder.spot(start + 140, 3, 4, 600)
    builder.spot(start + 190, 3, 3, 600)
    events.update({start + 100: (3, 3), start + 140: (3, 4), start + 190: (3, 3)})
    steps += [(start + 164, (3, 3), False), (start + 168, (3, 3), False),
              (start + 172, (3, 3), True)]
    builder.wait(QUIET)

    # BASELINE_SHIFT stores 6 for 15 and for 7, and a step of 500 on one
    # tube is followed at k = 6. TRIG_LEVEL is above the step, so that only
    # the later pulse on that tube triggers.
    builder.write(TRIG_LEVEL, 700)
    for shift, tube in ((15, (3, 3)), (7, (4, 4))):
        builder.write(BASELINE_SHIFT, shift)
        builder.read(BASELINE_SHIFT, expect=6)
        restart(builder)
        start = builder.run(156)
        pedestal_at(builder, start, 200)
        builder.spot(start + 4, *tube, 500, length=152)
        builder.spot(start + 122, *tube, 800)
        events[start + 122] = tube
        steps += [(start + 64, tube, False), (start + 68, tube, True)]
        builder.wait(QUIET)
    builder.write(TRIG_LEVEL, 200)
    builder.write(BASELINE_SHIFT, 4)

    # A fabric reset in mid-window brings the reset values into the core:
    # the three events in flight end with TUBE_THRESHOLD 0, PILEUP_STEP 400
    # and DEAD_TIME 0, and acquisition stops. Before the reset, (1,6) would
    # not be pile-up and (6,1) would fall in the dead time of (1,1).
    builder.write(TUBE_THRESHOLD, 300)
    builder.write(PILEUP_STEP, 1000)
    builder.write(DEAD_TIME, 100)
    builder.reset("core_reset", 8)
    builder.wait(16)
    start = builder.run(100)
    pedestal_at(builder, start, 200)
    builder.gamma(start + 10, 1, 1, 1000)
    builder.spot(start + 11, 1, 6, 600)
    builder.gamma(start + 12, 6, 1, 1000)
    builder.spot(start + 31, 1, 6, 600)
    events.update({start + 10: (1, 1), start + 11: (1, 6), start + 12: (6, 1)})
    edge = builder.edge_of(start + 16) + 2
    builder.reset("fabric_reset", 8, edge=edge)
    builder.spot(start + 24, 6, 6, 800)
    builder.spot(start + 60, 6, 6, 800)
    builder.wait(2000)
    builder.read(CTRL)
    builder.end()
    result = finalize(builder)
    expect(result, EVENTS=3, PASSED=2, PILEUP_DROPS=1, DEADTIME_DROPS=0, LOST_TRIGGERS=0)

    # The model must show what each part is about, or the part tests nothing.
    probe = BaselineProbe(builder.scenario)
    probe.run()
    decided = {}
    for line in probe.log:
        if ": winner " in line:
            strobe, text = line.split(": winner ", 1)
            decided[int(strobe.split()[1])] = text
    for strobe in sorted(set(s for s in decided if s >= first_strobe) | set(events)):
        want = "%s engine" % (events[strobe],) if strobe in events else "no decision"
        if not decided.get(strobe, "no decision").startswith(want):
            raise ScenarioError("review: strobe %d gives %s, not %s"
                                % (strobe, decided.get(strobe, "no decision"), want))
    for strobe, (row, col), stepping in steps:
        channel = row * 8 + col
        moved = probe.baselines[strobe][channel] != probe.baselines[strobe - 1][channel]
        if moved != stepping:
            raise ScenarioError("review: the baseline of (%d, %d) %s at strobe %d"
                                % (row, col, "holds" if stepping else "steps", strobe))
    for low, high in starts:
        if not any(probe.run_samples[strobe] == 0 for strobe in range(low, high + 1)):
            raise ScenarioError("review: no run starts from strobe %d to %d" % (low, high))
    return builder, result


def reach():
    """Played in the lost run after its own case.

    A loser marks each event whose owned window overlaps its own, and the
    dispatch keeps one reach test per engine. So for every engine and every
    tube, a loser sits four and five rows or columns from an owned centre,
    on each side where the array has room. Lower engines are held by events
    elsewhere, and the winner beside the loser neither overlaps the owned
    window nor covers the loser.
    """
    builder = Builder("reach", pedestal=200, noise_mask=1, seed=22)
    enable(builder, SETTLE_SAMPLES=4)
    builder.tready(1)
    tubes = [divmod(channel, 8) for channel in range(64)]

    def apart(first, second):
        return abs(first[0] - second[0]) > 4 or abs(first[1] - second[1]) > 4

    def outside(tube, centre):
        return abs(tube[0] - centre[0]) > 2 or abs(tube[1] - centre[1]) > 2

    def place(engine, loser, owned):
        """A winner and the holders of the lower engines, or None."""
        winners = [w for w in tubes if apart(w, owned) and outside(loser, w)]
        builder.random.shuffle(winners)
        for winner in winners:
            holders = []
            choices = [h for h in tubes if apart(h, owned) and outside(loser, h)
                       and outside(winner, h)]
            builder.random.shuffle(choices)
            for holder in choices:
                if len(holders) < engine and all(apart(holder, h) for h in holders):
                    holders.append(holder)
            if len(holders) == engine:
                return winner, holders
        return None

    groups = []
    for engine in range(3):
        for loser in tubes:
            for axis in (0, 1):
                for distance in (-5, -4, 4, 5):
                    if not 0 <= loser[axis] + distance <= 7:
                        continue
                    across = [d for d in range(-4, 5) if 0 <= loser[1 - axis] + d <= 7]
                    builder.random.shuffle(across)
                    for offset in across:
                        owned = [0, 0]
                        owned[axis] = loser[axis] + distance
                        owned[1 - axis] = loser[1 - axis] + offset
                        placed = place(engine, loser, tuple(owned))
                        if placed:
                            groups.append((engine, loser, tuple(owned), abs(distance) == 4) + placed)
                            break
                    else:
                        raise ScenarioError("reach: no placement for a loser at %s" % (loser,))

    # Holders at base, base + 1, the owned event after them and the loser with
    # its winner on the next strobe. Every claim and engine of a group is free
    # again 34 samples after its base.
    period = 36
    start = builder.run(64 + period * len(groups) + 40)
    owned_strobes = {}
    for index, (engine, loser, owned, marks, winner, holders) in enumerate(groups):
        base = start + 64 + period * index
        for offset, holder in enumerate(holders):
            builder.spot(base + offset, *holder, 600)
        builder.spot(base + engine, *owned, 600)
        builder.spot(base + engine + 1, *winner, 900)
        builder.spot(base + engine + 1, *loser, 400)
        owned_strobes[base + engine] = (owned, marks)
    builder.wait(QUIET)
    builder.end()
    result = finalize(builder)

    # each owned event is marked exactly when the loser is four tubes away
    model = Model(builder.scenario)
    model.run()
    verdicts = {}
    for line in model.log:
        words = line.split()
        if "event at" in line:
            verdicts[int(words[1].rstrip(":"))] = words[-1] == "marked"
    for strobe, (owned, marks) in owned_strobes.items():
        if verdicts.get(strobe) != marks:
            raise ScenarioError("reach: the event at %s on strobe %d is %s"
                                % (owned, strobe, verdicts.get(strobe)))
    return builder, result


def freeze():
    """Played in the baseline run after its own case.

    A pedestal step above PULSE_LEVEL freezes every baseline for exactly 64
    samples, and the baseline steps only at every fourth sample. With the step
    at a multiple of four, the first step after the freeze is at its 65th
    sample, and events at that sample and the next read it. With the step one
    later, the 64th sample would be a step, and events there and at the next
    sample read that it was not taken. Over four steps each quarter of the
    array is read both ways, so every tube shows where its freeze ended.
    """
    builder = Builder("freeze", pedestal=200, noise_mask=1, seed=23)
    enable(builder)
    builder.tready(1)
    period = 640
    first = 100
    steps = ((first, 64, (1, 1), (6, 6)),
             (first + period, 64, (1, 6), (6, 1)),
             (first + 2 * period + 1, 63, (6, 6), (1, 1)),
             (first + 3 * period + 1, 63, (6, 1), (1, 6)))
    start = builder.run(first + 4 * period + 40)
    for step, read, early, late in steps:
        builder.step(start + step, 120)
        builder.spot(start + step + read, *early, 300)
        builder.spot(start + step + read + 1, *late, 300)
        builder.step(start + step + period // 2, -120)
    builder.wait(QUIET)
    builder.end()
    result = finalize(builder)
    expect(result, words=2 * len(steps), PILEUP_DROPS=0, LOST_TRIGGERS=0)
    return builder, result


def flush():
    """Played in the baseline run after its own case.

    The ADCs park while two events integrate, with windows that together
    cover every tube row. A run start clears no window, so only the
    end-of-acquisition flush keeps them from staying claimed for 20 more
    samples, and the same two centres take engines again early in the next
    run.
    """
    builder = Builder("flush", pedestal=200, noise_mask=1, seed=24)
    enable(builder, SETTLE_SAMPLES=4)
    builder.tready(1)
    start = builder.run(64 + 12)
    builder.gamma(start + 64, 1, 1, 1000)
    builder.gamma(start + 65, 6, 6, 1000)
    builder.write(CTRL, 0)
    builder.wait(400)
    builder.read(STATUS, expect=0, mask=2)
    builder.write(CTRL, 1)
    builder.wait(QUIET)
    start = builder.run(64)
    builder.gamma(start + 5, 1, 1, 1000)
    builder.gamma(start + 6, 6, 6, 1000)
    builder.wait(400)
    builder.end()
    result = finalize(builder)
    expect(result, words=2, EVENTS=4, PILEUP_TRIGGERS=0, PILEUP_DROPS=0)
    return builder, result


def resume(builder, edge, count):
    """Strobes from `edge` on, after the ADCs were parked for a while."""
    builder.scenario.actions.append(Action(edge, "strobes", count=count))
    first = builder.strobes
    builder.segments.append((first, edge, count))
    builder.strobes += count
    builder.edge = edge + 4 * count
    return first


def quick_restart(builder, strobe, gap, count):
    """ACQ_ENABLE written 0 and then 1 after `strobe`, and the next strobe
    `gap` cycles after it, which starts a run.

    The register port accepts a write two or four edges after its slot, with
    its clock stopped, and answers two edges later. The bench takes the
    response two edges after that, so the second write goes ten edges after
    the first, and its response comes at most eight edges after its slot.
    Acquisition is disabled for about ten cycles, too short for a flush.
    """
    edge = builder.edge_of(strobe)
    builder.write(CTRL, 0, edge=edge + 2)
    builder.write(CTRL, 1, edge=edge + 12)
    return resume(builder, edge + gap, count)


def ring():
    """Run starts next to a trigger, and the peak search at the full strobe rate.

    A run start must leave the three samples up to a trigger in the integral,
    and samples before the run read as its x[0]. The earlier run of each such
    part ends on another pedestal, so that an old sample in their place shows
    in every tube of the window.
    """
    builder = Builder("ring", pedestal=200, noise_mask=1, seed=25)
    enable(builder, SETTLE_SAMPLES=0)
    builder.tready(1)
    decisions = {}
    samples = {}

    # Peak search on consecutive strobes: tube A reads 4000 at sample m and 0
    # at m+1, tube B 3000 and then 4095. Both cross at m, so A wins, with B
    # inside its window or outside it as a loser, in either half. A sample of
    # 0 lies below the baseline and would wrap to a large peak value if taken
    # at m+1, so A also falls only to 100 above its pedestal.
    pairs = (((2, 2), (2, 3), False), ((5, 5), (5, 4), False),
             ((1, 1), (1, 6), True), ((6, 1), (1, 6), True))
    start = builder.run(8 + 2 * len(pairs) * 40 + 40)
    for index, ((tube_a, tube_b, loser), fall) in enumerate(
            [(pair, -4095) for pair in pairs]
            + [(pair, 100) for pair in (((2, 3), (2, 4), False), ((5, 6), (5, 5), False),
                                        ((1, 1), (1, 6), True), ((6, 6), (1, 1), True))]):
        m = start + 8 + 40 * index
        builder.spot(m, *tube_a, 3800, length=1)
        builder.spot(m + 1, *tube_a, fall, length=1)
        builder.spot(m, *tube_b, 2800, length=1)
        builder.spot(m + 1, *tube_b, 4095, length=6)
        decisions[m] = "%s engine 0, losers %s" % (tube_a, [tube_b] if loser else [])
    builder.wait(QUIET)

    # Triggers at x[1] and x[2] of a run, with the ring still holding the
    # samples of a run on another pedestal. One pulse is already rising at
    # x[0], and the last part has both triggers in one run.
    parts = (
        (1000, [("spot", 1, (3, 3), 900)]),
        (0, [("shaped", 0, (4, 4), 1600)]),
        (1000, [("spot", 2, (2, 5), 700)]),
        (1000, [("shaped", 1, (5, 2), 700)]),
        (0, [("spot", 1, (1, 1), 800), ("spot", 2, (6, 6), 800)]),
    )
    for old_pedestal, pulses in parts:
        restart(builder)
        first = builder.run(8)
        pedestal_at(builder, first, old_pedestal)
        builder.wait(QUIET)
        restart(builder)
        start = builder.run(44)
        pedestal_at(builder, start, 200)
        for engine, (kind, offset, tube, amplitude) in enumerate(pulses):
            if kind == "spot":
                builder.spot(start + offset, *tube, amplitude, length=6)
                trigger = start + offset
            else:
                builder.gamma(start + offset, *tube, amplitude)
                trigger = start + offset + 1
            decisions[trigger] = "%s engine %d, losers []" % (tube, engine)
            samples[trigger] = trigger - start
        builder.wait(QUIET)

    # A run start at the strobe after a trigger, with the shortest gap that
    # the register port allows. The centre and one neighbour rise by 600
    # from x[n] to x[n+1], so x[n+1] in place of x[n] shows in the energy
    # and the position.
    restart(builder)
    start = builder.run(12)
    trigger = start + 11
    builder.spot(trigger, 4, 3, 400, length=1)
    builder.spot(trigger + 1, 4, 3, 1000, length=3)
    builder.spot(trigger + 1, 4, 4, 600, length=3)
    decisions[trigger] = "(4, 3) engine 0, losers []"
    samples[trigger + 1] = 0
    quick_restart(builder, trigger, 21, 44)
    builder.wait(QUIET)

    # The same with a run start at n+2.
    restart(builder)
    start = builder.run(12)
    trigger = start + 10
    builder.spot(trigger, 3, 4, 400, length=1)
    builder.spot(trigger + 1, 3, 4, 1000, length=3)
    builder.spot(trigger + 1, 2, 4, 600, length=3)
    decisions[trigger] = "(3, 4) engine 0, losers []"
    samples[trigger + 2] = 0
    quick_restart(builder, trigger + 1, 21, 44)
    builder.wait(QUIET)

    # Parked for longer than a write may take to act, so that the run surely
    # starts at n+1. With SETTLE_SAMPLES 4 the crossing of a far tube at n+3
    # is then used up.
    builder.write(SETTLE_SAMPLES, 4)
    restart(builder)
    start = builder.run(12)
    trigger = start + 11
    builder.spot(trigger, 6, 2, 400, length=1)
    builder.spot(trigger + 1, 6, 2, 1000, length=3)
    builder.spot(trigger + 1, 6, 3, 600, length=3)
    builder.spot(trigger + 3, 1, 7, 800)
    decisions[trigger] = "(6, 2) engine 0, losers []"
    samples[trigger + 1] = 0
    quick_restart(builder, trigger, 148, 44)
    builder.wait(QUIET)

    # A run start at n+3 takes the rise there as 0, though the tube rises by
    # more than PILEUP_STEP, and the event is not pile-up.
    restart(builder)
    start = builder.run(12)
    trigger = start + 9
    builder.spot(trigger, 2, 2, 600, length=2)
    builder.spot(trigger + 2, 2, 2, 300, length=1)
    builder.spot(trigger + 3, 2, 2, 1200, length=6)
    decisions[trigger] = "(2, 2) engine 0, losers []"
    samples[trigger + 3] = 0
    quick_restart(builder, trigger + 2, 148, 44)
    builder.wait(QUIET)
    builder.write(SETTLE_SAMPLES, 0)

    builder.end()
    result = finalize(builder)
    expect(result, words=len(decisions), EVENTS=len(decisions), PILEUP_TRIGGERS=0,
           LOST_TRIGGERS=4, PILEUP_DROPS=0)

    # A saturated energy would hide a wrong sample in the integral.
    if any(value >> 2 & 1 for value, _, _ in result["words"]):
        raise ScenarioError("ring: an energy saturates")

    # every decision and run start is the one that the part is about
    model = BaselineProbe(builder.scenario)
    model.run()
    for strobe, sample in samples.items():
        if model.run_samples[strobe] != sample:
            raise ScenarioError("ring: strobe %d is sample %d of its run, not %d"
                                % (strobe, model.run_samples[strobe], sample))
    decided = {}
    for line in model.log:
        if ": winner " in line:
            strobe, text = line.split(": winner ", 1)
            decided[int(strobe.split()[1])] = text
    if sorted(decided) != sorted(decisions):
        raise ScenarioError("ring: decisions at strobes %s, expected %s"
                            % (sorted(decided), sorted(decisions)))
    for strobe, want in decisions.items():
        if decided[strobe] != want:
            raise ScenarioError("ring: strobe %d gives %s, not %s" % (strobe, decided[strobe], want))
    return builder, result


def integrals(scenario):
    """The model's events with the integral of each tube, sum - 32 B."""
    model = BaselineProbe(scenario)
    model.run()
    found = []
    for event in model.events:
        found.append((event, {channel: total - INTEGRATION_LENGTH * event.bases[channel]
                              for channel, total in event.sums.items()}))
    return model, found


def extremes():
    """The start of the integral with B and x[n+1] at 2048 or above, and
    integrals at both ends of their 18-bit range.

    The start adds x[n+1] to the complement of {B, 5'b0}, so a pedestal of
    3000 sets the top bit of both. A tube that drops to 0 on a pedestal near
    4095 gives the most negative integral, and a tube held at 4095 on a
    pedestal near 0 the most positive one, which a high TUBE_THRESHOLD
    brings back below saturation.
    """
    builder = Builder("extremes", pedestal=3000, noise_mask=1, seed=26)
    enable(builder, SETTLE_SAMPLES=4)
    builder.tready(1)

    # pedestal 3000, spread and single pulses in both halves, one of them
    # back at the pedestal at n+1
    start = builder.run(8 + 4 * 40 + 40)
    builder.spot(start + 8, 1, 1, 900, length=4)
    builder.gamma(start + 48, 2, 5, 1000, 1, -1)
    builder.spot(start + 88, 5, 2, 800, length=1)
    builder.gamma(start + 128, 6, 6, 1000, -2, 1, shaped=False)
    builder.wait(QUIET)

    # pedestal 200 with x[n+1] of 2600 and of 4095
    restart(builder)
    start = builder.run(8 + 2 * 40 + 40)
    pedestal_at(builder, start, 200)
    builder.spot(start + 8, 3, 3, 400, length=1)
    builder.spot(start + 9, 3, 3, 2600, length=3)
    builder.spot(start + 9, 3, 4, 2300, length=3)
    builder.spot(start + 48, 6, 5, 300, length=1)
    builder.spot(start + 49, 6, 5, 3900, length=2)
    builder.wait(QUIET)

    # Pedestal 4040 and a pulse of 40 on (3,3). Tube (2,5) sits at 4055 and
    # drops to 0 from n-2 to past the window, with no baseline step from n-2
    # to n, so its integral is -32 B.
    builder.write(TRIG_LEVEL, 20)
    builder.write(REARM_LEVEL, 10)
    restart(builder)
    start = builder.run(11 + 40)
    pedestal_at(builder, start, 4040)
    builder.spot(start + 11, 3, 3, 40, length=4)
    builder.spot(start + 9, 2, 5, -4095, length=34)
    builder.wait(QUIET)

    # Pedestal 0 and tube (2,0) at 4095 from sample 2, where its crossing is
    # used up by the settling, through the window of (3,1) at 11. Its
    # integral is 131040 less 32 times its x[0].
    builder.write(TRIG_LEVEL, 200)
    builder.write(REARM_LEVEL, 100)
    builder.write(SETTLE_SAMPLES, 8)
    builder.write(TUBE_THRESHOLD, 130000)
    restart(builder)
    start = builder.run(11 + 40)
    pedestal_at(builder, start, 0)
    builder.spot(start + 2, 2, 0, 4095, length=50)
    builder.spot(start + 11, 3, 1, 600, length=4)
    builder.wait(QUIET)
    builder.write(TUBE_THRESHOLD, 0)

    builder.end()
    result = finalize(builder)
    expect(result, words=8, EVENTS=8, PILEUP_TRIGGERS=0, LOST_TRIGGERS=0, PILEUP_DROPS=0)
    if any(value >> 2 & 1 for value, _, _ in result["words"]):
        raise ScenarioError("extremes: an energy saturates")

    # the parts reach what they are about
    scenario = builder.scenario
    _, found = integrals(scenario)
    high_start = 0
    low_start = 0
    for event, sums in found:
        after = bus_samples(scenario.pulses, event.strobe + 1, scenario.pedestal,
                            scenario.noise_mask)
        for channel in sums:
            if event.bases[channel] >= 2048 and after[channel] >= 2048:
                high_start += 1
            elif event.bases[channel] < 2048 and after[channel] >= 2048:
                low_start += 1
    every = [value for _, sums in found for value in sums.values()]
    if high_start < 4 * 9 or low_start < 2:
        raise ScenarioError("extremes: %d starts with B and x[n+1] at 2048 or above, %d with"
                            " x[n+1] alone" % (high_start, low_start))
    if min(every) > -129000 or max(every) < 131000:
        raise ScenarioError("extremes: integrals reach only %d to %d" % (min(every), max(every)))
    return builder, result


def shift():
    """BASELINE_SHIFT read back after every write, and events at k = 0 and 6.

    A write above 6 stores 6, whatever its bit 3. Each shift then meets a
    pedestal step of 40 below PULSE_LEVEL and a fall of 60, so that the
    baselines of the windows lie apart for every k.
    """
    builder = Builder("shift", pedestal=200, noise_mask=1, seed=27)
    enable(builder, SETTLE_SAMPLES=4)
    builder.tready(1)

    # every value of the field, and bits above it
    for value in (8, 9, 13, 14, 0, 6, 7, 15, 1, 2, 3, 4, 5, 10, 11, 12, 0x10, 0x1B):
        builder.write(BASELINE_SHIFT, value)
        builder.read(BASELINE_SHIFT, expect=min(value & 0xF, 6))

    # k = 0, k = 6, and 6 stored for a write of 8
    for value in (0, 6, 8):
        builder.write(BASELINE_SHIFT, value)
        restart(builder)
        start = builder.run(110)
        pedestal_at(builder, start, 200)
        builder.step(start + 10, 40)
        builder.spot(start + 30, 1, 1, 600, length=4)
        builder.gamma(start + 34, 2, 6, 900, -1, 1)
        builder.step(start + 50, -60)
        builder.gamma(start + 70, 6, 6, 1000, 1, 1)
        builder.spot(start + 74, 5, 1, 600, length=4)
        builder.wait(QUIET)
    builder.write(BASELINE_SHIFT, 4)
    builder.end()
    result = finalize(builder)
    expect(result, words=12, EVENTS=12, PILEUP_TRIGGERS=0, LOST_TRIGGERS=0, PILEUP_DROPS=0)
    if any(value >> 2 & 1 for value, _, _ in result["words"]):
        raise ScenarioError("shift: an energy saturates")

    # each part's events read other baselines than those of the next part
    _, found = integrals(builder.scenario)
    parts = [found[index:index + 4] for index in range(0, 12, 4)]
    for first, second in zip(parts, parts[1:]):
        if all(a.bases == b.bases for (a, _), (b, _) in zip(first, second)):
            raise ScenarioError("shift: two shifts give the same baselines")
    return builder, result


def catchup():
    """Claims at baseline step samples, in each of the four ring phases.

    The baseline step in cycle 5 shares a ring read with the integrator's
    catch-up, and the claim freezes the baseline there. With k = 0 a step
    taken in that cycle would load x[n-2] of each owned tube, so every tube
    is raised by 100 at n-2, and the tube's next event, 32 samples later,
    reads its baseline. Each run is 105 strobes long, so the four runs
    start in four ring phases. The first run also has a trigger at x[1].
    """
    builder = Builder("catchup", pedestal=200, noise_mask=1, seed=28)
    enable(builder, BASELINE_SHIFT=0, SETTLE_SAMPLES=0)
    builder.tready(1)
    length = 105
    centres = (((1, 1), (6, 6)), ((2, 2), (7, 5)), ((1, 3), (6, 4)), ((2, 5), (7, 2)))
    triggers = {}
    for part, (top, bottom) in enumerate(centres):
        if part:
            restart(builder)
        start = builder.run(length)
        if part == 0:
            builder.spot(start + 1, 1, 6, 600, length=4)
            builder.spot(start + 33, 1, 6, 600, length=4)
            triggers[start + 1] = (1, 6)
            triggers[start + 33] = (1, 6)
        for offset in (3, 35, 67):
            for tube, delay in ((top, 0), (bottom, 4)):
                trigger = start + offset + delay
                builder.flat(trigger - 2, 100, 1)
                builder.spot(trigger, *tube, 700, length=4)
                triggers[trigger] = tube
        builder.wait(QUIET)
    builder.end()
    result = finalize(builder)
    expect(result, words=len(triggers), EVENTS=len(triggers), PILEUP_TRIGGERS=0,
           LOST_TRIGGERS=0, PILEUP_DROPS=0)

    # every claim but those of x[1] falls on a step sample, and the runs
    # start in four ring phases
    model = BaselineProbe(builder.scenario)
    model.run()
    decided = {}
    for line in model.log:
        if ": winner " in line:
            strobe, text = line.split(": winner ", 1)
            decided[int(strobe.split()[1])] = text
    if sorted(decided) != sorted(triggers):
        raise ScenarioError("catchup: decisions at strobes %s, expected %s"
                            % (sorted(decided), sorted(triggers)))
    for strobe, tube in triggers.items():
        if not decided[strobe].startswith("%s engine" % (tube,)):
            raise ScenarioError("catchup: strobe %d gives %s" % (strobe, decided[strobe]))
        sample = model.run_samples[strobe]
        if sample != 1 and sample != 33 and (sample + 1) % 4:
            raise ScenarioError("catchup: the claim of strobe %d is not at a step sample" % strobe)
    phases = {first % 4 for first in range(0, len(centres) * length, length)}
    if phases != {0, 1, 2, 3} or any(model.run_samples[part * length] != 0
                                     for part in range(len(centres))):
        raise ScenarioError("catchup: the runs do not start in four ring phases")
    return builder, result


def expect(result, words=None, **counters):
    if words is not None and len(result["words"]) != words:
        raise ScenarioError("expected %d words, the model gives %d" % (words, len(result["words"])))
    for name, value in counters.items():
        got = result["counters"][globals()[name]]
        if got != value:
            raise ScenarioError("expected %s = %d, the model gives %d" % (name, value, got))


CASES = [workload, idle, partial, edges, correction, pileup, lost, deadtime, fifo, tables,
         review, resets, reach, freeze, flush, ring, extremes, shift, catchup]


# Files

def hexline(tag, fields):
    value = tag << 120
    for field_value, high, low in fields:
        width = high - low + 1
        value |= (field_value & ((1 << width) - 1)) << low
    return "%032x" % value


def render(builder, result):
    scenario = builder.scenario
    lines = ["// Generated by %s from model/evp_model.py; do not edit." % COMMAND,
             "// case %s" % scenario.name]
    records = []
    for address, data, strobe in scenario.setup:
        records.append(hexline(TAG_SETUP, [(address, 119, 104), (data, 103, 72), (strobe, 71, 68)]))
    if scenario.uniformity_fill is not None:
        records.append(hexline(TAG_FILL, [(1, 119, 112), (scenario.uniformity_fill, 111, 96)]))
    if scenario.linearity_fill:
        records.append(hexline(TAG_FILL, [(2, 119, 112)]))
    for pulse in sorted(scenario.pulses, key=lambda p: p.start):
        records.append(hexline(TAG_PULSE, [
            (pulse.start, 119, 96), (pulse.row, 95, 92), (pulse.col, 91, 88),
            (pulse.amplitude, 87, 72), (pulse.length, 71, 64), (pulse.skew_x, 63, 60),
            (pulse.skew_y, 59, 56), (pulse.kind, 55, 52)]))
    reads = iter(result["reads"])
    for action in sorted(scenario.actions, key=lambda a: a.edge):
        code = ACTION_CODES[action.kind]
        flags = int(action.expect_error) | int(not action.check_data) << 1
        data = action.data
        mask = 0
        address = action.address
        if action.kind == "strobes":
            data = action.count
        elif action.kind in ("core_reset", "fabric_reset", "both_reset"):
            data = action.length
        elif action.kind == "tready":
            address = action.mode
            mask = action.pattern
        elif action.kind == "read":
            data = next(reads) or 0
            mask = action.pattern
        elif action.kind == "mark":
            address = FIGURES[action.name]
        records.append(hexline(TAG_ACTION, [
            (action.edge, 119, 96), (code, 95, 88), (address, 87, 72), (data, 71, 40),
            (action.strobe, 39, 36), (flags, 35, 32), (mask, 31, 0)]))
    for value, relative, end_strobe in result["words"]:
        records.append(hexline(TAG_WORD, [(int(relative), 119, 112), (end_strobe, 111, 88),
                                          (value, 63, 0)]))
    for address in FINAL_COUNTERS:
        records.append(hexline(TAG_COUNTER, [(address, 119, 104),
                                             (result["counters"][address], 103, 72)]))
    header = hexline(TAG_HEADER, [
        (MAGIC, 119, 104), (1, 103, 96), (scenario.pedestal, 95, 84),
        (scenario.noise_mask, 83, 72), (int(scenario.junk), 71, 64),
        (max(a.edge for a in scenario.actions) + 20000, 63, 32), (len(records) + 2, 31, 0)])
    records.insert(0, header)
    records.append(hexline(TAG_END, []))
    return "\n".join(lines + records) + "\n"


def summary(builder, result):
    counters = result["counters"]
    shown = ", ".join("%s %d" % (REGISTER_NAMES[a], counters[a]) for a in FINAL_COUNTERS
                      if a not in (LFSR, FIFO_LEVEL) and counters[a])
    return "%-11s %4d words, %4d events, %s" % (builder.scenario.name, len(result["words"]),
                                               result["events"], shown)


def explain(name):
    case = next((c for c in CASES if c.__name__ == name), None)
    if case is None:
        print("no case %s" % name)
        return 1
    builder, result = case()
    model = Model(builder.scenario)
    model.run()
    for line in model.log:
        print(line)
    for index, (value, relative, end_strobe) in enumerate(result["words"]):
        print("word %d: %016x, last sample at strobe %d%s"
              % (index, value, end_strobe, ", timestamp from the first strobe" if relative else ""))
    print(summary(builder, result))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true",
                        help="compare the committed cases with a fresh generation")
    parser.add_argument("--only", nargs="*", help="cases to generate")
    parser.add_argument("--explain", metavar="NAME",
                        help="print the model's decisions and words for one case")
    arguments = parser.parse_args(argv)
    if arguments.explain:
        return explain(arguments.explain)
    failures = 0
    for case in CASES:
        if arguments.only and case.__name__ not in arguments.only:
            continue
        builder, result = case()
        text = render(builder, result)
        path = CASE_DIR / (builder.scenario.name + ".hex")
        if arguments.check:
            same = path.exists() and path.read_text() == text
            print("%-4s %s" % ("same" if same else "DIFF", path.name))
            failures += not same
        else:
            CASE_DIR.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
            print(summary(builder, result))
    if arguments.check:
        print("%d passed, %d failed" % (len(CASES) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
