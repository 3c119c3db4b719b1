#!/usr/bin/env python3
"""Pin table of the final layout, in reStructuredText."""

import argparse
import os
import re
import sys
import tempfile

EDGES = ("west", "north", "east", "south")
SUPPLY_USES = ("POWER", "GROUND")
PLACED = ("PLACED", "FIXED", "COVER")

# DEF orientation as OpenDB applies it to a pin shape around the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class TableError(Exception):
    pass


class Port:
    def __init__(self):
        self.status = None
        self.origin = None
        self.orientation = "N"
        self.shapes = []

    def rectangles(self):
        """Shapes in die coordinates, as (layer, x1, y1, x2, y2)."""
        turn = ORIENTATIONS[self.orientation]
        result = []
        for layer, (x1, y1, x2, y2) in self.shapes:
            corners = [turn(x1, y1), turn(x2, y2)]
            xs = [x + self.origin[0] for x, _ in corners]
            ys = [y + self.origin[1] for _, y in corners]
            result.append((layer, min(xs), min(ys), max(xs), max(ys)))
        return result


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.special = False
        self.ports = []

    def port(self):
        if not self.ports:
            self.ports.append(Port())
        return self.ports[-1]

    def supply(self):
        return self.use in SUPPLY_USES


# DEF reading

def statement(lines, first):
    """Joins lines from the one holding `first` up to its ';'."""
    text = first
    while ";" not in text:
        line = next(lines, None)
        if line is None:
            raise TableError("the file ends inside a statement")
        text += " " + line
    return text.split(";", 1)[0].split()


def read_def(path):
    """Units, die box and pins, reading the file only as far as the end of its PINS section."""
    units = die = None
    pins = []
    with open(path, errors="replace") as stream:
        lines = iter(stream)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                tokens = statement(lines, line)
                if tokens[1:3] != ["DISTANCE", "MICRONS"] or len(tokens) != 4 or not tokens[3].isdigit():
                    raise TableError(f"unreadable UNITS statement: {' '.join(tokens)}")
                units = int(tokens[3])
            elif words[0] == "DIEAREA":
                die = die_box(statement(lines, line))
            elif words[0] == "PINS":
                if units is None or die is None:
                    raise TableError("PINS comes before UNITS or DIEAREA")
                expected = statement(lines, line)
                if len(expected) != 2 or not expected[1].isdigit():
                    raise TableError(f"unreadable PINS header: {' '.join(expected)}")
                pins = read_pins(lines)
                if len(pins) != int(expected[1]):
                    raise TableError(f"PINS announces {expected[1]} pins but holds {len(pins)}")
                return units, die, pins
    raise TableError("no PINS section" if units and die else "no UNITS or DIEAREA before the end of the file")


def points(tokens):
    values = []
    for index in range(0, len(tokens), 4):
        group = tokens[index:index + 4]
        if len(group) != 4 or group[0] != "(" or group[3] != ")":
            raise TableError(f"unreadable point in {' '.join(tokens)}")
        try:
            values.append((int(group[1]), int(group[2])))
        except ValueError:
            raise TableError(f"unreadable point ( {group[1]} {group[2]} )")
    return values


def die_box(tokens):
    corners = points(tokens[1:])
    xs = sorted({x for x, _ in corners})
    ys = sorted({y for _, y in corners})
    if len(corners) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise TableError(f"the die is not a rectangle: {' '.join(tokens)}")
    return xs[0], ys[0], xs[1], ys[1]


def read_pins(lines):
    pins = []
    text = ""
    for line in lines:
        if line.split()[:2] == ["END", "PINS"]:
            if text.strip():
                raise TableError(f"unterminated pin statement before END PINS: {text.strip()[:60]}")
            return pins
        text += " " + line
        while ";" in text:
            body, text = text.split(";", 1)
            if body.strip():
                pins.append(read_pin(body.split()))
    raise TableError("the file ends inside the PINS section")


def read_pin(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise TableError(f"unreadable pin statement: {' '.join(tokens[:8])}")
    pin = Pin(tokens[1])
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise TableError(f"pin {pin.name}: unexpected '{tokens[index]}'")
        end = index + 1
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        read_option(pin, tokens[index + 1:end])
        index = end
    return pin


def read_option(pin, words):
    if not words:
        raise TableError(f"pin {pin.name}: empty '+'")
    keyword, rest = words[0], words[1:]
    if keyword == "NET":
        pass
    elif keyword == "SPECIAL":
        pin.special = True
    elif keyword == "DIRECTION":
        pin.direction = rest[0].lower() if rest else None
    elif keyword == "USE":
        pin.use = rest[0] if rest else pin.use
    elif keyword == "PORT":
        pin.ports.append(Port())
    elif keyword in ("LAYER", "POLYGON"):
        layer = rest[0] if rest else None
        position = 1
        while position < len(rest) and rest[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
            position += 2
        if layer is None or "*" in rest:
            raise TableError(f"pin {pin.name}: unreadable {keyword} {' '.join(rest)}")
        corners = points(rest[position:])
        if len(corners) < 2:
            raise TableError(f"pin {pin.name}: {keyword} {layer} has {len(corners)} points")
        xs = [x for x, _ in corners]
        ys = [y for _, y in corners]
        pin.port().shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    elif keyword == "VIA":
        raise TableError(f"pin {pin.name}: a pin made of a via is not handled")
    elif keyword in PLACED:
        port = pin.port()
        origin = points(rest[:4])
        if len(rest) != 5 or rest[4] not in ORIENTATIONS:
            raise TableError(f"pin {pin.name}: unreadable {keyword} {' '.join(rest)}")
        port.status, port.origin, port.orientation = keyword, origin[0], rest[4]
    elif keyword == "UNPLACED":
        pin.port().status = keyword
    # Antenna figures, sensitivities and net expressions do not bear on the table.


# checks and figures

def edge_of(pin, die, units):
    """Edge, layer and position along the edge of a signal pin, which must sit on exactly one edge."""
    if len(pin.ports) != 1:
        raise TableError(f"signal pin {pin.name} has {len(pin.ports)} ports, the table takes one")
    port = pin.ports[0]
    if port.status not in PLACED or port.origin is None:
        raise TableError(f"signal pin {pin.name} is not placed")
    if not port.shapes:
        raise TableError(f"signal pin {pin.name} has no shape")
    rectangles = port.rectangles()
    x1 = min(shape[1] for shape in rectangles)
    y1 = min(shape[2] for shape in rectangles)
    x2 = max(shape[3] for shape in rectangles)
    y2 = max(shape[4] for shape in rectangles)
    if x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]:
        raise TableError(f"signal pin {pin.name} reaches outside the die, at ({x1 / units}, {y1 / units}) "
                         f"to ({x2 / units}, {y2 / units}) um")
    touching = [edge for edge, hit in zip(EDGES, (x1 == die[0], y2 == die[3], x2 == die[2], y1 == die[1])) if hit]
    if not touching:
        centre = ((x1 + x2) / 2 / units, (y1 + y2) / 2 / units)
        raise TableError(f"signal pin {pin.name} is on no edge of the die, its centre is at "
                         f"({centre[0]:g}, {centre[1]:g}) um")
    if len(touching) > 1:
        raise TableError(f"signal pin {pin.name} touches the {' and '.join(touching)} edges")
    edge = touching[0]
    if edge in ("west", "east"):
        position = (y1 + y2) / 2 - die[1]
    else:
        position = (x1 + x2) / 2 - die[0]
    layers = sorted({shape[0] for shape in rectangles})
    return edge, ", ".join(layers), position, (x2 - x1, y2 - y1), rectangles


def check_overlaps(rows):
    """Two signal pins on one layer must not touch."""
    shapes = [(row["name"], shape) for row in rows for shape in row["rectangles"]]
    shapes.sort(key=lambda item: (item[1][0], item[1][1]))
    for index, (name, (layer, x1, y1, x2, y2)) in enumerate(shapes):
        for other, (other_layer, ox1, oy1, ox2, oy2) in shapes[index + 1:]:
            if other_layer != layer:
                break
            if other != name and ox1 <= x2 and oy1 <= y2 and x1 <= ox2 and y1 <= oy2:
                raise TableError(f"signal pins {name} and {other} overlap on {layer}")


def check_layers(rows, supplies, lef):
    layers = routing_layers(lef)
    for name, layer in [(row["name"], row["layer"]) for row in rows] + \
                       [(pin.name, shape[0]) for pin in supplies for port in pin.ports for shape in port.shapes]:
        for part in layer.split(", "):
            if part not in layers:
                raise TableError(f"pin {name} lies on {part}, which is no routing layer of {lef}")


def routing_layers(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise TableError(f"cannot read the LEF: {error}")
    layers = {name for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
              if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M)}
    if not layers:
        raise TableError(f"{path} defines no routing layer")
    return layers


def microns(value, units):
    value /= units
    return f"{value:.2f}" if abs(value * 100 - round(value * 100)) < 1e-6 else f"{value:.3f}"


def spread(values, units):
    low, high = min(values), max(values)
    if high - low <= 1:
        return microns(low, units)
    return f"{microns(low, units)} to {microns(high, units)}"


def supply_rows(supplies, die, units):
    rows = []
    for pin in supplies:
        for port in pin.ports:
            if port.status not in PLACED or port.origin is None:
                raise TableError(f"supply pin {pin.name} is not placed")
        rectangles = [shape for port in pin.ports for shape in port.rectangles()]
        if not rectangles:
            raise TableError(f"supply pin {pin.name} has no shape")
        upright = all(y2 - y1 > x2 - x1 for _, x1, y1, x2, y2 in rectangles)
        flat = all(x2 - x1 > y2 - y1 for _, x1, y1, x2, y2 in rectangles)
        if not (upright or flat):
            raise TableError(f"supply pin {pin.name} mixes upright and flat shapes")
        if upright:
            centres = sorted((x1 + x2) / 2 - die[0] for _, x1, _, x2, _ in rectangles)
            widths = [x2 - x1 for _, x1, _, x2, _ in rectangles]
            extent = (min(y1 for _, _, y1, _, _ in rectangles) - die[1], max(y2 for *_, y2 in rectangles) - die[1])
        else:
            centres = sorted((y1 + y2) / 2 - die[1] for _, _, y1, _, y2 in rectangles)
            widths = [y2 - y1 for _, _, y1, _, y2 in rectangles]
            extent = (min(x1 for _, x1, *_ in rectangles) - die[0], max(x2 for _, _, _, x2, _ in rectangles) - die[0])
        pitches = [b - a for a, b in zip(centres, centres[1:])]
        rows.append([pin.name, str(len(rectangles)), ", ".join(sorted({shape[0] for shape in rectangles})),
                     "vertical" if upright else "horizontal", spread(widths, units),
                     spread(pitches, units) if pitches else "one strap",
                     f"{microns(centres[0], units)} ({'x' if upright else 'y'})",
                     f"{microns(extent[0], units)} to {microns(extent[1], units)} ({'y' if upright else 'x'})"])
    return rows


def edge_rows(rows, units):
    result = []
    for edge in EDGES:
        members = [row for row in rows if row["edge"] == edge]
        if not members:
            continue
        positions = [row["position"] for row in members]
        pitches = [b - a for a, b in zip(positions, positions[1:])]
        sizes = sorted({row["size"] for row in members})
        result.append([edge, str(len(members)), ", ".join(sorted({row["layer"] for row in members})),
                       microns(positions[0], units), microns(positions[-1], units),
                       spread(pitches, units) if pitches else "one pin",
                       ", ".join(f"{microns(w, units)} x {microns(h, units)}" for w, h in sizes)])
    return result


# output

def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    body = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    body += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    body.append(rule)
    return lines + ["   " + line for line in body] + [""]


def render(source, units, die, rows, supplies, edges):
    width, height = die[2] - die[0], die[3] - die[1]
    lines = [f".. Generated by scripts/pin_table.py from the final layout ({source}). "
             "Do not edit by hand, run make pin-table instead.", ""]
    lines += table(f"Signal pins of the {microns(width, units)} x {microns(height, units)} um die, "
                   "positions in um from its lower left corner",
                   ["Pin", "Direction", "Edge", "Layer", "Position (um)", "Order"],
                   [[f"``{row['name']}``", row["direction"], row["edge"], row["layer"],
                     microns(row["position"], units), str(row["order"])] for row in rows])
    lines += table("Signal pins by edge",
                   ["Edge", "Pins", "Layer", "First (um)", "Last (um)", "Pitch (um)", "Shape, x by y (um)"], edges)
    lines += table("Supply pins",
                   ["Net", "Straps", "Layer", "Direction", "Width (um)", "Pitch (um)", "First (um)", "Extent (um)"],
                   supplies)
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="pin table of a final DEF in reStructuredText")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", help="technology LEF, whose routing layers every pin must lie on")
    parser.add_argument("--out", help="reStructuredText file to write, else standard output")
    options = parser.parse_args()

    try:
        try:
            units, die, pins = read_def(options.def_file)
        except OSError as error:
            raise TableError(f"cannot read the DEF: {error}")
        if not pins:
            raise TableError("the DEF has no pins")

        signals = [pin for pin in pins if not pin.supply()]
        supplies = [pin for pin in pins if pin.supply()]
        if not signals:
            raise TableError("the DEF has no signal pins")
        if not supplies:
            raise TableError("the DEF has no supply pins")
        rows = []
        for pin in signals:
            edge, layer, position, size, rectangles = edge_of(pin, die, units)
            rows.append({"name": pin.name, "direction": pin.direction or "not given", "edge": edge,
                         "layer": layer, "position": position, "size": size, "rectangles": rectangles})
        check_overlaps(rows)
        if options.lef:
            check_layers(rows, supplies, options.lef)

        rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["position"], row["name"]))
        for edge in EDGES:
            for order, row in enumerate([row for row in rows if row["edge"] == edge], start=1):
                row["order"] = order
        text = render(options.def_file, units, die, rows, supply_rows(supplies, die, units), edge_rows(rows, units))
    except TableError as error:
        print(f"pin table: {options.def_file}: {error}", file=sys.stderr)
        sys.exit(1)

    if not options.out:
        sys.stdout.write(text)
        return
    # Written beside the target and renamed, so a failed run leaves the last table in place.
    folder = os.path.dirname(os.path.abspath(options.out))
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False, suffix=".tmp") as stream:
        stream.write(text)
    umask = os.umask(0)
    os.umask(umask)
    os.chmod(stream.name, 0o666 & ~umask)
    os.replace(stream.name, options.out)
    counts = {edge: sum(row["edge"] == edge for row in rows) for edge in EDGES}
    print(f"pin table: {len(rows)} signal pins ({', '.join(f'{counts[edge]} {edge}' for edge in EDGES if counts[edge])}) "
          f"and {len(supplies)} supply pins written to {options.out}")


if __name__ == "__main__":
    main()
