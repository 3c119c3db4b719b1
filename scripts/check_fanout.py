#!/usr/bin/env python3
"""Sinks of each flop output of a gate-level netlist, counted through buffers and inverters."""

import argparse
import sys
from collections import Counter, defaultdict

from layout_files import ReadError, is_buffer, read_liberty, read_verilog

SHOWN = 10
COLUMNS = ("flop", "clock gate", "memory", "logic", "port")


class Nets:
    """Nets joined by assign statements."""

    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def cell_kinds(cells):
    kinds = {}
    for name, cell in cells.items():
        outputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "output"]
        if not outputs and not cell["sequential"]:
            kinds[name] = "none"
        else:
            kinds[name] = is_buffer(cell) or {"flop": "flop", "clock gate": "clock gate"}.get(cell["sequential"], "logic")
    return kinds


def build_graph(module, cells, kinds, macros):
    """Loads of every net as (instance, pin, kind), the output nets of each instance, and the flops."""
    nets = Nets()
    for left, right in module.assigns:
        if left is not None and right is not None:
            nets.join(left, right)

    loads = defaultdict(list)
    driven = defaultdict(dict)
    flops = []
    unknown = set()
    for cell, instance, connections in module.instances:
        if cell in macros:
            for pin, bits in connections.items():
                for position, net in enumerate(bits):
                    if net is not None:
                        name = f"{pin}[{len(bits) - 1 - position}]" if len(bits) > 1 else pin
                        loads[nets.find(net)].append((instance, name, "memory"))
            continue
        if cell not in cells:
            unknown.add(cell)
            continue
        pins = cells[cell]["pins"]
        for pin, bits in connections.items():
            if pin not in pins:
                raise ReadError(f"{instance} ({cell}) has no pin {pin} in the Liberty")
            if len(bits) != 1 or bits[0] is None:
                continue
            net = nets.find(bits[0])
            if pins[pin][0] == "output":
                driven[instance][pin] = net
            else:
                loads[net].append((instance, pin, kinds[cell]))
        if kinds[cell] == "flop":
            flops.append((instance, cell))
    if unknown:
        raise ReadError(f"cells that are neither in the Liberty nor memories: {', '.join(sorted(unknown))}")

    for port, direction in module.ports.items():
        if direction != "output":
            continue
        width = module.widths.get(port)
        bits = [port] if width is None else [f"{port}[{bit}]" for bit in range(min(width), max(width) + 1)]
        for bit in bits:
            loads[nets.find(bit)].append(("", bit, "port"))
    return loads, driven, flops


def count_sinks(net, loads, driven):
    """Sinks by kind below one net, the buffers and inverters passed, and the deepest of them."""
    sinks = Counter()
    buffers = deepest = 0
    stack, seen = [(net, 0)], {net}
    while stack:
        current, level = stack.pop()
        for instance, pin, kind in loads.get(current, ()):
            # Antenna diodes and bus holders have no output, so they load the net but are no sinks.
            if kind == "none":
                continue
            if kind not in ("buffer", "inverter"):
                sinks[kind] += 1
                continue
            buffers += 1
            deepest = max(deepest, level + 1)
            for following in driven[instance].values():
                if following not in seen:
                    seen.add(following)
                    stack.append((following, level + 1))
    return sinks, buffers, deepest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], help="memory cell, whose pins are sinks")
    parser.add_argument("--limit", type=int, default=24)
    parser.add_argument("--report", help="table of every flop output, worst first")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        kinds = cell_kinds(cells)
        module, _ = read_verilog(arguments.netlist, arguments.top)
        loads, driven, flops = build_graph(module, cells, kinds, set(arguments.macro))
    except (OSError, ReadError, ValueError, IndexError) as error:
        print(f"FAIL  fanout: cannot read the inputs: {error}")
        return 1
    if not flops:
        print(f"FAIL  fanout: no flops in {arguments.netlist}")
        return 1

    rows = []
    for instance, _ in flops:
        for pin, net in driven[instance].items():
            sinks, buffers, deepest = count_sinks(net, loads, driven)
            rows.append((sum(sinks.values()), sinks, buffers, deepest, f"{instance}/{pin}"))
    rows.sort(key=lambda row: (-row[0], row[4]))
    over = [row for row in rows if row[0] > arguments.limit]

    print(f"fanout of {len(rows)} outputs of {len(flops)} flops in {arguments.netlist}, "
          f"through buffers and inverters, at most {arguments.limit} sinks")
    print()
    print(f"{'Sinks':>6} {'Flops':>6} {'Gates':>6} {'Memory':>6} {'Logic':>6} {'Ports':>6} {'Buffers':>8} {'Levels':>7}  Driver")
    for total, sinks, buffers, deepest, driver in rows[:SHOWN]:
        counts = " ".join(f"{sinks[kind]:>6}" for kind in COLUMNS)
        mark = "  over" if total > arguments.limit else ""
        print(f"{total:>6} {counts} {buffers:>8} {deepest:>7}  {driver}{mark}")
    if len(over) > SHOWN:
        print(f"{'':>6} and {len(over) - SHOWN} more over the limit")
    print()
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("sinks\t" + "\t".join(COLUMNS) + "\tbuffers\tlevels\tdriver\n")
            for total, sinks, buffers, deepest, driver in rows:
                stream.write("\t".join(map(str, [total, *(sinks[kind] for kind in COLUMNS), buffers, deepest, driver])) + "\n")
    if over:
        print(f"FAIL  fanout: {len(over)} flop outputs drive more than {arguments.limit} sinks, the worst {over[0][0]} ({over[0][4]})")
        return 1
    print(f"fanout: passed, the worst flop output drives {rows[0][0]} sinks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
