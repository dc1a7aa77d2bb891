"""Generates the bench case of the memory self-test followed by a table reload.

    python3 -m model.mbist_cases                writes tests/cases/bench/selftest.hex
    python3 -m model.mbist_cases --check        compares it with a fresh generation
    python3 -m model.mbist_cases --explain      prints the model's decisions and words

The file has the format of model/cases.py and is played by the same
testbench with +test=selftest.
"""

import argparse
import sys

from model.cases import CASE_DIR, QUIET, Builder, enable, expect, render, summary
from model.evp_model import (
    LINEARITY_BASE, TABLES_END, CTRL, FIFO_LEVEL, EVENTS,
    Model, ScenarioError, linearity_address, linearity_formula, uniformity_address,
)

COMMAND = "python3 -m model.mbist_cases"

MBIST_CONTROL = 0x180
MBIST_FAILS = 0x184
MBIST_FIRST = 0x188
BUSY = 0x1
DONE = 0x2

# core cycles from the edge that takes the start to the edge at which BUSY falls
TEST_CYCLES = 92163

# A table write takes about twenty edges in the bench, from its slot to the
# response handshake.
RELOAD_SPACING = 24

# Reads of MBIST_CONTROL stay this far from the ends of the test as the
# model places it, which covers the latency of the start and of the read.
READ_MARGIN = 400

# The core takes a start only after it has seen ACQ_ENABLE clear for 7
# cycles, and it sees a clear two to three cycles after the write's
# response, so a start this close to a clear may be refused.
START_AFTER_CLEAR = 32


class SelfTestModel(Model):
    """The reference model with the memory self-test's registers.

    A start takes effect where the model lets a write act, at once or
    LAG_MAX edges late, and the test then holds the core for TEST_CYCLES
    cycles. It is refused (SLVERR) while acquisition is enabled or an event
    is in flight, and a table access during the test is refused too; a case
    must mark such accesses as SLVERR. A start that may meet the 7 cycles
    after a clear of ACQ_ENABLE is not allowed in a case. After a start the tables hold nothing
    that the model knows, so every word an event reads must be loaded again.
    """

    def __init__(self, scenario, lag=0, fill=None):
        self.test_start = None
        super().__init__(scenario, lag=lag, fill=fill)

    def test_running(self, edge):
        return (self.test_start is not None and edge is not None
                and edge < self.test_start + TEST_CYCLES + READ_MARGIN)

    def register_write(self, address, data, strobe, edge=None):
        if address == MBIST_CONTROL:
            if not data & strobe & 1:
                return
            if edge is None:
                raise ScenarioError("a start in the setup")
            if self.test_running(edge):
                raise ScenarioError("a start at edge %d while the test runs must expect SLVERR" % edge)
            if self.config[CTRL] & 1 or self.in_flight or self.fifo or self.presented is not None:
                raise ScenarioError("a start at edge %d with acquisition on or an event in flight must "
                                    "expect SLVERR" % edge)
            if self.disable_edge is not None and edge - self.disable_edge < START_AFTER_CLEAR:
                raise ScenarioError("a start at edge %d, %d edges after ACQ_ENABLE was cleared, may meet "
                                    "the 7 cycles in which the core refuses it" % (edge, edge - self.disable_edge))
            self.test_start = edge
            self.tables.words = {}
            return
        if LINEARITY_BASE <= address < TABLES_END and self.test_running(edge):
            raise ScenarioError("a table write at edge %d during the test must expect SLVERR" % edge)
        super().register_write(address, data, strobe, edge)

    def expected_read(self, action):
        if action.address in (MBIST_CONTROL, MBIST_FAILS, MBIST_FIRST) and not action.expect_error:
            return self.test_register(action)
        if LINEARITY_BASE <= action.address < TABLES_END and not action.expect_error:
            if self.test_running(action.edge + self.LAG_MAX):
                raise ScenarioError("a table read at edge %d during the test must expect SLVERR"
                                    % action.edge)
        return super().expected_read(action)

    def test_register(self, action):
        if self.test_start is None:
            return 0
        start = self.test_start - self.lag
        if start + self.LAG_MAX + READ_MARGIN <= action.edge <= start + TEST_CYCLES - READ_MARGIN:
            busy = True
        elif action.edge >= start + self.LAG_MAX + TEST_CYCLES + READ_MARGIN:
            busy = False
        else:
            raise ScenarioError("read of %#x at edge %d near an end of the test" % (action.address,
                                                                                   action.edge))
        if action.address == MBIST_CONTROL:
            return BUSY if busy else DONE
        return 0


def evaluate(scenario):
    """Runs a scenario with writes acting at once and as late as allowed."""
    early = SelfTestModel(scenario, lag=0).run()
    late = SelfTestModel(scenario, lag=Model.LAG_MAX).run()
    for key in ("words", "counters", "reads"):
        if early[key] != late[key]:
            raise ScenarioError("%s: the %s depend on when a register write acts"
                                % (scenario.name, key))
    return early


def uniformity_threshold(ux, uy):
    """Thresholds that accept about three events in four, and differ word to word."""
    return 0x8000 | ((uy * 64 + ux) * 40503) & 0x7FFF


def reload(builder):
    """Every table word, one write each, at the cursor."""
    for iy in range(32):
        for ix in range(32):
            for index, value in enumerate(linearity_formula(ix, iy)):
                builder.write(linearity_address(ix, iy, index), value, edge=builder.edge)
                builder.wait(RELOAD_SPACING)
    for uy in range(64):
        for ux in range(64):
            builder.write(uniformity_address(ux, uy), uniformity_threshold(ux, uy), edge=builder.edge)
            builder.wait(RELOAD_SPACING)


def selftest():
    """A whole self-test with the register accesses that it refuses, a
    reload of every table word, and events across the array after it.

    The test leaves its checkerboard in the tables, so a word that the
    reload missed shows in the events.
    """
    builder = Builder("selftest", pedestal=250, noise_mask=1, seed=41)
    builder.tready(1)

    # the test, with the accesses that meet it
    builder.align(2)
    builder.write(MBIST_CONTROL, 1)
    builder.wait(2 * READ_MARGIN)
    builder.read(MBIST_CONTROL)
    builder.write(MBIST_CONTROL, 1, error=True)
    builder.write(linearity_address(5, 7, 1), 0x1234, error=True)
    builder.write(uniformity_address(40, 9), 0x0FFF, error=True)
    builder.read(linearity_address(5, 7, 1), error=True)
    builder.read(uniformity_address(40, 9), error=True)
    builder.read(FIFO_LEVEL)
    builder.read(EVENTS)
    builder.wait(TEST_CYCLES)
    builder.read(MBIST_CONTROL)
    builder.read(MBIST_FAILS)
    builder.read(MBIST_FIRST)

    # every table word again, then events at random places
    builder.align(2)
    reload(builder)
    builder.wait(QUIET)
    builder.write(CTRL, 1)
    events = 40
    start = builder.run(80 + 40 * events + 40)
    for index in range(events):
        builder.gamma(start + 80 + 40 * index, builder.random.randrange(8), builder.random.randrange(8),
                      builder.random.randrange(600, 1500), builder.random.randrange(-3, 4),
                      builder.random.randrange(-3, 4))
    builder.wait(400)
    builder.end()
    result = evaluate(builder.scenario)
    expect(result, EVENTS=events)
    if len(result["words"]) < events // 2:
        raise ScenarioError("selftest: only %d words of %d events" % (len(result["words"]), events))
    return builder, result


CASES = [selftest]


def explain():
    builder, result = selftest()
    model = SelfTestModel(builder.scenario)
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
                        help="compare the committed case with a fresh generation")
    parser.add_argument("--explain", action="store_true",
                        help="print the model's decisions and words")
    arguments = parser.parse_args(argv)
    if arguments.explain:
        return explain()
    failures = 0
    for case in CASES:
        builder, result = case()
        text = render(builder, result).replace("model.cases", "model.mbist_cases", 1)
        path = CASE_DIR / (builder.scenario.name + ".hex")
        if arguments.check:
            same = path.exists() and path.read_text() == text
            print("%-4s %s" % ("same" if same else "DIFF", path.name))
            failures += not same
        else:
            path.write_text(text)
            print(summary(builder, result))
    if arguments.check:
        print("%d passed, %d failed" % (len(CASES) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
