#!/usr/bin/env python3
"""Utilization, clock latency and skew of the final layout, and the memories' clock offset at slow and fast."""

import argparse
import os
import re
import shlex
import statistics
import subprocess
import sys

from layout_files import ReadError, def_section, def_statements, def_units, read_lef_sizes

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
]
ARRIVALS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_latency.tcl")
PLANNED_OFFSET = {"slow": 1.0, "fast": 0.45}
LEFT_OUT = ("CORE SPACER", "CORE WELLTAP")
GROUPS = {"register": "registers", "memory": "memories"}


def utilization(path, cells, sites):
    """Cell and macro area over the core, the core being the rows' outline as the layout tools take it."""
    text = open(path).read()
    units = def_units(text)
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise ReadError(f"{path}: no rows")
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, across, up, step_x, step_y in rows:
        width = int(across) * int(step_x) if int(across) > 1 else sites[site][0] * units
        height = sites[site][1] * units + (int(up) - 1) * int(step_y)
        left, bottom = min(left, int(x)), min(bottom, int(y))
        right, top = max(right, int(x) + width), max(top, int(y) + height)
    core = (right - left) * (top - bottom) / units ** 2

    section = def_section(text, "COMPONENTS")
    if section is None:
        raise ReadError(f"{path}: no COMPONENTS")
    standard = macro = 0.0
    counted = 0
    for item in def_statements(section):
        match = re.match(r"-\s+\S+\s+(\S+)", item)
        if not match:
            continue
        cell = match.group(1)
        if cell not in cells:
            raise ReadError(f"{path}: cell {cell} is in no LEF")
        width, height, kind = cells[cell]
        if kind in LEFT_OUT:
            continue
        if kind.startswith("BLOCK"):
            macro += width * height
        else:
            standard += width * height
        counted += 1
    if not counted:
        raise ReadError(f"{path}: no cells")
    return (standard + macro) / core, standard, macro, core


def arrivals(tool, corner, layout, spef, sdc, folder):
    output = os.path.join(folder, f"arrivals_{corner}.tsv")
    log = os.path.join(folder, f"arrivals_{corner}.log")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_DEF=layout, CHECK_SPEF=spef, CHECK_SDC=sdc, CHECK_OUTPUT=output)
    with open(log, "w") as stream:
        result = subprocess.run(shlex.split(tool) + [ARRIVALS], env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or not os.path.exists(output):
        errors = [line.strip() for line in open(log) if line.startswith(("Error", "[ERROR"))]
        reason = f": {errors[-1]}" if errors else ""
        raise ReadError(f"the timing session at {corner} failed (exit {result.returncode}){reason}, see {log}")
    groups = {group: [] for group in GROUPS}
    for line in open(output):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or fields[0] not in groups:
            raise ReadError(f"{output}: cannot read '{line.strip()}'")
        try:
            early, late = float(fields[3]), float(fields[4])
        except ValueError:
            raise ReadError(f"{output}: no arrival at {fields[1]} ({fields[3]}, {fields[4]})")
        if abs(early) > 1e6 or abs(late) > 1e6:
            raise ReadError(f"{output}: no clock reaches {fields[1]}")
        # Midway between early and late, as the port budgets count an arrival.
        groups[fields[0]].append(((early + late) / 2, fields[1]))
    for group, pins in groups.items():
        if not pins:
            raise ReadError(f"{output}: no {group} clock pins at {corner}")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--start", required=True, help="floorplan DEF")
    parser.add_argument("--spef", action="append", required=True, help="CORNER=FILE, for slow and fast")
    parser.add_argument("--sdc", required=True, help="SDC of mode func")
    parser.add_argument("--tool", required=True, help="command line of the timing session, without the script")
    parser.add_argument("--work", required=True, help="folder for the sessions' logs and arrivals")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        spefs = dict(entry.split("=", 1) for entry in arguments.spef)
        missing = [path for path in [arguments.layout, arguments.start, arguments.sdc, *spefs.values()] if not os.path.isfile(path)]
        if missing:
            raise ReadError(f"missing {', '.join(missing)}")
        if sorted(spefs) != sorted(PLANNED_OFFSET):
            raise ReadError(f"parasitics needed for {' and '.join(PLANNED_OFFSET)}, given for {', '.join(spefs)}")
        cells, sites = read_lef_sizes(LEFS)
        start = utilization(arguments.start, cells, sites)
        final = utilization(arguments.layout, cells, sites)
        measured = {corner: arrivals(arguments.tool, corner, arguments.layout, spefs[corner], arguments.sdc, arguments.work)
                    for corner in PLANNED_OFFSET}
    except (OSError, ReadError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  clocks: {error}")
        return 1

    print(f"utilization of {arguments.layout}, cells and memories over the core, without fill and decap")
    print()
    print(f"{'Layout':<16} {'Cells (um2)':>12} {'Memories (um2)':>15} {'Core (um2)':>12} {'Used':>7}")
    for path, (share, standard, macro, core) in ((arguments.start, start), (arguments.layout, final)):
        name = os.path.splitext(os.path.basename(path))[0]
        print(f"{name:<16} {standard:>12,.0f} {macro:>15,.0f} {core:>12,.0f} {100 * share:>6.1f}%")
    print()

    print("clock latency in mode func, midway between early and late arrival, in ns")
    print()
    print(f"{'Corner':<7} {'Sinks':<10} {'Pins':>6} {'Least':>7} {'Mean':>7} {'Most':>7} {'Skew':>7}")
    faults = []
    offsets = {}
    for corner, groups in measured.items():
        for group in GROUPS:
            values = [value for value, _ in groups[group]]
            print(f"{corner:<7} {GROUPS[group]:<10} {len(values):>6} {min(values):>7.3f} {statistics.mean(values):>7.3f} "
                  f"{max(values):>7.3f} {max(values) - min(values):>7.3f}")
        offsets[corner] = statistics.mean(value for value, _ in groups["register"]) - statistics.mean(value for value, _ in groups["memory"])
    print()
    print("memory clock offset, mean register latency less mean memory latency, in ns")
    print()
    print(f"{'Corner':<7} {'Planned':>8} {'Measured':>9} {'Earliest register less latest memory':>37}")
    for corner, groups in measured.items():
        closest = min(value for value, _ in groups["register"]) - max(value for value, _ in groups["memory"])
        print(f"{corner:<7} {PLANNED_OFFSET[corner]:>8.2f} {offsets[corner]:>9.3f} {closest:>37.3f}")
        if offsets[corner] < 0:
            latest = max(groups["memory"])
            faults.append(f"the memories are clocked {-offsets[corner]:.3f} ns after the registers at {corner} (latest {latest[1]}, {latest[0]:.3f} ns)")
    print()
    for fault in faults:
        print(f"FAIL  clocks: {fault}")
    if faults:
        return 1
    print("clocks: passed, the memories are clocked ahead of the registers at slow and fast")
    return 0


if __name__ == "__main__":
    sys.exit(main())
