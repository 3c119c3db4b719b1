#!/usr/bin/env python3
"""Merges the stall coverage of the sweep runs and names every stage and slot that no run stalled."""

import argparse
import re
import sys
from pathlib import Path

STAGES = ("calibration", "mixing", "interpolation")
SLOTS = [f"sample{position}" for position in range(256)] + ["header", "echo"]
COVER = re.compile(r"STALL COVER (\w+) slots (\d+) covered (\d+) unplaced (\d+) changed (\d+) missed((?: \w+)+)$")
FAILURE = re.compile(r"BENCH FAIL|%Error|Assertion failed")


class LogError(Exception):
    pass


def read_log(path):
    """Covered slots by stage of one run's log."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise LogError(f"{path}: cannot read ({error.strerror})")

    # bench verdict
    if any(FAILURE.search(line) for line in lines):
        raise LogError(f"{path}: the run failed")
    verdict = [line for line in lines if not line.startswith("- ") and not line.startswith("STALL COVER")]
    if not verdict or verdict[-1] != "BENCH PASS":
        raise LogError(f"{path}: no BENCH PASS at the end of the run")

    # coverage lines
    covered = {}
    for line in lines:
        if not line.startswith("STALL COVER"):
            continue
        match = COVER.match(line)
        if not match:
            raise LogError(f"{path}: cannot parse '{line[:80]}'")
        stage, slots, count, unplaced, changed, missed = match.groups()
        missed = [] if missed == " none" else missed.split()
        if stage not in STAGES:
            raise LogError(f"{path}: unknown stage {stage}")
        if stage in covered:
            raise LogError(f"{path}: two lines for stage {stage}")
        if int(slots) != len(SLOTS) or int(count) + len(missed) != len(SLOTS):
            raise LogError(f"{path}: {stage} gives {slots} slots, {count} covered and {len(missed)} missed, "
                           f"the stage has {len(SLOTS)}")
        if len(set(missed)) != len(missed) or not set(missed) <= set(SLOTS):
            raise LogError(f"{path}: {stage} misses slots that it does not have")
        if int(unplaced):
            raise LogError(f"{path}: {stage} held {unplaced} items outside a line's slots")
        if int(changed):
            raise LogError(f"{path}: {stage} changed at {changed} edges with advance low")
        covered[stage] = set(SLOTS) - set(missed)

    absent = [stage for stage in STAGES if stage not in covered]
    if absent:
        raise LogError(f"{path}: no coverage line for {', '.join(absent)}")
    return covered


def main():
    parser = argparse.ArgumentParser(description="merge the stall coverage of the sweep runs")
    parser.add_argument("logs", nargs="+", type=Path, help="one log for each run")
    options = parser.parse_args()

    runs = {}
    errors = []
    for path in options.logs:
        try:
            runs[path.stem] = read_log(path)
        except LogError as error:
            errors.append(str(error))
    for error in errors:
        print(f"stall cover: {error}")
    if errors:
        sys.exit(1)

    # slots by stage and run
    width = max(len(name) for name in runs)
    print(f"{'stage':<14} " + " ".join(f"{name:>{width}}" for name in runs) + f" {'merged':>{width}}")
    missing = {}
    for stage in STAGES:
        merged = set().union(*(covered[stage] for covered in runs.values()))
        counts = [len(covered[stage]) for covered in runs.values()] + [len(merged)]
        print(f"{stage:<14} " + " ".join(f"{count:>{width}}" for count in counts))
        missing[stage] = [slot for slot in SLOTS if slot not in merged]

    failed = False
    for stage in STAGES:
        if missing[stage]:
            failed = True
            count = len(missing[stage])
            print(f"stall cover: no run stalled {stage} in {count} slot{'s' if count > 1 else ''}: "
                  f"{' '.join(missing[stage])}")
    if failed:
        sys.exit(1)
    print(f"stall cover: every stage stalled in all {len(SLOTS)} slots by {', '.join(runs)}")


if __name__ == "__main__":
    main()
