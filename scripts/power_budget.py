#!/usr/bin/env python3
"""Power budget of one routed layout from its sign-off run, written as reStructuredText."""

import argparse
import json
import math
import re
import shlex
import sys
import textwrap
from pathlib import Path

FIGURES = (
    "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
    "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns",
    "workload_energy_nj", "period_ns",
)
TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
READ_WORDS = ("table_held", "bank_hold", "state_hold")
PARTS = (("clock", "Clock network"), ("sequential", "Sequential"),
         ("combinational", "Combinational"), ("macro", "Macros"))
KINDS = (("internal", "Internal"), ("switching", "Switching"), ("leakage", "Leakage"))

FLOP = re.compile(r"sg13g2_s?df")
LATCH = re.compile(r"sg13g2_dl(?!ygate)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
FILL = re.compile(r"sg13g2_(fill|decap)_|.*tap", re.IGNORECASE)
COPY = re.compile(r"^(.*)_clone\d+$")
REGISTER_NAME = re.compile(r"^([^$\[]+)")


class BudgetError(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise BudgetError(f"cannot read {what} {path}: {error.strerror}")


def milliwatts(value):
    return f"{value:.2f}"


def difference_text(value):
    return "0.00" if round(value, 2) == 0 else f"{value:+.2f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "n/a"


# Sign-off report

def read_figures(run):
    path = run / "report.json"
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        raise BudgetError(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise BudgetError(f"{path}: no 'figures'")
    found = {}
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise BudgetError(f"{path}: figure {name} is missing or not a number")
        found[name] = float(value)
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    found["glitch_left_out"] = any("glitch" in note for note in notes)
    return found


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
WHEN = re.compile(r'when\s*:\s*"([^"]*)"')
VALUE = re.compile(r'values\s*\(\s*"?([-0-9.eE+]+)')


def read_activity(path, wanted):
    """Toggle rate (per second) and probability of being high for each wanted pin."""
    found = {}
    for line in read_text(path, "activity").splitlines():
        match = ACTIVITY.match(line)
        if match and match.group(1).replace("\\", "") in wanted:
            try:
                found[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise BudgetError(f"{path}: cannot read '{line}'")
    missing = sorted(wanted - set(found))
    if missing:
        raise BudgetError(f"{path}: no activity for {', '.join(missing[:3])}")
    return found


def clock_pin_energies(path, cell):
    """Energy in pJ of one rising and falling clock edge, by state, for each clock pin of the cell."""
    text = read_text(path, "memory Liberty")
    start = text.find(f"cell ({cell})")
    if start < 0:
        start = text.find(f"cell({cell})")
    if start < 0:
        raise BudgetError(f"{path}: no cell {cell}")
    energies = {}
    for pin in ("A_CLK", "B_CLK"):
        at = re.search(r"pin\s*\(\s*" + pin + r"\s*\)", text[start:])
        if not at:
            continue
        body = text[start + at.end():]
        body = body[:re.search(r"\n\s*(pin|bus)\s*\(", body).start()]
        states = {}
        for block in body.split("internal_power")[1:]:
            when = WHEN.search(block)
            values = VALUE.findall(block)
            if when and len(values) >= 2:
                states[" ".join(when.group(1).split())] = float(values[0]) + float(values[1])
        energies[pin] = states
    if not energies:
        raise BudgetError(f"{path}: no clock pin energies for {cell}")
    return energies


def state_energy(states, pin, state):
    key = " ".join(state.split())
    if key not in states:
        raise BudgetError(f"no internal power for {pin} when {state}")
    return states[key]


def read_instances(path):
    lines = read_text(path, "power table").splitlines()
    if not lines or lines[0].split("\t") != TABLE_COLUMNS:
        raise BudgetError(f"{path}: header is not {' '.join(TABLE_COLUMNS)}")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise BudgetError(f"{path}:{number}: cannot read row '{line}'")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise BudgetError(f"{path}:{number}: total {total} is not the sum of its parts")
        if fields[0] in table:
            raise BudgetError(f"{path}:{number}: instance {fields[0]} appears twice")
        table[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                            "leakage": leakage, "total": total}
    if not table:
        raise BudgetError(f"{path}: no instances")
    return table


# Macro power setting of the run

IR_WATTS = re.compile(r"^set ::so::watts \[list (.*)\]$", re.M)
TCL_WORD = re.compile(r'"((?:[^"\\]|\\.)*)"')


def read_setting(run, figures, table, memories):
    """The mW that the run's macro_mw setting added to each memory (None where only the sum is known), and their sum."""
    liberty = sum(table[name]["total"] for name in memories) * 1e3
    added = figures["macro_power_mw"] - liberty
    beside_kinds = figures["power_mw"] - sum(figures[f"{kind}_power_mw"] for kind, _ in KINDS)
    if abs(added - beside_kinds) > 0.01:
        raise BudgetError(f"the report's macro power is {added:.2f} mW over the power table's, but its total is "
                          f"{beside_kinds:.2f} mW over the sum of its kinds")

    # The IR analysis is handed each instance's power, setting included, in its own script.
    found = {}
    for path in sorted((run / "ir").glob("*.tcl")):
        match = IR_WATTS.search(read_text(path, "IR script"))
        if not match:
            raise BudgetError(f"{path}: no instance powers")
        words = [re.sub(r"\\(.)", r"\1", word) for word in TCL_WORD.findall(match.group(1))]
        watts = dict(zip(words[::2], words[1::2]))
        for name in memories:
            try:
                value = (float(watts[name]) - table[name]["total"]) * 1e3
            except KeyError:
                raise BudgetError(f"{path}: no power for {name}")
            except ValueError:
                raise BudgetError(f"{path}: cannot read the power '{watts[name]}' of {name}")
            if name in found and abs(found[name] - value) > 0.005:
                raise BudgetError(f"{path}: {name} draws {value:.2f} mW over the power table, "
                                  f"other IR scripts {found[name]:.2f} mW")
            found[name] = value
    if not found:
        return {name: None for name in memories}, added
    if abs(sum(found.values()) - added) > 0.01:
        raise BudgetError(f"the IR scripts add {sum(found.values()):.2f} mW to the memories, "
                          f"the report's macro power {added:.2f} mW")
    firsts = {}
    for name in memories:
        first = firsts.setdefault(table[name]["cell"], name)
        if abs(found[name] - found[first]) > 0.005:
            raise BudgetError(f"the IR scripts add {found[name]:.2f} mW to {name} and {found[first]:.2f} mW "
                              f"to {first}, both {table[name]['cell']}")
    return found, added


# Netlist

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, other = match.groups()
        if escaped is not None:
            yield escaped
        elif word is not None:
            yield word
        elif number is not None:
            yield number
        elif other is not None:
            yield other


def read_netlist(path):
    stream = list(tokens(read_text(path, "netlist")))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise BudgetError(f"{path}: ends early")
        token = stream[position]
        position += 1
        if expected is not None and token != expected:
            raise BudgetError(f"{path}: found '{token}' where '{expected}' belongs")
        return token

    take("module")
    top = take()
    while take() != ";":
        pass

    ports = {}
    instances = {}
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            while (token := take()) != ";":
                if token == "[":
                    while take() != "]":
                        pass
                elif token != "," and keyword != "wire":
                    ports[token] = keyword
            continue
        if keyword == "assign" or stream[position] == "#":
            raise BudgetError(f"{path}: '{keyword}' statements are not handled, the netlist must be plain cells")

        name = take()
        take("(")
        pins = {}
        while stream[position] != ")":
            take(".")
            pin = take()
            take("(")
            depth, net = 0, []
            while True:
                token = take()
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                net.append(token)
            if len(net) == 1:
                pins[pin] = net[0]
            elif len(net) == 4 and net[1] == "[" and net[3] == "]":
                pins[pin] = f"{net[0]}[{net[2]}]"
            else:
                pins[pin] = None
            if stream[position] == ",":
                take()
        take(")")
        take(";")
        if name in instances:
            raise BudgetError(f"{path}: instance {name} appears twice")
        instances[name] = {"cell": keyword, "pins": pins}

    if position < len(stream):
        raise BudgetError(f"{path}: more than one module, the netlist must be flat")
    if not instances:
        raise BudgetError(f"{path}: no instances in module {top}")
    return top, ports, instances


def compare_instances(instances, table):
    for name, instance in instances.items():
        row = table.get(name)
        if row is None:
            if not FILL.match(instance["cell"]):
                raise BudgetError(f"instance {name} ({instance['cell']}) of the netlist is missing from the power table")
        elif row["cell"] != instance["cell"]:
            raise BudgetError(f"instance {name} is {instance['cell']} in the netlist and {row['cell']} in the power table")
    for name, row in table.items():
        if name not in instances and not (FILL.match(row["cell"]) and row["total"] == 0.0):
            raise BudgetError(f"instance {name} ({row['cell']}) of the power table is not in the netlist")


# Clock network

def connectivity(instances):
    drivers, loads = {}, {}
    for name, instance in instances.items():
        if not instance["cell"].startswith("sg13g2_"):
            continue
        for pin, net in instance["pins"].items():
            if net is None:
                continue
            if pin in OUTPUT_PINS:
                if net in drivers:
                    raise BudgetError(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def trace_clock(net, instances, drivers, ports, flop):
    """Root port of a clock net and whether a clock gate lies on the way."""
    gated = False
    seen = set()
    while net in drivers:
        if net in seen:
            raise BudgetError(f"clock of {flop} runs in a loop at net {net}")
        seen.add(net)
        name, pin = drivers[net]
        cell = instances[name]["cell"]
        if REPEATER.match(cell):
            net = instances[name]["pins"].get("A")
        elif CLOCK_GATE.match(cell) and pin == "GCLK":
            gated = True
            net = instances[name]["pins"].get("CLK")
        else:
            raise BudgetError(f"clock of {flop} traced to {name} ({cell}), not a buffer, inverter or clock gate")
    if ports.get(net) != "input":
        raise BudgetError(f"clock of {flop} traced to net {net}, which has no driver and is no input port")
    return net, gated


def clock_cells(roots, instances, loads):
    found, other = set(), set()
    queue = list(roots)
    while queue:
        net = queue.pop()
        for name, pin in loads.get(net, ()):
            instance = instances[name]
            cell = instance["cell"]
            if REPEATER.match(cell) and pin == "A":
                output = instance["pins"].get("X", instance["pins"].get("Y"))
            elif CLOCK_GATE.match(cell) and pin == "CLK":
                output = instance["pins"].get("GCLK")
            elif FLOP.match(cell) or LATCH.match(cell) or CLOCK_GATE.match(cell):
                continue
            else:
                other.add(name)
                continue
            if name not in found:
                found.add(name)
                if output is not None:
                    queue.append(output)
    return found, other


# Activity window and workload lines

def command_of(path):
    text = read_text(path, "command record").strip()
    match = re.match(r"cd (\S+) && (.*)", text, re.S)
    if not match:
        raise BudgetError(f"{path}: no 'cd DIR && command' line")
    return Path(match.group(1)), shlex.split(match.group(2))


def plusarg(words, name):
    for word in words:
        if word.startswith(f"+{name}="):
            return word.split("=", 1)[1]
    return None


def read_case(path):
    words = []
    for number, line in enumerate(read_text(path, "workload case").splitlines(), start=1):
        line = line.split("//")[0].strip()
        if not line:
            continue
        try:
            words.append(int(line, 16))
        except ValueError:
            raise BudgetError(f"{path}:{number}: cannot read '{line}'")
    return words


def workload_lines(run, figures):
    checkout, words = command_of(run / "activity" / "run.log.cmd")
    log = read_text(run / "activity" / "run.log", "simulation log")
    test = plusarg(words, "test")
    if test is None:
        raise BudgetError(f"{run}/activity/run.log.cmd: no +test=NAME")

    # The activity counter takes its window from these plusargs and counts to the end otherwise.
    start = float(plusarg(words, "so_from_ns") or 0.0)
    end = plusarg(words, "so_to_ns")
    reset = re.search(r"^SIGNOFF reset \S+ (\S+)$", log, re.M)
    cycles = re.search(r"^FIGURE cycles (\d+)$", log, re.M)
    beats = re.search(rf"^{re.escape(test)}: (\d+) input beats, (\d+) output beats", log, re.M)
    if not (reset and cycles and beats):
        raise BudgetError(f"{run}/activity/run.log: no end time, cycle count or beat counts")
    finished = float(reset.group(1))
    end = finished if end is None else min(float(end), finished)
    if abs(end - start - figures["workload_ns"]) > 0.01:
        raise BudgetError(f"activity window {start}..{end} ns does not match workload_ns {figures['workload_ns']}")
    if start > 0.0 or end < finished:
        raise BudgetError(f"activity window {start}..{end} ns is shorter than the run, so the case's lines cannot be counted")

    # The run's own checkout may be gone, and then this checkout's case must hold the same word counts. A tree of its
    # own names its cases with +cases.
    stem = Path(plusarg(words, "cases") or Path("tests") / "cases") / test
    for base in (checkout, Path(__file__).resolve().parent.parent):
        if (base / f"{stem}.in.hex").exists():
            break
    else:
        raise BudgetError(f"no {stem}.in.hex in {checkout} or in this checkout")
    inputs = read_case(base / f"{stem}.in.hex")
    outputs = read_case(base / f"{stem}.out.hex")
    if (len(inputs), len(outputs)) != (int(beats.group(1)), int(beats.group(2))):
        raise BudgetError(f"{base / stem} has {len(inputs)} input and {len(outputs)} output words, "
                          f"the run logged {beats.group(1)} and {beats.group(2)}")

    kinds = [[(word >> 32) & 3 for word in words] for words in (inputs, outputs)]
    if not (kinds[0].count(1) and kinds[1].count(1)):
        raise BudgetError(f"{base / stem}: no line headers at the input or the output")
    return {
        "test": test, "start": start, "end": end, "cycles": int(cycles.group(1)),
        "case": base / stem, "input_beats": len(inputs), "output_beats": len(outputs),
        "lines_in": kinds[0].count(1), "lines_out": kinds[1].count(1),
        "configuration": kinds[0].count(2),
    }


# Output

def list_table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for index, cell in enumerate(row):
            number = re.fullmatch(r"[-+]?\d[\d.]*", str(cell)) and index > 0
            cells.append(str(cell).rjust(widths[index]) if number else str(cell).ljust(widths[index]))
        return ("   " + " ".join(cells)).rstrip()

    return [f".. table:: {title}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def section(title, mark):
    return [title, mark * len(title), ""]


def unit_of(name):
    parts = name.split(".")[:-1]
    return ".".join(parts[:2]) if parts else "(top)"


def register_of(name):
    leaf = name.split(".")[-1]
    match = REGISTER_NAME.match(leaf)
    return match.group(1) if match else leaf


def toml_lines(values):
    return ["::", "", "   [power]"] + [f"   macro_mw.{cell} = {value:.2f}" for cell, value in values.items()] + [""]


def setting_section(table, memories, counts, figures, setting, setting_sum, adjusted):
    out = section("Memory power for the sign-off", "-")
    cells = {}
    for name in memories:
        cells.setdefault(table[name]["cell"], []).append(name)
    needed = {name: counts[name] - table[name]["internal"] * 1e3 for name in memories}
    derived = {cell: round(sum(needed[name] for name in names) / len(names), 2)
               for cell, names in sorted(cells.items())}
    usable = {cell: value for cell, value in derived.items() if value > 0}

    out += ["The sign-off's power settings take a power for each macro cell (``macro_mw`` in the ``[power]`` "
            "table) and add it to every instance of that cell, on top of the power from its Liberty. It reaches "
            "the report's total, macro power and workload energy, and the power that the IR analysis draws at "
            "each instance, but neither the report's internal power nor the power table, so the report's kinds "
            "no longer add up to its total. For each memory cell "
            "we take the counted clock-pin power less the report's internal power, sum it over the cell's "
            "instances, divide by their number and round it to 0.01 mW. The configuration then takes these "
            "lines:", ""]
    if usable:
        out += toml_lines(usable)
    else:
        out += ["No cell gets a line, because the count is nowhere above the report's internal power.", ""]
    if len(usable) < len(derived):
        left = [cell for cell in derived if cell not in usable]
        out += [f"The count of {', '.join(left)} is not above the report's internal power, and the sign-off "
                f"takes only a power above zero, so this cell gets no line.", ""]

    liberty_macro = figures["macro_power_mw"] - setting_sum
    liberty_total = figures["power_mw"] - setting_sum
    added = sum(usable[cell] * len(cells[cell]) for cell in usable)
    out += [f"With these lines the report's macro power becomes {milliwatts(liberty_macro + added)} mW and the "
            f"block draws {milliwatts(liberty_total + added)} mW, against {milliwatts(adjusted)} mW with the count "
            f"in place of the macro internal power."]
    if milliwatts(liberty_total + added) != milliwatts(adjusted):
        out[-1] += " The difference comes from the rounding and from any cell left without a line."
    out.append("")

    rows = []
    worst = None
    for name in memories:
        value = usable.get(table[name]["cell"], 0.0)
        error = value - needed[name]
        own = (table[name]["total"] - table[name]["internal"]) * 1e3 + counts[name]
        rows.append([f"``{name}``", table[name]["cell"], milliwatts(needed[name]), milliwatts(value),
                     difference_text(error), difference_text(100.0 * error / own) if own else "n/a"])
        if worst is None or abs(error) > abs(worst[1]):
            worst = (name, error, own)
    out += ["The setting gives every instance of a cell the same power, while the count differs from one "
            "instance to the next with its reads and writes. So the IR analysis sees the cell's average at "
            "each memory. The error below is the setting less what the instance needs (its counted clock-pin "
            "power less its internal power in the report), also as a share of the instance's power with the "
            "count.", ""]
    out += list_table("Memory power setting by instance",
                      ["Instance", "Cell", "Needed (mW)", "Setting (mW)", "Error (mW)", "Error (%)"], rows)
    out += [f"The largest error is {difference_text(worst[1])} mW at ``{worst[0]}``, "
            f"{percent(abs(worst[1]), worst[2])}% of its power with the count.", ""]

    # The run's own setting
    if round(setting_sum, 2) == 0:
        out += ["This run was made without the setting, and its macro power equals the power table's.", ""]
        return out
    out += [f"This run was made with the setting, which adds {milliwatts(setting_sum)} mW to the report's "
            f"macro power. The derivation above reads only the power table and the activity, which the setting "
            f"leaves alone, so it gives the same lines as a run without it."]
    if any(value is None for value in setting.values()):
        out[-1] += (f" The run has no IR scripts (``ir/*.tcl``) to split the added power by cell, and the "
                    f"derived lines add {milliwatts(added)} mW in all, which "
                    f"{'equals' if round(added, 2) == round(setting_sum, 2) else 'differs from'} the run's.")
        return out + [""]
    own = {cell: round(setting[names[0]], 2) for cell, names in sorted(cells.items())}
    own = {cell: value for cell, value in own.items() if value != 0}
    out[-1] += " The IR scripts (``ir/*.tcl``) give each memory its power-table total plus the run's setting:"
    out += [""] + toml_lines(own)
    if own == usable:
        out += ["The run's setting equals the derived one.", ""]
    else:
        differ = sorted(set(own) | set(usable))
        differ = [cell for cell in differ if own.get(cell) != usable.get(cell)]
        out += [f"The run's setting differs from the derived one at {', '.join(differ)}.", ""]
    return out


def budget(run, netlist, label):
    figures = read_figures(run)
    table = read_instances(run / "power" / "instances.tsv")
    top, ports, instances = read_netlist(netlist)
    compare_instances(instances, table)
    power_script = read_text(run / "power" / "power.tcl", "power script")
    corner = re.search(r"([A-Za-z0-9_]+)\.spef\"", power_script)
    lines_info = workload_lines(run, figures)
    memories = sorted(name for name, row in table.items() if not row["cell"].startswith("sg13g2_"))
    setting, setting_sum = read_setting(run, figures, table, memories)
    with_setting = round(setting_sum, 2) != 0

    # Flops and their clocks
    drivers, loads = connectivity(instances)
    flops = {}
    roots = set()
    for name, instance in instances.items():
        cell = instance["cell"]
        if not (FLOP.match(cell) or LATCH.match(cell)):
            continue
        clock = next((instance["pins"][pin] for pin in ("CLK", "GATE", "GATE_N") if instance["pins"].get(pin)), None)
        if clock is None:
            raise BudgetError(f"{name} ({cell}) has no connected clock pin")
        root, gated = trace_clock(clock, instances, drivers, ports, name)
        roots.add(root)
        flops[name] = {"cell": cell, "gated": gated, "latch": bool(LATCH.match(cell))}
    if not any(not flop["latch"] for flop in flops.values()):
        raise BudgetError(f"{netlist}: no flops")
    clocks, clock_data = clock_cells(roots, instances, loads)

    # Own classification
    sums = {part: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0, "cells": 0}
            for part, _ in PARTS}
    for name, row in table.items():
        cell = row["cell"]
        if FILL.match(cell) and row["total"] == 0.0:
            continue
        if not cell.startswith("sg13g2_"):
            part = "macro"
        elif name in clocks:
            part = "clock"
        elif name in flops:
            part = "sequential"
        else:
            part = "combinational"
        for kind in ("internal", "switching", "leakage", "total"):
            sums[part][kind] += row[kind] * 1e3
        sums[part]["cells"] += 1

    total = figures["power_mw"]
    out = [f".. Generated by scripts/power_budget.py from the sign-off run {run.name} and its final netlist.", ""]
    out += section(f"Power budget, {label}", "=")
    out += [f"The layout of ``{top}`` draws {milliwatts(total)} mW on the ``{lines_info['test']}`` test, "
            f"with the clock at {figures['period_ns']:g} ns ({1000.0 / figures['period_ns']:.0f} MHz) "
            f"and the {corner.group(1) if corner else 'unnamed'} corner."]
    if figures["glitch_left_out"]:
        out[-1] += (" The activity of every pin comes from a simulation without cell delays, "
                    "so glitch power is left out.")
    out.append("")

    # Parts
    out += section("Power by part", "-")
    unmatched = []
    rows = []
    mine = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
    for part, title in PARTS:
        ours = sums[part]
        reported = figures[f"{part}_power_mw"]
        if abs(ours["total"] - reported) > 0.01 * abs(reported):
            unmatched.append(title.lower())
        rows.append([title, str(ours["cells"]), milliwatts(ours["internal"]), milliwatts(ours["switching"]),
                     milliwatts(ours["leakage"]), milliwatts(ours["total"]), milliwatts(reported),
                     difference_text(ours["total"] - reported), percent(reported, total)])
        for kind in mine:
            mine[kind] += ours[kind]
    rows.append(["Total", str(sum(part["cells"] for part in sums.values())), milliwatts(mine["internal"]),
                 milliwatts(mine["switching"]), milliwatts(mine["leakage"]), milliwatts(mine["total"]),
                 milliwatts(total), difference_text(mine["total"] - total), "100.0"])
    out += ["The report's parts are set against the same parts summed from the power table by cell. "
            "Fill cells draw nothing and are left out of the cell counts.", ""]
    out += list_table("Power by part (mW)",
                      ["Part", "Cells", "Internal", "Switching", "Leakage", "Total", "Report",
                       "Difference", "Share of report (%)"], rows)

    gate_count = sum(1 for name in clocks if CLOCK_GATE.match(instances[name]["cell"]))
    inverters = sum(1 for name in clocks if instances[name]["cell"].startswith("sg13g2_inv"))
    buffers = len(clocks) - gate_count - inverters
    root_names = ", ".join(f"``{root}``" for root in sorted(roots))
    if "clock network" in unmatched:
        out += [f"Note that the clock network is not matched within 1%. The cells that carry the clock from "
                f"{root_names} ({buffers} buffers, {inverters} inverters and {gate_count} clock gates) do "
                f"not add up to the report's clock power, so the report counts the clock another way.", ""]
    else:
        out += [f"The report's clock power is the power of every cell that passes the clock on from "
                f"{root_names}: {buffers} buffers, {inverters} inverters and {gate_count} clock gates "
                f"(sg13g2_slgcp_1). The clock pins of the flops are counted with the flops, in "
                f"sequential power.", ""]
    listing = run / "power" / "clocks.log"
    if listing.exists():
        listed = {line.split(" ", 2)[2].strip() for line in read_text(listing, "clock listing").splitlines()
                  if line.startswith("GROUP clock ")}
        if listed == clocks:
            out += [f"These are exactly the {len(listed)} cells that the run's clock listing "
                    f"(``power/clocks.log``) names.", ""]
        else:
            out += [f"Note that the run's clock listing (``power/clocks.log``) names {len(listed)} cells, "
                    f"{len(listed - clocks)} of them not found here, and {len(clocks - listed)} cells "
                    f"found here are not in it.", ""]
    else:
        out += ["The run has no clock listing to compare these cells with.", ""]
    if clock_data:
        out += [f"The clock also reaches {len(clock_data)} other cells as data, and these are counted as "
                f"combinational.", ""]
    if unmatched:
        out += [f"Not matched within 1%: {', '.join(unmatched)}.", ""]
    else:
        out += ["Every part matches the report within 1%.", ""]
    if with_setting:
        out += [f"Note that the run was made with the sign-off's macro power setting, which adds "
                f"{milliwatts(setting_sum)} mW to the report's macro power and total but nothing to the power "
                f"table (see Memory power for the sign-off below).", ""]

    rows = []
    for kind, title in KINDS:
        reported = figures[f"{kind}_power_mw"]
        rows.append([title, milliwatts(reported), percent(reported, total), milliwatts(mine[kind]),
                     difference_text(mine[kind] - reported)])
    rows.append(["Total", milliwatts(total), "100.0", milliwatts(mine["total"]), difference_text(mine["total"] - total)])
    out += list_table("Power by kind (mW)", ["Kind", "Report", "Share (%)", "Power table", "Difference"], rows)

    # Memories
    out += section("Memories", "-")
    macro_total = sum(table[name]["total"] for name in memories) * 1e3
    out += [f"The {len(memories)} SRAM macros draw {milliwatts(macro_total)} mW, "
            f"{percent(macro_total, total)}% of the block.", ""]
    rows = [[f"``{name}``", table[name]["cell"], milliwatts(table[name]["internal"] * 1e3),
             milliwatts(table[name]["switching"] * 1e3), milliwatts(table[name]["leakage"] * 1e3),
             milliwatts(table[name]["total"] * 1e3)] for name in memories]
    out += list_table("Memories (mW)", ["Instance", "Cell", "Internal", "Switching", "Leakage", "Total"], rows)

    # Memories by their accesses
    # The report weighs a macro's clock energy by how often each state of the enables holds, taken over all
    # cycles, at every clock edge. Counting the accesses gives the energy of each edge by its own state.
    cycles = figures["workload_ns"] / figures["period_ns"]
    seconds = figures["workload_ns"] * 1e-9
    libraries = {}
    for path in sorted((run / "power").glob("macro*.lib")):
        cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", read_text(path, "memory Liberty"))
        if cell:
            libraries[cell.group(1)] = path
    pins = set()
    for name in memories:
        for pin in ("A_CLK", "A_MEN", "A_REN", "A_WEN", "B_CLK", "B_MEN"):
            if pin.startswith("B") and "_2P_" not in table[name]["cell"]:
                continue
            if pin in ("A_REN", "A_WEN") and "_2P_" in table[name]["cell"]:
                continue
            pins.add(f"{name}.{pin}")
    activity = read_activity(run / "activity" / "activity.tcl", pins)
    rows = []
    counted = 0.0
    counts = {}
    for name in memories:
        cell = table[name]["cell"]
        if cell not in libraries:
            raise BudgetError(f"no Liberty of {cell} in {run / 'power'}")
        energies = clock_pin_energies(libraries[cell], cell)
        if "_2P_" in cell:
            reads = activity[f"{name}.A_MEN"][1] * cycles
            writes = activity[f"{name}.B_MEN"][1] * cycles
            edges_a = activity[f"{name}.A_CLK"][0] / 2 * seconds
            edges_b = activity[f"{name}.B_CLK"][0] / 2 * seconds
            states = energies["A_CLK"], energies["B_CLK"]
            energy = (reads * state_energy(states[0], "A_CLK", "A_MEN & !A_WEN & A_REN")
                      + max(edges_a - reads, 0) * state_energy(states[0], "A_CLK", "!A_MEN & !A_WEN & A_REN")
                      + writes * state_energy(states[1], "B_CLK", "B_MEN & B_WEN & !B_REN")
                      + max(edges_b - writes, 0) * state_energy(states[1], "B_CLK", "!B_MEN & B_WEN & !B_REN"))
            idle = max(edges_a - reads, 0) + max(edges_b - writes, 0)
        else:
            reads = activity[f"{name}.A_REN"][1] * cycles
            writes = activity[f"{name}.A_WEN"][1] * cycles
            accesses = activity[f"{name}.A_MEN"][1] * cycles
            if abs(reads + writes - accesses) > 1.5:
                raise BudgetError(f"{name}: {reads:.0f} reads and {writes:.0f} writes but {accesses:.0f} accesses")
            edges = activity[f"{name}.A_CLK"][0] / 2 * seconds
            states = energies["A_CLK"]
            energy = (reads * state_energy(states, "A_CLK", "A_MEN & !A_WEN & A_REN")
                      + writes * state_energy(states, "A_CLK", "A_MEN & A_WEN & !A_REN")
                      + max(edges - accesses, 0) * state_energy(states, "A_CLK", "!A_MEN & !A_WEN & !A_REN"))
            idle = max(edges - accesses, 0)
        power = energy * 1e-12 / seconds * 1e3
        counted += power
        counts[name] = power
        rows.append([f"``{name}``", f"{reads:.0f}", f"{writes:.0f}", f"{idle:.0f}", milliwatts(power),
                     milliwatts(table[name]["internal"] * 1e3)])
    rows.append(["Total", "", "", "", milliwatts(counted),
                 milliwatts(sum(table[name]["internal"] for name in memories) * 1e3)])
    out += [f"The report weighs each macro clock edge by how often each state of the enables holds over the "
            f"whole run, as if the enables were independent of each other and of the edges. Counting the "
            f"reads, writes and idle edges of the {cycles:.0f} cycles, and giving each the clock-pin energy of "
            f"its state in the "
            f"memory's Liberty, gives the clock-pin power below, beside the report's internal power of the "
            f"macro.", ""]
    out += list_table("Memories by their accesses", ["Instance", "Reads", "Writes", "Idle clock edges",
                                                      "Clock pin, counted (mW)", "Internal, report (mW)"], rows)
    macro_internal = sum(table[name]["internal"] for name in memories) * 1e3
    adjusted = total - setting_sum - macro_internal + counted
    out += [f"The count covers the clock pins only, while the report's macro internal power also holds the "
            f"small internal power of the address and data pins. With the count in place of the report's "
            f"macro internal power, the block draws {milliwatts(adjusted)} mW, "
            f"{adjusted * seconds * 1e6:.2f} nJ over the run, which is therefore a little low if anything.", ""]

    # Memory power for the sign-off
    out += setting_section(table, memories, counts, figures, setting, setting_sum, adjusted)

    # Registers by unit
    units = {}
    copies = {"read": [0, 0.0], "layout": [0, 0.0]}
    for name, flop in flops.items():
        if flop["latch"]:
            continue
        unit = units.setdefault(unit_of(name), {"flops": 0, "gated": 0, "read": 0, "layout": 0, "power": 0.0})
        power = table[name]["total"] * 1e3
        unit["flops"] += 1
        unit["gated"] += flop["gated"]
        unit["power"] += power
        if register_of(name) in READ_WORDS:
            unit["read"] += 1
            copies["read"][0] += 1
            copies["read"][1] += power
        source = COPY.match(name)
        if source:
            if source.group(1) not in flops:
                raise BudgetError(f"{name} looks like a layout copy, but there is no flop {source.group(1)}")
            unit["layout"] += 1
            copies["layout"][0] += 1
            copies["layout"][1] += power
    flop_power = sum(unit["power"] for unit in units.values())
    out += section("Registers by unit", "-")
    out += [f"A flop is counted as gated when its clock pin, traced back through buffers and inverters, "
            f"reaches a clock gate before the clock port. Copies of read words are the registers "
            f"{', '.join(f'``{word}``' for word in READ_WORDS[:-1])} and ``{READ_WORDS[-1]}``, and layout copies are the flops that the "
            f"register cloning added, named after their source with ``_cloneN``. The power is the flops' own, "
            f"clock pins included.", ""]
    rows = [[f"``{unit}``", str(entry["flops"]), str(entry["gated"]), str(entry["read"]), str(entry["layout"]),
             milliwatts(entry["power"]), percent(entry["power"], flop_power)]
            for unit, entry in sorted(units.items(), key=lambda item: -item[1]["power"])]
    rows.append(["Total", str(sum(entry["flops"] for entry in units.values())),
                 str(sum(entry["gated"] for entry in units.values())), str(copies["read"][0]),
                 str(copies["layout"][0]), milliwatts(flop_power), "100.0"])
    out += list_table("Flops by unit", ["Unit", "Flops", "Gated", "Read-word copies", "Layout copies",
                                        "Power (mW)", "Share of flops (%)"], rows)
    out += [f"The read-word copies draw {milliwatts(copies['read'][1])} mW and the layout copies "
            f"{milliwatts(copies['layout'][1])} mW.", ""]

    latches = sorted(name for name, flop in flops.items() if flop["latch"])
    if latches:
        rows = [[f"``{name}``", flops[name]["cell"], "yes" if flops[name]["gated"] else "no",
                 milliwatts(table[name]["total"] * 1e3)] for name in latches]
        out += list_table("Latches", ["Instance", "Cell", "Gated", "Power (mW)"], rows)
    else:
        out += ["The netlist contains no latches (sg13g2_dl cells, lockup latches included) apart from "
                "those inside the clock gates.", ""]

    # Energy per line
    energy = figures["workload_energy_nj"]
    out += section("Energy per line", "-")
    out += [f"The power is averaged over the whole ``{lines_info['test']}`` run, from "
            f"{lines_info['start']:.2f} to {lines_info['end']:.2f} ns ({lines_info['cycles']} clock cycles). "
            f"The lines are the header beats in the test's case files "
            f"(``{lines_info['case'].name}.in.hex`` and ``.out.hex``), whose word counts match the "
            f"{lines_info['input_beats']} input and {lines_info['output_beats']} output beats of the "
            f"simulation log. Note that the window also holds the reset, {lines_info['configuration']} "
            f"configuration beats and the pipeline's fill and drain, so these figures are not the cost of "
            f"a line in a long stream.", ""]
    rows = [
        ["Window", f"{lines_info['end'] - lines_info['start']:.2f} ns"],
        ["Workload energy", f"{energy:.2f} nJ"],
        ["Lines accepted at the input", str(lines_info["lines_in"])],
        ["Lines delivered at the output", str(lines_info["lines_out"])],
        ["Energy per accepted line", f"{energy / lines_info['lines_in']:.2f} nJ"],
        ["Energy per delivered line", f"{energy / lines_info['lines_out']:.2f} nJ"],
    ]
    out += list_table("Energy per line", ["Quantity", "Value"], rows)
    wrapped = []
    for line in out:
        if len(line) > 100 and not line.startswith((" ", "..")):
            wrapped += textwrap.wrap(line, 100, break_on_hyphens=False)
        else:
            wrapped.append(line)
    return "\n".join(wrapped)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()
    try:
        text = budget(arguments.run.resolve(), arguments.netlist.resolve(), arguments.label)
    except BudgetError as error:
        print(f"power_budget: error: {error}", file=sys.stderr)
        return 1
    arguments.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
