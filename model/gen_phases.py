#!/usr/bin/env python3
"""Writes the phases runs into tests/cases, with pipeline stalls at every position of a line."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
from gen_cases import ALL_STAGES, Case, model  # noqa: E402

NAME = "phases"
SEED = 21
LINE_BEATS = model.LINE_SAMPLES + 1
MAX_DROPS = 1023

# With the egress buffer full, which it stays while results come every cycle, a drop of
# n cycles stalls the pipeline for n cycles. From an empty buffer the first two cycles
# of a drop are absorbed.
SWEEP_LENGTHS = (1, 2, 3)
SWEEP_STEP = 2
SWEEP_OFFSET = 20
LONG_DROP = 420
BOUNDARY_WINDOW = (-44, 6)
BOUNDARIES = 8
SHORT_CLUSTER = 3

# The later runs repeat the opening of phases and sweep again this many lines later. Every
# stall of the phases sweep falls right after the edge that issues the high-pass bank reads
# (seen in simulation), so a shift by an even number of lines keeps that pair phase and moves
# the high-pass slot rotation, and an odd shift stalls after the baselined reads instead.
LATER_SWEEPS = (("phases2", 1), ("phases3", 2), ("phases4", 4))


def echo_start(case, header):
    """Index of the first echo in the run of echoes right before the header at this index."""
    out = case.segments[0][0]
    index = header
    while index > 0 and model.beat_type(out[index - 1]) == model.TYPE_CONFIG:
        index -= 1
    if index == header:
        raise model.ModelError(f"{NAME}: no echo before output beat {header}")
    return index


def boundary_writes(case, coil_map, number):
    """Table writes for the channels read last in one line and first in the next, and one map change."""
    rng = case.random
    make = model.make_config
    late = [model.table_channel(position, coil_map) for position in range(252, 256)]
    early = [model.table_channel(position, coil_map) for position in range(0, 4)]

    # The first echo rewrites the channel of the line's last sample, so a stall between that
    # read and the write shows whether the waiting word survives the write.
    first = rng.randrange(4) + (4 if number // 2 % 2 else 0)
    beats = [make(first, late[-1], rng.randint(-2000, 2000))]

    for target in range(8):
        channel = (late if target % 2 else early)[rng.randrange(4)]
        value = 16384 + rng.randint(-2000, 2000) if target in (0, 4) else rng.randint(-2000, 2000)
        beats.append(make(target, channel, value))
    coil = (0, 63, 1, 62)[number % 4]
    coil_map[coil] = rng.randrange(model.COILS)
    beats.append(make(model.TARGET_MAP, coil, coil_map[coil]))
    beats += case.table_writes(rng.randint(0, 3))
    return beats


def opening(name):
    case = Case(name, SEED)
    case.load_tables()
    coil_map = case.random_map(duplicates=False)
    case.coil_map(coil_map)
    case.control(ALL_STAGES, shift=3)
    case.idle(20)

    # latency lines
    for _ in range(4):
        case.line()

    # empty buffer, one drop per line behind an input gap
    drained = []
    for length in range(1, 9):
        drained.append((case.tag, length))
        case.line(header_idle=60)
    return case, coil_map, drained


def sweep_lines():
    beats = SWEEP_OFFSET + len(SWEEP_LENGTHS) * LINE_BEATS * SWEEP_STEP + 8
    return -(-beats // LINE_BEATS)


def sweep(headers, first):
    """Drops of the sweep that starts in the line of header number first, and its end."""
    start = headers[first] + SWEEP_OFFSET
    drops = [(start - 40, 6)]
    count = len(SWEEP_LENGTHS) * LINE_BEATS
    for number in range(count):
        drops.append((start + SWEEP_STEP * number, SWEEP_LENGTHS[number % len(SWEEP_LENGTHS)]))
    return drops, start + SWEEP_STEP * count


def phases(window):
    case, coil_map, drained = opening(NAME)
    rng = case.random

    # phase sweep, back to back and without echoes
    sweep_first = case.tag
    for _ in range(sweep_lines()):
        case.line()

    # stall longer than a line
    long_line = case.tag
    case.line()
    case.line()

    # table and map writes between lines
    boundaries = []
    for number in range(BOUNDARIES):
        for beat in boundary_writes(case, coil_map, number):
            case.beat(beat)
        boundaries.append(case.tag)
        case.line()

    # short lines among full ones
    short_first = case.tag
    for count in (3, None, 1, 7, None, 5, 2, None, 6, 4, None):
        if count is None:
            case.line()
        else:
            case.line(count=count)
    short_last = case.tag
    case.line()
    case.line()
    case.expect(window)

    # Output line n leaves in the slot of input line n+1, so a gap or an echo before input
    # line n+1 shows before output header n.
    headers = case.headers()
    drops = []
    for line, length in drained:
        drops.append((headers[line - 1] + rng.randrange(40, 200), length))

    sweep_drops, sweep_end = sweep(headers, sweep_first)
    drops += sweep_drops

    drops.append((headers[long_line] + LINE_BEATS // 2, LONG_DROP))

    for number, line in enumerate(boundaries):
        echo = echo_start(case, headers[line - 1])
        for offset in range(BOUNDARY_WINDOW[0] + number % 2, BOUNDARY_WINDOW[1], SWEEP_STEP):
            length = SWEEP_LENGTHS[(offset // SWEEP_STEP + number) % len(SWEEP_LENGTHS)]
            drops.append((echo + offset, length))

    for line in range(short_first - 1, short_last):
        trigger = headers[line] + rng.randrange(-6, 240)
        for _ in range(SHORT_CLUSTER):
            drops.append((trigger, rng.randint(1, 8)))
            trigger += rng.randint(1, 6)

    add_drops(case, drops)
    return case, check_sweep(case, headers, sweep_first, sweep_end)


def later_sweep(name, shift, first):
    """The opening of the first run, its drops included, then the sweep shift lines later."""
    case, _, drained = opening(name)
    opening_beats = len(case.entries)
    opening_lines = case.tag
    for _ in range(shift + sweep_lines() + 2):
        case.line()
    case.expect(first.window)

    # The pair toggle of the line buffers moves on at every advancing edge, bubbles included,
    # so the opening must match the first run beat for beat, and its drops too.
    headers = case.headers()
    drops = [(trigger, length) for _, trigger, length in first.drops[:len(drained)]]
    if case.entries[:opening_beats] != first.entries[:opening_beats] \
            or headers[:opening_lines] != first.headers()[:opening_lines] \
            or drops[-1][0] >= headers[opening_lines - 1]:
        raise model.ModelError(f"{name}: the opening differs from {first.name}")

    sweep_first = opening_lines + shift
    sweep_drops, sweep_end = sweep(headers, sweep_first)
    add_drops(case, drops + sweep_drops)
    return case, check_sweep(case, headers, sweep_first, sweep_end)


def add_drops(case, drops):
    for trigger, length in drops:
        case.drop(trigger, length)
    if len(drops) > MAX_DROPS:
        raise model.ModelError(f"{case.name}: {len(drops)} drops, the testbench takes {MAX_DROPS}")
    if any(later <= earlier for (earlier, _), (later, _) in zip(drops, drops[1:])):
        raise model.ModelError(f"{case.name}: drop triggers must rise")
    if drops[-1][0] >= len(case.segments[0][0]):
        raise model.ModelError(f"{case.name}: a drop after the last output beat")


def check_sweep(case, headers, first, end):
    """Every length of the sweep must start at every beat position of a line.

    Returns the output line of the stall for each length and position.
    """
    out = case.segments[0][0]
    lines = headers[first:first + sweep_lines()]
    start = lines[0] + SWEEP_OFFSET
    if end + 8 > lines[-1] + LINE_BEATS:
        raise model.ModelError(f"{case.name}: the sweep runs past its lines")
    if any(model.beat_type(out[index]) == model.TYPE_CONFIG for index in range(lines[0], end + 8)):
        raise model.ModelError(f"{case.name}: an echo inside the sweep")
    if any(later - earlier != LINE_BEATS for earlier, later in zip(lines, lines[1:])):
        raise model.ModelError(f"{case.name}: sweep lines are not {LINE_BEATS} beats apart")
    stalls = {}
    for _, trigger, length in case.drops:
        if start <= trigger < end:
            offset = trigger - lines[0]
            stalls[(length, offset % LINE_BEATS)] = first + offset // LINE_BEATS
    missing = len(SWEEP_LENGTHS) * LINE_BEATS - len(stalls)
    if missing:
        raise model.ModelError(f"{case.name}: the sweep misses {missing} length and position pairs")
    return stalls


def check_rotations(sweeps):
    """Each length and position must stall in one line of every high-pass slot rotation
    among the lines of the first sweep's parity, and in a line of the other parity."""
    for pair, line in sweeps[0].items():
        lines = [stalls[pair] for stalls in sweeps]
        rotations = {other % 3 for other in lines if (other - line) % 2 == 0}
        if len(rotations) < 3 or all((other - line) % 2 == 0 for other in lines):
            length, position = pair
            raise model.ModelError(f"phases: the sweeps stall length {length} at position "
                                   f"{position} only in lines {lines}")


def main():
    parser = argparse.ArgumentParser(description="write the phases runs from the reference model")
    parser.add_argument("--out", type=Path, default=gen_cases.CASES, help="folder for the case files")
    options = parser.parse_args()

    # The writer puts the module's banner into every file, so name this script there.
    gen_cases.BANNER = "// Generated by model/gen_phases.py from the reference model; do not edit."
    try:
        first, stalls = phases(model.window_from_package())
        cases, sweeps = [first], [stalls]
        for name, shift in LATER_SWEEPS:
            case, stalls = later_sweep(name, shift, first)
            cases.append(case)
            sweeps.append(stalls)
        check_rotations(sweeps)
        for case in cases:
            print(case.write(options.out))
    except model.ModelError as error:
        sys.exit(f"error: {error}")


if __name__ == "__main__":
    main()
