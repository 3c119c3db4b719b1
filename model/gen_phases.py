#!/usr/bin/env python3
"""Writes the phases run into tests/cases, with pipeline stalls at every position of a line."""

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


def phases(window):
    case = Case(NAME, SEED)
    rng = case.random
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

    # phase sweep, back to back and without echoes
    sweep_first = case.tag
    sweep_beats = SWEEP_OFFSET + len(SWEEP_LENGTHS) * LINE_BEATS * SWEEP_STEP + 8
    sweep_lines = -(-sweep_beats // LINE_BEATS)
    for _ in range(sweep_lines):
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

    sweep_start = headers[sweep_first] + SWEEP_OFFSET
    drops.append((sweep_start - 40, 6))
    count = len(SWEEP_LENGTHS) * LINE_BEATS
    for number in range(count):
        drops.append((sweep_start + SWEEP_STEP * number, SWEEP_LENGTHS[number % len(SWEEP_LENGTHS)]))
    sweep_end = sweep_start + SWEEP_STEP * count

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

    for trigger, length in drops:
        case.drop(trigger, length)
    check_sweep(case, headers[sweep_first:sweep_first + sweep_lines], sweep_start, sweep_end)
    if len(drops) > MAX_DROPS:
        raise model.ModelError(f"{NAME}: {len(drops)} drops, the testbench takes {MAX_DROPS}")
    if any(later <= earlier for (earlier, _), (later, _) in zip(drops, drops[1:])):
        raise model.ModelError(f"{NAME}: drop triggers must rise")
    if drops[-1][0] >= len(case.segments[0][0]):
        raise model.ModelError(f"{NAME}: a drop after the last output beat")
    return case


def check_sweep(case, headers, start, end):
    """Every length of the sweep must start at every beat position of a line."""
    out = case.segments[0][0]
    if end + 8 > headers[-1] + LINE_BEATS:
        raise model.ModelError(f"{NAME}: the sweep runs past its lines")
    if any(model.beat_type(out[index]) == model.TYPE_CONFIG for index in range(headers[0], end + 8)):
        raise model.ModelError(f"{NAME}: an echo inside the sweep")
    if any(later - earlier != LINE_BEATS for earlier, later in zip(headers, headers[1:])):
        raise model.ModelError(f"{NAME}: sweep lines are not {LINE_BEATS} beats apart")
    covered = set()
    for _, trigger, length in case.drops:
        if start <= trigger < end:
            covered.add((length, (trigger - headers[0]) % LINE_BEATS))
    missing = len(SWEEP_LENGTHS) * LINE_BEATS - len(covered)
    if missing:
        raise model.ModelError(f"{NAME}: the sweep misses {missing} length and position pairs")


def main():
    parser = argparse.ArgumentParser(description="write the phases run from the reference model")
    parser.add_argument("--out", type=Path, default=gen_cases.CASES, help="folder for the case files")
    options = parser.parse_args()

    # The writer puts the module's banner into every file, so name this script there.
    gen_cases.BANNER = "// Generated by model/gen_phases.py from the reference model; do not edit."
    try:
        print(phases(model.window_from_package()).write(options.out))
    except model.ModelError as error:
        sys.exit(f"error: {error}")


if __name__ == "__main__":
    main()
