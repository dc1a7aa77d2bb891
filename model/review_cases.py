"""Generates the cases of the design review's findings A6 and A13.

    python3 -m model.review_cases                writes tests/cases/bench/NAME.hex
    python3 -m model.review_cases --check        compares them with a fresh generation
    python3 -m model.review_cases --explain NAME prints the model's decisions for a case

The files have the format of model/cases.py and are played by the same
testbench with +test=NAME.
"""

import argparse
import sys

from model import cases
from model.cases import (
    Builder, BaselineProbe, QUIET, enable, expect, finalize, pedestal_at, quick_restart,
    render, restart, resume, summary,
)
from model.evp_model import (
    Model, ScenarioError, CTRL, STATUS, FLUSHED, LAST_INTEGRATED, OWNED_SAMPLES, channel_of,
    window_of,
)

COMMAND = "python3 -m model.review_cases"


def decisions(model):
    """The model's decision at each strobe, as the text after 'winner'."""
    decided = {}
    for line in model.log:
        if ": winner " in line:
            strobe, text = line.split(": winner ", 1)
            decided[int(strobe.split()[1])] = text
    return decided


def check_decisions(name, model, wanted):
    decided = decisions(model)
    if sorted(decided) != sorted(wanted):
        raise ScenarioError("%s: decisions at strobes %s, expected %s"
                            % (name, sorted(decided), sorted(wanted)))
    for strobe, want in wanted.items():
        if not decided[strobe].startswith(want):
            raise ScenarioError("%s: strobe %d gives %s, not %s"
                                % (name, strobe, decided[strobe], want))


def rerun():
    """A trigger at x[1] of a run, and the next run starting at the strobe after it.

    The window's integral takes x[n-2] as the run's x[0], and x[n-1] and
    x[n] of its own run, although the claim arrives at strobe 0 of the next
    run. The run before each part ends on another pedestal, so that the
    sample left in the ring from before the run shows in every tube of the
    window. Triggers at x[2] with the next run at n+1, and at x[1] with the
    next run at n+2, are the neighbouring cases.
    """
    builder = Builder("rerun", pedestal=200, noise_mask=1, seed=31)
    enable(builder, SETTLE_SAMPLES=0)
    builder.tready(1)
    wanted = {}
    samples = {}

    # kind, offset of the pulse, tube, amplitude, pedestal before the run,
    # strobes from the trigger to the next run start
    parts = (
        ("spot", 1, (2, 2), 900, 1000, 1),
        ("spot", 1, (5, 5), 900, 0, 1),
        ("shaped", 0, (3, 4), 1600, 1000, 1),
        ("spot", 1, (6, 2), 800, 1000, 1),
        ("spot", 2, (1, 5), 900, 1000, 1),
        ("spot", 1, (4, 3), 900, 1000, 2),
    )
    for kind, offset, tube, amplitude, old_pedestal, restart_after in parts:
        restart(builder)
        first = builder.run(8)
        pedestal_at(builder, first, old_pedestal)
        builder.wait(QUIET)
        restart(builder)
        if kind == "spot":
            trigger = builder.strobes + offset
        else:
            trigger = builder.strobes + offset + 1
        start = builder.run(trigger - builder.strobes + restart_after)
        pedestal_at(builder, start, 200)
        if kind == "spot":
            builder.spot(start + offset, *tube, amplitude, length=6)
        else:
            builder.gamma(start + offset, *tube, amplitude)
        wanted[trigger] = "%s engine 0, losers []" % (tube,)
        samples[trigger] = trigger - start
        samples[trigger + restart_after] = 0
        quick_restart(builder, trigger + restart_after - 1, 21, 44)
        builder.wait(QUIET)

    builder.end()
    result = finalize(builder)
    expect(result, words=len(parts), EVENTS=len(parts), PILEUP_TRIGGERS=0, LOST_TRIGGERS=0,
           PILEUP_DROPS=0)
    if any(value >> 2 & 1 for value, _, _ in result["words"]):
        raise ScenarioError("rerun: an energy saturates")

    # each trigger and run start falls where the part puts it
    probe = BaselineProbe(builder.scenario)
    probe.run()
    check_decisions("rerun", probe, wanted)
    for strobe, sample in samples.items():
        if probe.run_samples[strobe] != sample:
            raise ScenarioError("rerun: strobe %d is sample %d of its run, not %d"
                                % (strobe, probe.run_samples[strobe], sample))
    return builder, result


def pending():
    """A flush while the claims of the last strobe's decision wait for the next strobe.

    The ADCs park right after a strobe whose decision assigns an engine, or
    blocks a window, and acquisition is disabled. The flush discards the
    waiting event with those still integrating, and clears the waiting
    claims, so that the same tubes take engines at once in the next run.
    An event that has finished integrating leaves at the flush. The last
    part parks with acquisition enabled, and the claim then reaches the
    slices at the next strobe, however late.
    """
    builder = Builder("pending", pedestal=200, noise_mask=1, seed=32)
    enable(builder, SETTLE_SAMPLES=4)
    builder.tready(1)
    wanted = {}

    def park_and_restart(retriggers):
        builder.write(CTRL, 0)
        builder.wait(400)
        builder.read(STATUS, expect=0, mask=2)
        builder.write(CTRL, 1)
        builder.wait(QUIET)
        start = builder.run(64)
        for offset, tube in retriggers:
            builder.spot(start + offset, *tube, 700)
            wanted[start + offset] = "%s engine" % (tube,)
        builder.wait(QUIET)

    # an owned claim alone
    start = builder.run(40)
    last = start + 39
    builder.spot(last, 2, 2, 800, length=1)
    wanted[last] = "(2, 2) engine 0"
    park_and_restart([(5, (2, 2))])

    # A pile-up winner over an owned window and a loser, both blocked and
    # both waiting. The owned event is marked but is discarded uncounted.
    start = builder.run(40)
    last = start + 39
    builder.spot(last - 10, 2, 2, 800)
    builder.spot(last, 2, 5, 900, length=1)
    builder.spot(last, 6, 0, 600, length=1)
    wanted[last - 10] = "(2, 2) engine 0"
    wanted[last] = "(2, 5) pile-up, losers [(6, 0)]"
    park_and_restart([(5, (2, 5)), (6, (6, 0))])

    # one event past its integration, one integrating and one waiting for
    # its claim, in all three engines
    start = builder.run(40)
    last = start + 39
    builder.spot(last - 30, 1, 1, 800)
    builder.spot(last - 10, 6, 6, 800)
    builder.spot(last, 1, 6, 800, length=1)
    wanted[last - 30] = "(1, 1) engine 0"
    wanted[last - 10] = "(6, 6) engine 1"
    wanted[last] = "(1, 6) engine 2"
    park_and_restart([(5, (1, 1)), (6, (6, 6)), (7, (1, 6))])

    # parked for 400 cycles with acquisition enabled: no flush, and the
    # claim takes effect at the next strobe
    start = builder.run(40)
    last = start + 39
    builder.spot(last, 5, 3, 800, length=1)
    builder.spot(last + 1, 5, 3, 500, length=3)
    wanted[last] = "(5, 3) engine 0"
    builder.wait(400)
    resume(builder, builder.edge, 40)
    builder.wait(QUIET)

    builder.end()
    result = finalize(builder)
    expect(result, words=8, EVENTS=12, PILEUP_TRIGGERS=1, LOST_TRIGGERS=1, PILEUP_DROPS=0)
    if any(value >> 2 & 1 for value, _, _ in result["words"]):
        raise ScenarioError("pending: an energy saturates")
    released = [end for _, _, end in result["words"] if end == FLUSHED]
    if len(released) != 1:
        raise ScenarioError("pending: %d words released by a flush, expected 1" % len(released))

    model = BaselineProbe(builder.scenario)
    model.run()
    check_decisions("pending", model, wanted)
    return builder, result


def blocked():
    """Blocked windows over an owned window, from its claim to its last sample.

    An owned event takes the claim at n+1, and a pile-up winner or a loser
    whose window overlaps it is decided at n+d. The tubes of the owned
    window keep their owner and integrate to n+29, and the event is marked
    as pile-up. The rest of the blocked window is claimed to n+d+32. The
    owned centre triggers again at n+32, the first sample after its window,
    and takes an engine, which it would not if the block had taken the
    owned tubes. At d = 0 the loser and the owned claim arrive together.
    """
    builder = Builder("blocked", pedestal=200, noise_mask=1, seed=33)
    enable(builder, SETTLE_SAMPLES=4)
    builder.tready(1)
    wanted = {}
    overlaps = []

    # owned centre, d, pile-up winner or (winner, loser)
    parts = (
        ((3, 3), 1, (3, 7)),
        ((5, 2), 14, ((0, 7), (5, 6))),
        ((2, 5), 28, (6, 5)),
        ((1, 1), 29, ((6, 6), (5, 1))),
        ((6, 6), 30, (2, 6)),
        ((3, 2), 0, ((3, 2), (3, 6))),
    )
    period = 80
    start = builder.run(8 + period * len(parts) + 40)
    for index, (owned, delay, other) in enumerate(parts):
        n = start + 8 + period * index
        decided = n + delay
        if delay:
            builder.spot(n, *owned, 800)
            wanted[n] = "%s engine" % (owned,)
        if isinstance(other[0], tuple):
            winner, loser = other
            builder.spot(decided, *winner, 900)
            builder.spot(decided, *loser, 600)
            wanted[decided] = "%s engine" % (winner,)
            blocker = loser
        else:
            builder.spot(decided, *other, 900)
            wanted[decided] = "%s pile-up" % (other,)
            blocker = other
        builder.spot(n + OWNED_SAMPLES + 1, *owned, 700)
        wanted[n + OWNED_SAMPLES + 1] = "%s engine" % (owned,)
        overlaps.append((n, decided, owned, blocker))
    builder.wait(QUIET)
    builder.end()
    result = finalize(builder)
    expect(result, words=8, EVENTS=14, PILEUP_TRIGGERS=3, LOST_TRIGGERS=3, PILEUP_DROPS=6)
    if any(value >> 2 & 1 for value, _, _ in result["words"]):
        raise ScenarioError("blocked: an energy saturates")

    # Every blocked window shares tubes with the owned one before the owned
    # window's last sample, four of them in mid-integration, and the shared
    # tubes lie in both halves of the array.
    model = BaselineProbe(builder.scenario)
    model.run()
    check_decisions("blocked", model, wanted)
    halves = set()
    for n, decided, owned, blocker in overlaps:
        shared = set(window_of(channel_of(*owned))) & set(window_of(channel_of(*blocker)))
        if not shared or decided > n + OWNED_SAMPLES - 1:
            raise ScenarioError("blocked: the block at %d meets no owned tube of %s"
                                % (decided, owned))
        halves.update(channel // 32 for channel in shared)
    if halves != {0, 1}:
        raise ScenarioError("blocked: the shared tubes lie in one half of the array only")
    if sum(decided - n < LAST_INTEGRATED for n, decided, _, _ in overlaps) < 4:
        raise ScenarioError("blocked: too few blocks in mid-integration")
    return builder, result


CASES = [rerun, pending, blocked]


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
        text = render(builder, result).replace(cases.COMMAND, COMMAND, 1)
        path = cases.CASE_DIR / (builder.scenario.name + ".hex")
        if arguments.check:
            same = path.exists() and path.read_text() == text
            print("%-4s %s" % ("same" if same else "DIFF", path.name))
            failures += not same
        else:
            cases.CASE_DIR.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
            print(summary(builder, result))
    if arguments.check:
        print("%d passed, %d failed" % (len(CASES) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
