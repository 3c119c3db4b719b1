#!/usr/bin/env python3
"""Reads the stall record of each sweep run and fails on a slot that the sweep should have held and did not.

The sweep of every run stalls the pipeline for one, two and three cycles at every beat of a line (the generator's
check of lengths and positions), so each stage must be held in each of the 513 slots of a line by a stall of each
length. The echo slot lies outside the sweeps and is only reported.
"""

import argparse
import re
import sys
from pathlib import Path

STAGES = ("calibration", "mixing", "interpolation")
POSITIONS = 512
LINE_SLOTS = [f"sample{position}" for position in range(POSITIONS)] + ["header"]
SLOTS = LINE_SLOTS + ["echo"]
LENGTHS = ("1", "2", "3")
ALL = re.compile(r"STALL RECORD (\w+) slots (\d+) held (\d+) unplaced (\d+) changed (\d+) missed((?: [\w-]+)+)$")
BY_LENGTH = re.compile(r"STALL RECORD (\w+) length (\w+) held (\d+) missed((?: [\w-]+)+)$")
FAILURE = re.compile(r"BENCH FAIL|%Error|Assertion failed")


class LogError(Exception):
    pass


def expand(names):
    """Slot names from the record's list, in which sampleA-B stands for a run of positions."""
    if names == ["none"]:
        return set()
    slots = set()
    for name in names:
        match = re.fullmatch(r"sample(\d+)-(\d+)", name)
        if match:
            slots.update(f"sample{position}" for position in range(int(match[1]), int(match[2]) + 1))
        else:
            slots.add(name)
    if not slots <= set(SLOTS):
        raise ValueError(f"unknown slots {' '.join(sorted(slots - set(SLOTS))[:4])}")
    return slots


def join(slots):
    """Slot names with runs of positions joined, as the record writes them."""
    positions = sorted(int(name[6:]) for name in slots if name.startswith("sample"))
    parts = []
    for position in positions:
        if parts and parts[-1][1] == position - 1:
            parts[-1][1] = position
        else:
            parts.append([position, position])
    names = [f"sample{first}" if first == last else f"sample{first}-{last}" for first, last in parts]
    return " ".join(names + [name for name in ("header", "echo") if name in slots])


def read_log(path):
    """Held slots of one run, by stage and by length ('all' for any length)."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise LogError(f"{path}: cannot read ({error.strerror})")

    # bench verdict
    if any(FAILURE.search(line) for line in lines):
        raise LogError(f"{path}: the run failed")
    verdict = [line for line in lines if not line.startswith("- ") and not line.startswith("STALL RECORD")]
    if not verdict or verdict[-1] != "BENCH PASS":
        raise LogError(f"{path}: no BENCH PASS at the end of the run")

    # record lines
    held = {stage: {} for stage in STAGES}
    for line in lines:
        if not line.startswith("STALL RECORD"):
            continue
        whole, by_length = ALL.match(line), BY_LENGTH.match(line)
        if not whole and not by_length:
            raise LogError(f"{path}: cannot parse '{line[:80]}'")
        stage = (whole or by_length)[1]
        if stage not in STAGES:
            raise LogError(f"{path}: unknown stage {stage}")
        try:
            missed = expand((whole or by_length).groups()[-1].split())
        except ValueError as error:
            raise LogError(f"{path}: {stage}: {error}")
        if whole:
            _, slots, count, unplaced, changed, _ = whole.groups()
            if int(slots) != len(SLOTS):
                raise LogError(f"{path}: {stage} gives {slots} slots, the stage has {len(SLOTS)}")
            if int(unplaced):
                raise LogError(f"{path}: {stage} held {unplaced} items outside a line's slots")
            if int(changed):
                raise LogError(f"{path}: {stage} changed at {changed} edges with advance low")
            key = "all"
        else:
            key, count = by_length[2], by_length[3]
        if key in held[stage]:
            raise LogError(f"{path}: two lines for {stage}, length {key}")
        if int(count) + len(missed) != len(SLOTS):
            raise LogError(f"{path}: {stage} holds {count} and misses {len(missed)} of {len(SLOTS)} slots")
        held[stage][key] = set(SLOTS) - missed

    for stage in STAGES:
        absent = [key for key in ("all",) + LENGTHS + ("longer",) if key not in held[stage]]
        if absent:
            raise LogError(f"{path}: no record of {stage} for {', '.join(absent)}")
    return held


def main():
    parser = argparse.ArgumentParser(description="check the stall record of the sweep runs")
    parser.add_argument("logs", nargs="+", type=Path, help="one log for each sweep run")
    options = parser.parse_args()

    runs = {}
    errors = []
    for path in options.logs:
        try:
            runs[path.stem] = read_log(path)
        except LogError as error:
            errors.append(str(error))
    for error in errors:
        print(f"stall record: {error}")
    if errors:
        sys.exit(1)

    # held slots by stage, length and run
    width = max(6, max(len(name) for name in runs))
    print(f"{'stage':<14} {'length':<6} " + " ".join(f"{name:>{width}}" for name in runs))
    for stage in STAGES:
        for key in ("all",) + LENGTHS + ("longer",):
            print(f"{stage:<14} {key:<6} " + " ".join(f"{len(held[stage][key]):>{width}}" for held in runs.values()))

    failed = False
    for name, held in runs.items():
        for stage in STAGES:
            for length in LENGTHS:
                missing = set(LINE_SLOTS) - held[stage][length]
                if missing:
                    failed = True
                    print(f"stall record: {name} held {stage} by no stall of {length} in {len(missing)} of the "
                          f"line's {len(LINE_SLOTS)} slots: {join(missing)}")
    if failed:
        sys.exit(1)
    print(f"stall record: {', '.join(runs)} each held every stage in all {len(LINE_SLOTS)} slots of a line "
          f"by stalls of {', '.join(LENGTHS)}")


if __name__ == "__main__":
    main()
