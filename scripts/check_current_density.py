#!/usr/bin/env python3
"""Current in every supply wire and via against the technology LEF's DC current density."""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

from layout_files import ReadError, def_section, def_statements, def_units

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TILE = 10.0
TOLERANCE = 0.01


def read_technology(path):
    """Layers in order with type, minimum width and current limit, and the cuts of each LEF via."""
    text = open(path).read()
    layers = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        limit = None
        for line in re.findall(r"^\s*DCCURRENTDENSITY\b[^;]*;?", body, re.M):
            match = re.fullmatch(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;?\s*", line)
            if not match:
                raise ReadError(f"{path}: cannot read '{line.strip()}' of {name}")
            limit = float(match.group(1))
        layers.append({"name": name, "kind": kind.group(1), "width": float(width.group(1)) if width else None, "limit": limit})
    if not any(layer["limit"] for layer in layers):
        raise ReadError(f"{path}: no DCCURRENTDENSITY")

    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M | re.I):
        vias[name] = _via_from_rects(body, layers)
    return layers, vias


def _via_from_rects(body, layers):
    cut_names = {layer["name"] for layer in layers if layer["kind"] == "CUT"}
    cut, cuts, box = None, 0, None
    current = None
    for line in body.splitlines():
        layer = re.match(r"\s*LAYER\s+(\S+)", line, re.I)
        if layer:
            current = layer.group(1)
            continue
        rect = re.match(r"\s*RECT\s+(?:\+\s*MASK\s+\d+\s+)?\(?\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)?\s*\(?\s*(-?[\d.]+)\s+(-?[\d.]+)", line, re.I)
        if rect and current:
            x1, y1, x2, y2 = map(float, rect.groups())
            if current in cut_names:
                cut, cuts = current, cuts + 1
            else:
                box = _grow(box, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return {"cut": cut, "cuts": cuts, "box": box}


def _grow(box, other):
    if box is None:
        return other
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


def read_supply_pins(paths):
    """{cell: (width, height, {pin: {layer: [box]}})} of the supply pins in cell and memory LEFs."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise ReadError(f"{path}: {name} has no SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                if not re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                shapes, layer = defaultdict(list), None
                for line in pin_body.splitlines():
                    found = re.match(r"\s*LAYER\s+(\S+)", line)
                    if found:
                        layer = found.group(1)
                        continue
                    rect = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
                    polygon = re.match(r"\s*POLYGON\s+([-\d.\s]+)", line)
                    if rect and layer:
                        x1, y1, x2, y2 = map(float, rect.groups())
                        shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    elif polygon and layer:
                        values = list(map(float, polygon.group(1).split()))
                        shapes[layer].append((min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
                pins[pin] = shapes
            cells[name] = (float(size.group(1)), float(size.group(2)), pins)
    return cells


def _orient(box, orient, width, height):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    moved = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (height - y, width - x), "FE": lambda x, y: (y, x),
    }[orient]
    points = [moved(x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


def place_supply_pins(text, units, cells, connections):
    """Supply pin shapes of every placed component, as {net: {layer: [box]}} in microns."""
    section = def_section(text, "COMPONENTS")
    if section is None:
        raise ReadError("DEF: no COMPONENTS")
    shapes = defaultdict(lambda: defaultdict(list))
    for item in def_statements(section):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item, re.S)
        if not match:
            continue
        instance, cell, x, y, orient = match.groups()
        if cell not in cells:
            raise ReadError(f"DEF: cell {cell} of {instance} is in no LEF")
        width, height, pins = cells[cell]
        for pin, layers in pins.items():
            net = connections.get((instance, pin)) or connections.get(("*", pin))
            if net is None:
                continue
            for layer, boxes in layers.items():
                for box in boxes:
                    x1, y1, x2, y2 = _orient(box, orient, width, height)
                    shapes[net][layer].append((x1 + int(x) / units, y1 + int(y) / units, x2 + int(x) / units, y2 + int(y) / units))
    return shapes


def read_def_vias(text, units, layers):
    """Vias of the DEF's VIAS section, with their cut layer, number of cuts and outline in microns."""
    vias = {}
    section = def_section(text, "VIAS") or ""
    for item in def_statements(section):
        name = re.match(r"-\s+(\S+)", item).group(1)
        rule = re.search(r"\+\s*VIARULE\s+\S+", item)
        if rule:
            size = list(map(int, re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", item).groups()))
            bottom, cut, top = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", item).groups()
            spacing = list(map(int, re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", item).groups()))
            enclosure = list(map(int, re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", item).groups()))
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", item)
            rows, columns = map(int, rowcol.groups()) if rowcol else (1, 1)
            width = columns * size[0] + (columns - 1) * spacing[0]
            height = rows * size[1] + (rows - 1) * spacing[1]
            half_x = width / 2 + max(enclosure[0], enclosure[2])
            half_y = height / 2 + max(enclosure[1], enclosure[3])
            vias[name] = {"cut": cut, "cuts": rows * columns, "box": (-half_x / units, -half_y / units, half_x / units, half_y / units)}
        else:
            body = "\n".join(re.sub(r"\+\s*(RECT|POLYGON)\s+(\S+)", r"\nLAYER \2\n\1", item).splitlines())
            body = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", lambda match: f"{int(match.group(1)) / units} {int(match.group(2)) / units}", body)
            vias[name] = _via_from_rects(body, layers)
    return vias


def read_supplies(path, via_types, cells):
    """Wires, pin shapes and vias of each supply net in the DEF, in microns."""
    text = open(path).read()
    units = def_units(text)
    section = def_section(text, "SPECIALNETS")
    if section is None:
        raise ReadError(f"{path}: no SPECIALNETS")
    nets, connections = {}, {}
    for item in def_statements(section):
        header = re.match(r"-\s+(\S+)", item)
        use = re.search(r"\+\s*USE\s+(\w+)", item)
        if not header or not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0]):
            connections[(instance, pin)] = header.group(1)
        wires, vias = defaultdict(list), []
        for piece in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)|\bNEW\b", item)[1:]:
            match = re.match(r"\s*(\S+)\s+(\d+)(.*)", piece, re.S)
            if not match:
                raise ReadError(f"{path}: cannot read the wiring '{piece.strip()[:60]}' of {header.group(1)}")
            layer, width, rest = match.group(1), int(match.group(2)) / units, match.group(3)
            points, last = [], None
            for token in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)|([A-Za-z_]\w*)", rest):
                x, y, word = token
                if word:
                    if word in via_types and last is not None:
                        vias.append((word, last))
                    continue
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                last = (x, y)
                points.append(last)
            for first, second in zip(points, points[1:]):
                half = width / 2
                wires[layer].append((min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                                     max(first[0], second[0]) + half, max(first[1], second[1]) + half))
        nets[header.group(1)] = {"wires": wires, "vias": vias}
    if not nets:
        raise ReadError(f"{path}: no supply nets")
    for net, layers in place_supply_pins(text, units, cells, connections).items():
        if net in nets:
            for layer, boxes in layers.items():
                nets[net]["wires"][layer] += boxes
    return nets


class Tiles:
    """Boxes by 10 um tile, for finding the wire under a segment."""

    def __init__(self, boxes):
        self.boxes = boxes
        self.tiles = defaultdict(list)
        for index, box in enumerate(boxes):
            for column in range(math.floor(box[0] / TILE), math.floor(box[2] / TILE) + 1):
                for row in range(math.floor(box[1] / TILE), math.floor(box[3] / TILE) + 1):
                    self.tiles[(column, row)].append(index)

    def holding(self, *points):
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        for index in self.tiles.get((math.floor(x / TILE), math.floor(y / TILE)), ()):
            box = self.boxes[index]
            if all(box[0] - TOLERANCE <= px <= box[2] + TOLERANCE and box[1] - TOLERANCE <= py <= box[3] + TOLERANCE for px, py in points):
                yield box


def read_currents(path):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise ReadError(f"{path}: no column {', '.join(missing)} in '{','.join(header)}'")
        places = [header.index(name) for name in COLUMNS]
        rows = []
        for number, fields in enumerate(reader, start=2):
            try:
                values = [fields[place].strip() for place in places]
                rows.append((values[0], float(values[1]), float(values[2]), values[3], float(values[4]), float(values[5]), float(values[6])))
            except (IndexError, ValueError):
                raise ReadError(f"{path} line {number}: cannot read '{','.join(fields)}'")
    if not rows:
        raise ReadError(f"{path}: no segments")
    return rows


def wire_width(tiles, first, second):
    """Width of the metal under a segment: the widest shape along it, else the narrower of its two ends."""
    if tiles is None:
        return None
    horizontal = abs(second[1] - first[1]) <= TOLERANCE
    vertical = abs(second[0] - first[0]) <= TOLERANCE
    if horizontal != vertical:
        across = [box[3] - box[1] if horizontal else box[2] - box[0] for box in tiles.holding(first, second)]
        if across:
            return max(across)
    ends = []
    for point in (first, second):
        widths = [min(box[2] - box[0], box[3] - box[1]) for box in tiles.holding(point)]
        if not widths:
            return None
        ends.append(max(widths))
    return min(ends)


def judge(net, rows, supply, layers, via_types):
    """{layer: worst (share of the limit, value, limit, unit, where)} and counts of estimated widths and cuts."""
    order = [layer["name"] for layer in layers]
    by_name = {layer["name"]: layer for layer in layers}
    wires = {layer: Tiles(boxes) for layer, boxes in supply["wires"].items()}
    vias = defaultdict(list)
    for name, (x, y) in supply["vias"]:
        via = via_types[name]
        if via["box"] is None or via["cut"] is None:
            continue
        box = (x + via["box"][0], y + via["box"][1], x + via["box"][2], y + via["box"][3])
        vias[via["cut"]].append((box, via["cuts"]))
    via_tiles = {cut: Tiles([box for box, _ in entries]) for cut, entries in vias.items()}
    via_cuts = {cut: {entry[0]: entry[1] for entry in entries} for cut, entries in vias.items()}

    worst, estimated, counted = {}, defaultdict(int), defaultdict(int)
    for first_layer, x1, y1, second_layer, x2, y2, current in rows:
        for layer in (first_layer, second_layer):
            if layer not in by_name:
                raise ReadError(f"{net}: layer {layer} is not in the technology LEF")
        amperes = abs(current)
        if first_layer == second_layer:
            layer = by_name[first_layer]
            width = wire_width(wires.get(first_layer), (x1, y1), (x2, y2))
            if width is None:
                width = layer["width"]
                estimated[first_layer] += 1
            value, unit, name = 1000 * amperes / width, "mA/um", first_layer
        else:
            low, high = sorted((order.index(first_layer), order.index(second_layer)))
            if high - low != 2 or by_name[order[low + 1]]["kind"] != "CUT":
                raise ReadError(f"{net}: a via from {first_layer} to {second_layer} crosses no single cut layer")
            cut = order[low + 1]
            cuts = [via_cuts[cut][box] for box in via_tiles[cut].holding((x1, y1))] if cut in via_tiles else []
            cuts += [via_cuts[cut][box] for box in via_tiles[cut].holding((x2, y2))] if cut in via_tiles else []
            if not cuts:
                estimated[cut] += 1
            value, unit, name = 1000 * amperes / max(cuts, default=1), "mA/cut", cut
            layer = by_name[cut]
        if layer["limit"] is None:
            raise ReadError(f"{name} has no DCCURRENTDENSITY in the technology LEF")
        counted[name] += 1
        share = value / layer["limit"]
        if name not in worst or share > worst[name][0]:
            worst[name] = (share, value, layer["limit"], unit, f"({x1:g}, {y1:g})")
    return worst, estimated, counted


def file_name(net):
    return re.sub(r"[^\w.!-]", "_", net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("currents", help="folder with NET.current.csv for each supply net")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF, for the widths of the supply wires")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--cell-lef", action="append", required=True, help="LEF of the cells or of a memory")
    arguments = parser.parse_args()

    try:
        layers, lef_vias = read_technology(arguments.lef)
        text = open(arguments.layout).read()
        via_types = dict(lef_vias)
        via_types.update(read_def_vias(text, def_units(text), layers))
        supplies = read_supplies(arguments.layout, via_types, read_supply_pins(arguments.cell_lef))
        results = {}
        for net, supply in supplies.items():
            path = os.path.join(arguments.currents, f"{file_name(net)}.current.csv")
            if not os.path.isfile(path):
                raise ReadError(f"no current file {path} for {net}")
            results[net] = judge(net, read_currents(path), supply, layers, via_types)
    except (OSError, ReadError, ValueError, AttributeError, StopIteration) as error:
        print(f"FAIL  current density: {error}")
        return 1

    order = [layer["name"] for layer in layers]
    print(f"current density of the supply nets in {arguments.currents}, against DCCURRENTDENSITY of {arguments.lef}")
    print()
    print(f"{'Net':<6} {'Layer':<10} {'Segments':>9} {'Limit':>7} {'Worst':>9} {'Unit':<7} {'Of limit':>9} {'Estimated':>10}  Where (um)")
    faults = []
    for net, (worst, estimated, counted) in results.items():
        for name in sorted(worst, key=order.index):
            share, value, limit, unit, where = worst[name]
            print(f"{net:<6} {name:<10} {counted[name]:>9} {limit:>7g} {value:>9.4f} {unit:<7} {100 * share:>8.1f}% {estimated[name]:>10}  {where}")
            if share > 1:
                faults.append(f"{net} on {name}: {value:.4f} {unit} at {where}, over the limit of {limit:g}")
    print()
    print("Estimated counts the wires judged at the layer's minimum width and the vias judged as one cut, "
          "where no supply shape of the DEF holds the segment.")
    print()
    for fault in faults:
        print(f"FAIL  current density: {fault}")
    if faults:
        return 1
    print("current density: passed, every supply wire and via is within its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
