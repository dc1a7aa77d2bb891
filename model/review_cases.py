"""Generates the cases of the design review's findings A6 and A13 and of blocks on claimed tubes.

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
    Model, ScenarioError, BLOCKED_SAMPLES, CTRL, STATUS, FLUSHED, LAST_INTEGRATED, OWNED_SAMPLES,
    channel_of, uniformity_address, window_of,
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
    as pile-up. The blocked window is claimed to n+d+32, its shared tubes
    from the end of the owned window on. The owned centre triggers again at
    n+d+33, the first sample after the block, and takes an engine. At d = 0
    the loser and the owned claim arrive together, the loser's block leaves
    the owned window out, and the owned centre triggers again at n+32.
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
    period = 110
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
        again = decided + BLOCKED_SAMPLES + 1 if delay else n + OWNED_SAMPLES + 1
        builder.spot(again, *owned, 700)
        wanted[again] = "%s engine" % (owned,)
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


# one sample of a single tube, well above the trigger level
SPOT = 1500


def flat_tables(builder, tubes):
    """Offsets 0, gain 0x4000 and uniformity 0xFFFF wherever a spot on one of `tubes` reads.

    An event of a single tube sits at the tube's centre, so these words give
    it its own energy and position. They are loaded whether the model passes
    the event or not, so that an RTL that takes the event gives a whole word.
    """
    for row, col in tubes:
        ix, iy = 4 * col + 2, 4 * row + 2
        for nx in (ix, ix + 1):
            for ny in (iy, iy + 1):
                builder.node(nx, ny, 0, 0, 0x4000)
        ux, uy = 8 * col + 4, 8 * row + 4
        for lane in range(4):
            builder.set(uniformity_address((ux & ~3) + lane, uy), 0xFFFF)


def play(builder, parts, wanted):
    """Places each part's spots from its own first strobe and notes its decisions."""
    period = 120
    start = builder.strobes
    builder.run(len(parts) * period + 40)
    for index, part in enumerate(parts):
        first = start + 8 + period * index
        for offset, tube, amplitude, outcome in part:
            builder.spot(first + offset, *tube, amplitude, length=1)
            if outcome:
                wanted[first + offset] = "%s %s" % (tube, outcome)
    builder.wait(QUIET)
    builder.end()


def tail():
    """Blocks of pile-up winners over tubes that an older claim holds.

    A block decided at n reaches every tube of its window. A tube owned then
    keeps its owner to the end of the owned window and is blocked from there
    to n+32, and a tube whose claim ends at n is blocked for n+1 to n+32. In
    each part C triggers after the older claim has ended, on a window that
    meets the block only in such tubes, so C is pile-up and no word leaves.
    The first part starts with the run, with A at (3,1) at strobe 8, B at
    (3,5) at 36 and C at (3,1) at 44. A dispatch that leaves claimed tubes
    out of a block, or a slice that frees an owned tube at the end of its
    window, gives C an engine.
    """
    builder = Builder("tail", pedestal=300, seed=34)
    first = (0, (3, 1), SPOT, "engine 0")
    parts = (
        # B's block over A's column 3, then C at (3,2), which meets B's own
        # tubes as well
        (first, (28, (3, 5), SPOT, "pile-up"), (36, (3, 1), SPOT, "pile-up")),
        (first, (28, (3, 5), SPOT, "pile-up"), (36, (3, 2), SPOT, "pile-up")),

        # B at n+1, n+30 and n+31, the last owned sample, with C at B's n+32
        (first, (1, (3, 5), SPOT, "pile-up"), (33, (3, 1), SPOT, "pile-up")),
        (first, (30, (3, 5), SPOT, "pile-up"), (62, (3, 1), SPOT, "pile-up")),
        (first, (31, (3, 5), SPOT, "pile-up"), (63, (3, 1), SPOT, "pile-up")),

        # and C one sample after the block, where the window is free
        (first, (31, (3, 5), SPOT, "pile-up"), (64, (3, 1), SPOT, "engine")),

        # Y decided where X's blocked claim ends, and C meets Y's block only
        # in X's tubes
        ((0, (3, 0), SPOT, "engine 0"), (1, (3, 4), SPOT, "pile-up"),
         (33, (3, 7), SPOT, "pile-up"), (53, (3, 3), SPOT, "pile-up")),

        # a second block over the owned tubes of row 5 outlasts the first
        (first, (5, (3, 5), SPOT, "pile-up"), (20, (7, 3), SPOT, "pile-up"),
         (45, (3, 1), SPOT, "pile-up")),
    )
    flat_tables(builder, [(3, 1), (3, 2), (3, 3)])
    enable(builder, SETTLE_SAMPLES=0)
    builder.tready(1)
    wanted = {}
    play(builder, parts, wanted)
    result = finalize(builder)
    expect(result, words=1, EVENTS=9, PILEUP_TRIGGERS=17, LOST_TRIGGERS=0, PILEUP_DROPS=8,
           PASSED=1)

    model = Model(builder.scenario)
    model.run()
    check_decisions("tail", model, wanted)
    return builder, result


def tail_losers():
    """Blocks of losers over tubes that an older owned claim holds.

    The owned window sits in a corner and the loser's window meets it in two
    columns, so that C on the owned centre meets the loser's block only in
    the owned tubes. The strobe's winner takes an engine, or is lost with
    all three engines busy, and one loser is decided at the last owned
    sample. The last part puts the winner's window beside the loser's,
    which keeps those tubes out of the block, so that the winner's centre
    takes an engine right after its window.
    """
    builder = Builder("tail_losers", pedestal=300, seed=35)
    first = (0, (0, 0), SPOT, "engine 0")
    parts = (
        (first, (10, (7, 7), SPOT, "engine 1, losers [(0, 3)]"), (10, (0, 3), 900, ""),
         (36, (0, 0), SPOT, "pile-up")),
        (first, (1, (7, 0), SPOT, "engine 1"), (2, (7, 7), SPOT, "engine 2"),
         (10, (0, 6), SPOT, "lost, losers [(0, 3)]"), (10, (0, 3), 900, ""),
         (36, (0, 0), SPOT, "pile-up")),
        (first, (31, (7, 7), SPOT, "engine 1, losers [(0, 3)]"), (31, (0, 3), 900, ""),
         (50, (0, 0), SPOT, "pile-up")),
        (first, (10, (0, 6), SPOT, "engine 1, losers [(0, 3)]"), (10, (0, 3), 900, ""),
         (36, (0, 0), SPOT, "pile-up"), (42, (0, 6), SPOT, "engine")),
    )
    flat_tables(builder, [(0, 0), (0, 6), (7, 0), (7, 7)])
    enable(builder, SETTLE_SAMPLES=0)
    builder.tready(1)
    wanted = {}
    play(builder, parts, wanted)
    result = finalize(builder)
    expect(result, words=5, EVENTS=10, PILEUP_TRIGGERS=4, LOST_TRIGGERS=5, PILEUP_DROPS=5,
           PASSED=5)

    model = Model(builder.scenario)
    model.run()
    check_decisions("tail_losers", model, wanted)
    return builder, result


CASES = [rerun, pending, blocked, tail, tail_losers]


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
