#!/usr/bin/env python3
"""Writes a copy of a sweep's case without its drops of one length, for the stall record to fail on."""

import argparse
import shutil
from pathlib import Path

META_DROPS = 4


def main():
    parser = argparse.ArgumentParser(description="copy a case without its drops of one length")
    parser.add_argument("case", type=Path, help="case stem, such as tests/cases/phases2")
    parser.add_argument("out", type=Path, help="folder for the copy")
    parser.add_argument("--length", type=int, default=3, help="drop length to take out")
    options = parser.parse_args()

    options.out.mkdir(parents=True, exist_ok=True)
    stem = options.case.name
    for ending in ("in", "out"):
        shutil.copy(options.case.with_name(f"{stem}.{ending}.hex"), options.out / f"{stem}.{ending}.hex")

    # Each drop is a 64-bit word with its length in the low 16 bits, and a word of all ones ends the list.
    lines = options.case.with_name(f"{stem}.drops.hex").read_text().splitlines()
    words = [line for line in lines if line and not line.startswith("//")]
    if not words or words[-1] != "f" * 16:
        raise SystemExit(f"bad sweep: {stem}.drops.hex does not end with all ones")
    words = words[:-1]
    kept = [word for word in words if int(word, 16) & 0xFFFF != options.length]
    if len(kept) == len(words):
        raise SystemExit(f"bad sweep: {stem} has no drop of {options.length}")
    banner = [line for line in lines if line.startswith("//")]
    (options.out / f"{stem}.drops.hex").write_text("\n".join(banner + kept + ["f" * 16]) + "\n")

    lines = options.case.with_name(f"{stem}.meta.hex").read_text().splitlines()
    index = [number for number, line in enumerate(lines) if line and not line.startswith("//")][META_DROPS]
    lines[index] = f"{len(kept):08x}"
    (options.out / f"{stem}.meta.hex").write_text("\n".join(lines) + "\n")
    print(f"bad sweep: {stem} with {len(words) - len(kept)} of its {len(words)} drops of {options.length} taken out")


if __name__ == "__main__":
    main()
