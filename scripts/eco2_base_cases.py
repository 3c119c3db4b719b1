#!/usr/bin/env python3
"""Copies release 1.4's case files for a run at output gain shift 0.

Release 1.4 ignores target 11, and two of its runs write it. Their copies get
value bits 2:0 of those beats and of their echoes cleared, which changes no
other expected beat of 1.4.
"""

import argparse
import sys
from pathlib import Path

BEAT_MASK = (1 << 34) - 1
SHIFT_BITS = 0x7


def is_gain_write(beat):
    return beat >> 32 == 2 and (beat >> 28) & 0xF == 11


def clear_shifts(path, target):
    lines = path.read_text().splitlines()
    changed = 0
    for number, line in enumerate(lines):
        if line.startswith("//") or not line.strip():
            continue
        word = int(line, 16)
        if is_gain_write(word & BEAT_MASK) and word & SHIFT_BITS:
            lines[number] = f"{word & ~SHIFT_BITS:0{len(line)}x}"
            changed += 1
    target.write_text("\n".join(lines) + "\n")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", type=Path, required=True, help="release 1.4's case folder")
    parser.add_argument("--out", type=Path, required=True, help="folder for the copies")
    parser.add_argument("runs", nargs="+", help="run names")
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)
    for run in options.runs:
        for kind in ("meta", "drops"):
            name = f"{run}.{kind}.hex"
            (options.out / name).write_bytes((options.cases / name).read_bytes())
        beats = clear_shifts(options.cases / f"{run}.in.hex", options.out / f"{run}.in.hex")
        echoes = clear_shifts(options.cases / f"{run}.out.hex", options.out / f"{run}.out.hex")
        if beats != echoes:
            sys.exit(f"error: {run}: {beats} target-11 beats with a shift, but {echoes} such echoes")
        if beats:
            print(f"{run}: shift cleared in {beats} target-11 beats and their echoes")


if __name__ == "__main__":
    main()
