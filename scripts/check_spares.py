#!/usr/bin/env python3
"""Spare cells of the final layout: present and fixed as listed, tied and open unless an ECO used them, and within
reach of every row."""

import argparse
import fnmatch
import re
import sys

import numpy

from layout_files import (DEF_ORIENTS, ReadError, def_components, def_connections, def_rows, def_section,
                          def_statements, def_units, read_lef_pins, read_lef_sizes, read_tcl_settings)

TIES = {"tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi", "tiegate": "sg13g2_tielo"}
TIE_CELLS = {"sg13g2_tielo", "sg13g2_tiehi"}
FLOP = "flop"
FLOP_TIED = ("D", "RESET_B")
FLOP_CONNECTED = ("CLK", "SCE", "SCD")
FLOP_CHAIN = "Q"
SAMPLE_SITES = 10
NAME = re.compile(r"(?P<cluster>.*_c\d+)_(?P<kind>[a-z]+?)(?P<number>\d*)")


class Check:
    def __init__(self):
        self.faults = []

    def fault(self, items, text, limit=6):
        """One line per kind of fault, with the count and the first few."""
        if items:
            shown = ", ".join(items[:limit]) + (", ..." if len(items) > limit else "")
            self.faults.append(f"FAIL  spares: {len(items)} {text} ({shown})")


# settings and list

def read_settings(path):
    values = read_tcl_settings(path, ["spare_reach", "spare_pattern", "spare_kinds"])
    try:
        reach = float(values["spare_reach"])
    except ValueError:
        raise ReadError(f"{path}: spare_reach '{values['spare_reach']}' is no number")
    fields = values["spare_kinds"].split()
    if not fields or len(fields) % 3:
        raise ReadError(f"{path}: spare_kinds is not a list of kind, cell and count")
    kinds = {}
    for kind, cell, count in zip(fields[0::3], fields[1::3], fields[2::3]):
        if not count.isdigit() or int(count) < 1 or kind in kinds or kind in TIES:
            raise ReadError(f"{path}: cannot read spare kind '{kind} {cell} {count}'")
        kinds[kind] = (cell, int(count))
    if FLOP not in kinds:
        raise ReadError(f"{path}: spare_kinds has no {FLOP}")
    return reach, values["spare_pattern"], kinds


def read_list(path):
    """{instance: (cell, kind, x, y, orient, ties)} of the spare stage's list, in microns."""
    rows = {}
    for number, line in enumerate(open(path), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] in rows:
            raise ReadError(f"{path}, line {number}: {fields[0]} is listed twice")
        # The stage writes the database's names of orientations (R0, MX), and the DEF has its own (N, FS).
        try:
            name, cell, kind, x, y, orient, ties = fields
            rows[name] = (cell, kind, float(x), float(y), DEF_ORIENTS.get(orient, orient),
                          [] if ties == "-" else ties.split(","))
        except ValueError:
            raise ReadError(f"{path}, line {number}: cannot read '{line.strip()}'")
    if not rows:
        raise ReadError(f"{path}: no spares listed")
    return rows


def read_used(path):
    """{instance: (cell, kind, function, {pin: net})} of an ECO's record of used spares."""
    used = {}
    for number, line in enumerate(open(path), start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 5:
            raise ReadError(f"{path}, line {number}: cannot read '{line.strip()}'")
        name, cell, kind, function = fields[:4]
        if name in used:
            raise ReadError(f"{path}, line {number}: {name} is recorded twice")
        connections = {}
        for token in fields[4:]:
            pin, equals, net = token.partition("=")
            if not equals or not pin or not net or pin in connections:
                raise ReadError(f"{path}, line {number}: cannot read the connection '{token}'")
            connections[pin] = net
        used[name] = (cell, kind, function, connections)
    return used


def renamed_spares(used):
    """{new name: spare name} of used spares that an ECO renamed after the register they became, taken out of the
    record's connections."""
    aliases = {}
    for name, (cell, kind, function, connections) in used.items():
        if "renamed" in connections:
            aliases[connections.pop("renamed")] = name
    return aliases


def spare_names(components, nets, aliases):
    """Components and net pins with each renamed spare under its spare name again."""
    if not aliases:
        return components, nets
    missing = sorted(set(aliases) - set(components))
    if missing:
        raise ReadError(f"renamed spares missing from COMPONENTS: {', '.join(missing)}")
    components = {aliases.get(name, name): place for name, place in components.items()}
    nets = {net: [(aliases.get(instance, instance), pin) for instance, pin in pins] for net, pins in nets.items()}
    return components, nets


# standard-cell area

def full_blockages(text):
    """Boxes of the placement blockages without PARTIAL or SOFT, in database units."""
    section = def_section(text, "BLOCKAGES")
    if section is None:
        raise ReadError("DEF: no BLOCKAGES section")
    boxes = []
    for statement in def_statements(section):
        if not statement.startswith("- PLACEMENT"):
            continue
        rectangles = re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not rectangles or "POLYGON" in statement:
            raise ReadError(f"DEF: cannot read blockage '{statement}'")
        if re.search(r"\+\s*(PARTIAL|SOFT)\b", statement):
            continue
        for box in rectangles:
            left, bottom, right, top = map(int, box)
            boxes.append((min(left, right), min(bottom, top), max(left, right), max(bottom, top)))
    return boxes


def row_segments(rows, sites, blockages, units):
    """(left, right, y, height, site width) of every row less the full blockages, in microns."""
    segments = []
    for name, site, x, y, orient, columns, count, step_x, step_y in rows:
        if site not in sites:
            raise ReadError(f"DEF: row {name} is of site {site}, which the LEF lacks")
        width, height = sites[site]
        if count != 1:
            raise ReadError(f"DEF: row {name} is {count} rows high")
        pieces = [(x / units, (x + columns * step_x) / units if step_x else x / units + width)]
        for left, bottom, right, top in blockages:
            if bottom / units >= y / units + height or top / units <= y / units:
                continue
            cut = []
            for start, end in pieces:
                if right / units <= start or left / units >= end:
                    cut.append((start, end))
                    continue
                if left / units > start:
                    cut.append((start, left / units))
                if right / units < end:
                    cut.append((right / units, end))
            pieces = cut
        segments += [(start, end, y / units, height, step_x / units or width) for start, end in pieces]
    return segments


def sample_points(segments):
    points = []
    for left, right, y, height, step in segments:
        xs = numpy.arange(left, right - 1e-6, SAMPLE_SITES * step)
        points.append(numpy.column_stack([xs, numpy.full(len(xs), y + height / 2)]))
    if not points:
        raise ReadError("DEF: no row segment outside the full blockages")
    return numpy.concatenate(points)


def nearest(points, centres):
    """Distance from every point to the nearest centre."""
    best = numpy.empty(len(points))
    for start in range(0, len(points), 4096):
        dx = points[start:start + 4096, 0, None] - centres[None, :, 0]
        dy = points[start:start + 4096, 1, None] - centres[None, :, 1]
        best[start:start + 4096] = numpy.sqrt((dx * dx + dy * dy).min(axis=1))
    return best


# checks

def check_placement(check, listed, components, pattern, kinds, units, used):
    missing, wrong_cell, not_fixed, moved, disagree = [], [], [], [], []
    used_missing, used_wrong_cell, used_not_fixed, used_moved = [], [], [], []
    for name, (cell, kind, x, y, orient, ties) in sorted(listed.items()):
        named = NAME.fullmatch(name)
        expected = TIES.get(kind) or kinds.get(kind, (None,))[0]
        if not fnmatch.fnmatchcase(name, pattern) or not named or named["kind"] != kind or cell != expected:
            disagree.append(name)
        if name not in components:
            (used_missing if name in used else missing).append(name)
            continue
        placed_cell, status, placed_x, placed_y, placed_orient = components[name]
        if placed_cell != cell:
            (used_wrong_cell if name in used else wrong_cell).append(f"{name} is {placed_cell}")
        if status != "FIXED":
            (used_not_fixed if name in used else not_fixed).append(f"{name} {status}")
        if placed_x is not None and (placed_x, placed_y, placed_orient) != (round(x * units), round(y * units), orient):
            (used_moved if name in used else moved).append(
                f"{name} at ({placed_x / units:.2f}, {placed_y / units:.2f}) {placed_orient}")
    unlisted = sorted(name for name in components if fnmatch.fnmatchcase(name, pattern) and name not in listed)
    check.fault(missing, "listed cells missing from COMPONENTS")
    check.fault(wrong_cell, "listed cells of another cell")
    check.fault(not_fixed, "cells not FIXED")
    check.fault(moved, "cells away from their listed place or orientation")
    check.fault(unlisted, f"components matching {pattern} that the list lacks")
    check.fault(disagree, "list rows whose name, kind and cell disagree with spare_kinds")
    check.fault(used_missing, "used spares missing from COMPONENTS")
    check.fault(used_wrong_cell, "used spares of another cell")
    check.fault(used_not_fixed, "used spares not FIXED")
    check.fault(used_moved, "used spares away from their listed place or orientation")


def check_record(check, used, listed, pins):
    """Every recorded spare is a listed spare cell of the same cell and kind, on pins that its cell has."""
    unknown, disagree, no_pin = [], [], []
    for name, (cell, kind, function, connections) in sorted(used.items()):
        if name not in listed or listed[name][1] in TIES:
            unknown.append(name)
            continue
        if (cell, kind) != listed[name][:2]:
            disagree.append(f"{name} {cell} {kind}")
        no_pin += [f"{name}/{pin}" for pin in connections if pin not in pins.get(listed[name][0], {})]
    check.fault(unknown, "used spares that the spare list lacks")
    check.fault(disagree, "used spares whose cell or kind differs from the spare list")
    check.fault(no_pin, "used spare pins that the cell lacks")


def spares_by_kind(components, pattern, kinds):
    """{name: (cluster, kind)} of the components that match the pattern and carry a known kind in their name."""
    spares = {}
    for name, (cell, *_) in components.items():
        named = fnmatch.fnmatchcase(name, pattern) and NAME.fullmatch(name)
        if named and (named["kind"] in kinds or named["kind"] in TIES):
            spares[name] = (named["cluster"], named["kind"])
    return spares


def check_clusters(check, listed, components, spares, pattern, kinds):
    clusters = {}
    for name in listed:
        named = NAME.fullmatch(name)
        if named:
            clusters.setdefault(named["cluster"], {})
    unnamed = []
    for name, (cell, *_) in components.items():
        if not fnmatch.fnmatchcase(name, pattern):
            continue
        if name not in spares:
            unnamed.append(name)
            continue
        cluster, kind = spares[name]
        expected = TIES.get(kind) or kinds[kind][0]
        counts = clusters.setdefault(cluster, {})
        counts[kind] = counts.get(kind, 0) + (cell == expected)
    wanted = {kind: count for kind, (cell, count) in kinds.items()} | {kind: 1 for kind in TIES}
    incomplete = []
    for cluster, counts in sorted(clusters.items()):
        wrong = [f"{kind} {counts.get(kind, 0)} of {count}" for kind, count in wanted.items() if counts.get(kind, 0) != count]
        if not any(counts.values()):
            incomplete.append(f"{cluster}: none")
        elif wrong:
            incomplete.append(f"{cluster}: {', '.join(wrong)}")
    check.fault(unnamed, f"components matching {pattern} without a cluster and kind in their name")
    check.fault(incomplete, "clusters without the kinds and counts of spare_kinds and their three tie cells")
    return clusters


def check_connections(check, listed, components, spares, nets, pins, used):
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in spares:
                net_of[(instance, pin)] = net

    tie_nets = {}
    for name, (cluster, kind) in spares.items():
        if components[name][0] not in TIE_CELLS:
            continue
        for pin, (direction, use) in pins[components[name][0]].items():
            if direction == "OUTPUT" and (name, pin) in net_of:
                tie_nets.setdefault(net_of[(name, pin)], []).append(name)

    untied, other_tie, open_outputs, unconnected, no_chain = [], [], [], [], []
    miswired, on_tie, unrecorded = [], [], []
    for name, (cluster, kind) in sorted(spares.items()):
        if kind in TIES:
            continue
        cell = components[name][0]
        if cell not in pins:
            raise ReadError(f"the LEF has no {cell}")

        # used spare, connected as recorded
        if used and name in used:
            for pin, net in sorted(used[name][3].items()):
                if net_of.get((name, pin)) != net:
                    miswired.append(f"{name}/{pin} on {net_of.get((name, pin), 'no net')}, recorded {net}")
            on_tie += [f"{name}/{pin} on {net_of[(name, pin)]}" for pin in pins[cell]
                       if net_of.get((name, pin)) in tie_nets]
            continue

        inputs = [pin for pin, (direction, use) in pins[cell].items() if direction == "INPUT" and use in ("SIGNAL", "")]
        outputs = [pin for pin, (direction, use) in pins[cell].items() if direction == "OUTPUT"]
        tied = [pin for pin in inputs if kind != FLOP or pin in FLOP_TIED]
        if kind == FLOP and set(FLOP_TIED + FLOP_CONNECTED + (FLOP_CHAIN,)) - set(pins[cell]):
            raise ReadError(f"{cell} lacks a pin of {', '.join(FLOP_TIED + FLOP_CONNECTED + (FLOP_CHAIN,))}")
        for pin in tied:
            net = net_of.get((name, pin))
            if net not in tie_nets:
                untied.append(f"{name}/{pin}")
            elif name in listed and not set(tie_nets[net]) & set(listed[name][5]):
                other_tie.append(f"{name}/{pin} by {tie_nets[net][0]}")
        on_logic = [pin for pin in tied if (name, pin) in net_of and net_of[(name, pin)] not in tie_nets]
        if kind != FLOP:
            on_logic += [pin for pin in outputs if (name, pin) in net_of]
        if used is not None and on_logic:
            unrecorded.append(" ".join([name] + [f"{pin}={net_of[(name, pin)]}" for pin in on_logic]))
        if kind != FLOP:
            open_outputs += [f"{name}/{pin} on {net_of[(name, pin)]}" for pin in outputs if (name, pin) in net_of]
            continue
        for pin in FLOP_CONNECTED:
            if len(nets.get(net_of.get((name, pin)), [])) < 2:
                unconnected.append(f"{name}/{pin}")
        if len(nets.get(net_of.get((name, FLOP_CHAIN)), [])) < 2:
            no_chain.append(f"{name}/{FLOP_CHAIN}")

    # Whatever else a tie net reaches, a port, an output or a cell of the design, would hang on a spare's constant.
    stray = []
    for net, ties in sorted(tie_nets.items()):
        for instance, pin in nets[net]:
            if (instance in ties and len(ties) == 1) or (used and instance in used):
                continue
            cell = components.get(instance, (None,))[0]
            spare_input = (instance in spares and spares[instance][1] not in TIES
                           and pins.get(cell, {}).get(pin, ("",))[0] == "INPUT")
            if not spare_input:
                stray.append(f"{net} reaches {instance}/{pin}")

    check.fault(untied, "spare inputs not on a net driven by a spare tie cell")
    check.fault(other_tie, "spare inputs tied by another tie cell than the list names")
    check.fault(stray, "connections of tie nets to other than spare inputs")
    check.fault(open_outputs, "spare gate outputs on a net")
    check.fault(unconnected, f"spare flop pins of {', '.join(FLOP_CONNECTED)} unconnected")
    check.fault(no_chain, f"spare flop outputs {FLOP_CHAIN} that drive no net")
    check.fault(miswired, "used spare pins not on the net that the record gives")
    check.fault(on_tie, "used spare pins on a tie net")
    check.fault(unrecorded, "spares on logic nets that the record of used spares lacks")


def check_reach(check, points, components, spares, kinds, sizes, units, reach):
    worst = {}
    over = []
    for kind in kinds:
        names = [name for name, (cluster, named_kind) in spares.items() if named_kind == kind]
        centres = []
        for name in names:
            cell, status, x, y, orient = components[name]
            if x is None:
                continue
            width, height = sizes[cell][:2]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            centres.append((x / units + width / 2, y / units + height / 2))
        if not centres:
            worst[kind] = (len(centres), numpy.inf, None)
            over.append(f"{kind} has no placed cell")
            continue
        distances = nearest(points, numpy.array(centres))
        index = int(distances.argmax())
        worst[kind] = (len(centres), float(distances[index]), tuple(points[index]))
        if distances[index] > reach:
            far = int((distances > reach).sum())
            over.append(f"{kind} at {far} points, worst {distances[index]:.1f} um at ({points[index][0]:.2f}, {points[index][1]:.2f})")
    check.fault(over, f"kinds farther than {reach:.1f} um (spare_reach) from some row position", limit=len(over))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for sizes, sites and pin directions")
    parser.add_argument("--list", dest="spare_list", required=True, help="spare list of the spare stage")
    parser.add_argument("--settings", required=True, help="flow settings with spare_reach, spare_pattern and spare_kinds")
    parser.add_argument("--used", metavar="FILE", help="an ECO's record of the spares it used and their connections")
    arguments = parser.parse_args()

    check = Check()
    try:
        reach, pattern, kinds = read_settings(arguments.settings)
        listed = read_list(arguments.spare_list)
        used = read_used(arguments.used) if arguments.used else None
        sizes, sites = read_lef_sizes(arguments.lef)
        pins = read_lef_pins(arguments.lef)
        text = open(arguments.layout).read()
        units = def_units(text)
        sections = {name: def_section(text, name) for name in ("COMPONENTS", "NETS")}
        for name, section in sections.items():
            if section is None:
                raise ReadError(f"{arguments.layout}: no {name} section")
        rows = def_rows(text[:text.find("\nCOMPONENTS ")])
        if not rows:
            raise ReadError(f"{arguments.layout}: no rows")
        points = sample_points(row_segments(rows, sites, full_blockages(text), units))
        components = def_components(sections["COMPONENTS"])
        nets = def_connections(sections["NETS"])
        components, nets = spare_names(components, nets, renamed_spares(used) if used else {})
        del text

        spares = spares_by_kind(components, pattern, kinds)
        unknown = sorted({components[name][0] for name in spares} - (set(sizes) & set(pins)))
        if unknown:
            raise ReadError(f"the LEF has no {', '.join(unknown)}")
        check_placement(check, listed, components, pattern, kinds, units, used or {})
        if used is not None:
            check_record(check, used, listed, pins)
        clusters = check_clusters(check, listed, components, spares, pattern, kinds)
        check_connections(check, listed, components, spares, nets, pins, used)

        # The reach judges the spares as placed, which an ECO leaves alone. A used spare is logic now, so the
        # free spares' reach is given as well, unjudged, for the next change.
        worst = check_reach(check, points, components, spares, kinds, sizes, units, reach)
        free_worst = None
        if used:
            free = {name: spare for name, spare in spares.items() if name not in used}
            free_worst = check_reach(Check(), points, components, free, kinds, sizes, units, reach)
    except (OSError, ReadError, ValueError, KeyError) as error:
        print(f"FAIL  spares: cannot read the inputs: {error}")
        print("SPARES FAIL")
        return 1

    spare_cells = sum(1 for cluster, kind in spares.values() if kind not in TIES)
    present = sum(1 for counts in clusters.values() if any(counts.values()))
    listed_cells = sum(1 for row in listed.values() if row[1] not in TIES)
    print(f"spare list {arguments.spare_list}: {listed_cells} spare cells and {len(listed) - listed_cells} tie cells")
    print(f"DEF {arguments.layout}: {spare_cells} spare cells and {len(spares) - spare_cells} tie cells in {present} clusters")
    if used is not None:
        print(f"used spares {arguments.used}: {len(used)} recorded")
    print(f"reach over {len(points)} row positions, every {SAMPLE_SITES} sites, limit {reach:.1f} um (spare_reach)")
    if free_worst:
        print("reach of the free spares, not judged: " + ", ".join(
            f"{kind} {distance:.1f} um" for kind, (_, distance, _) in free_worst.items()))
    print(f"  {'kind':<6} {'cells':>5} {'worst um':>9}  at")
    for kind, (count, distance, point) in worst.items():
        where = f"({point[0]:.2f}, {point[1]:.2f})" if point else "-"
        print(f"  {kind:<6} {count:>5} {distance:>9.1f}  {where}")
    print()
    reaches = ", ".join(f"{kind} {distance:.1f} um at ({point[0]:.2f}, {point[1]:.2f})" if point else f"{kind} none"
                        for kind, (count, distance, point) in worst.items())
    if check.faults:
        for line in check.faults:
            print(line)
        print(f"spares: {spare_cells} cells in {present} of {len(clusters)} clusters, faults of {len(check.faults)} kind{'s' if len(check.faults) > 1 else ''}; worst reach {reaches}")
        print("SPARES FAIL")
        return 1
    if used is None:
        print(f"spares: {spare_cells} cells in {present} clusters present, fixed, tied and open; worst reach {reaches}")
    else:
        print(f"spares: {spare_cells - len(used)} cells in {present} clusters present, fixed, tied and open, "
              f"{len(used)} used as recorded ({', '.join(sorted(used)) or 'none'}); worst reach {reaches}")
    print("SPARES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
