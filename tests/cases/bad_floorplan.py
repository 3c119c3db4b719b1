#!/usr/bin/env python3
"""Faulty copies of a placed DEF, each of which check_floorplan.py must fail with its own message."""

import os
import re
import subprocess
import sys

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "check_floorplan.py")


def flip_memory(text):
    """u_cal_ram turned to face the spine."""
    return re.sub(r"(u_cal_ram\S* RM_IHPSG13_\S+ \+ FIXED \( -?\d+ -?\d+ \)) N ;", r"\1 FS ;", text, count=1)


def memory_into_halo(text):
    """u_mix_ram moved 10 um towards u_lb0_ram, into its halo."""
    def move(match):
        return f"{match.group(1)}( {int(match.group(2)) - 10000} {match.group(3)} )"
    return re.sub(r"(u_mix_ram\S* RM_IHPSG13_\S+ \+ FIXED )\( (-?\d+) (-?\d+) \)", move, text, count=1)


def pin_on_wrong_edge(text):
    """in_valid moved from the west edge to the east edge."""
    width = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)", text).group(1))
    return re.sub(r"(- in_valid \+ NET in_valid.*?\+ (?:PLACED|FIXED) \( )-?\d+( -?\d+ \))", rf"\g<1>{width}\2", text, count=1, flags=re.S)


def broken_chain(text):
    """The scan input of one flop left open, halfway down the netlist."""
    nets = text.index("\nNETS ")
    middle = nets + (len(text) - nets) // 2
    return text[:middle] + re.sub(r" \( \S+ SCD \)", "", text[middle:], count=1)


def top_metal2(text):
    """A supply strap on TopMetal2."""
    return re.sub(r"(- VDD .*?\+ ROUTED) (TopMetal1|Metal5|Metal1)", r"\1 TopMetal2", text, count=1, flags=re.S)


def square_outline(text):
    """The outline stretched to a square."""
    def stretch(match):
        x1, y1, x2, y2 = map(int, match.groups())
        return f"DIEAREA ( {x1} {y1} ) ( {x2} {y1 + (x2 - x1)} )"
    return re.sub(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stretch, text, count=1)


FAULTS = [
    (flip_memory, "memories: u_cal_ram is in FS"),
    (memory_into_halo, "between u_lb0_ram and u_mix_ram"),
    (pin_on_wrong_edge, "pins: off the west edge"),
    (broken_chain, "does not reach scan_out"),
    (top_metal2, "layers: supply wires on TopMetal2"),
    (square_outline, "not 2:1"),
]


def plant(name, path):
    """Plants one fault in the DEF itself, for a check on a copy of the build."""
    faults = {fault.__name__: fault for fault, _ in FAULTS}
    if name not in faults:
        sys.exit(f"no fault {name}, only {', '.join(faults)}")
    text = open(path).read()
    changed = faults[name](text)
    if changed == text:
        sys.exit(f"{name} could not be planted in {path}")
    # The DEF is replaced, not rewritten, so that a copy of the build made with hard links leaves the original alone.
    with open(f"{path}.planted", "w") as stream:
        stream.write(changed)
    os.replace(f"{path}.planted", path)
    print(f"planted {name} in {path}")
    return 0


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--plant":
        return plant(sys.argv[2], sys.argv[3])
    if len(sys.argv) != 3:
        sys.exit("usage: bad_floorplan.py PLACED_DEF WORK_FOLDER\n       bad_floorplan.py --plant FAULT PLACED_DEF")
    good, work = sys.argv[1], sys.argv[2]
    os.makedirs(work, exist_ok=True)
    text = open(good).read()
    caught = missed = 0
    for fault, message in FAULTS:
        changed = fault(text)
        path = os.path.join(work, f"{fault.__name__}.def")
        if changed == text:
            print(f"missed {fault.__name__}: the fault could not be planted in {good}")
            missed += 1
            continue
        open(path, "w").write(changed)
        result = subprocess.run([sys.executable, CHECKER, path], capture_output=True, text=True)
        if result.returncode != 0 and message in result.stdout:
            print(f"caught {fault.__name__}: {message}")
            caught += 1
        else:
            print(f"missed {fault.__name__}: exit {result.returncode}, no '{message}'")
            print(result.stdout[-2000:])
            missed += 1
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
