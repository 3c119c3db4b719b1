#!/usr/bin/env python3
"""Hold a placed DEF of hussar_eca_c128 and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
]
SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")

# targets
CORE = (5.76, 11.34, 2625.12, 1304.10)
PLACED_UTILIZATION = 0.75
START_UTILIZATION = (0.5295, 0.5305)
DIE_ASPECT = 2.0
DIE_AREA = (3400000.0, 3650000.0)
SITE = (0.48, 3.78)
GRID_UNIT = (63, 4)
MIN_SIDE_MARGIN = 10
END_MARGIN = 3
MIN_HALO = 20.0
MIN_GAP = 40.0
SPINE_GAP = 20.0
NORTH_PIN_LIMIT = 660.0
CHAINS = 8
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}

# memory rows of each arrangement: wrapper, cell, row, edge or memory it is set against, orientation, side its pins
# must face
ONE_PORT = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TWO_PORT = "RM_IHPSG13_2P_512x32_c2_bm_bist"
ARRANGEMENTS = {
    "rows4": [
        ("u_lb2_ram", ONE_PORT, "north", "east", "N", "S"),
        ("u_lb1_ram", ONE_PORT, "north", "u_lb2_ram", "N", "S"),
        ("u_hp_q_ram", TWO_PORT, "upper", "west", "FS", "N"),
        ("u_lb3_ram", ONE_PORT, "upper", "east", "FS", "N"),
        ("u_cal_ram", ONE_PORT, "lower", "west", "N", "S"),
        ("u_hp_i_ram", TWO_PORT, "lower", "east", "N", "S"),
        ("u_lb0_ram", ONE_PORT, "south", "west", "FS", "N"),
        ("u_mix_ram", ONE_PORT, "south", "u_lb0_ram", "FS", "N"),
    ],
    "rows3": [
        ("u_lb0_ram", ONE_PORT, "south", "west", "FS", "N"),
        ("u_cal_ram", ONE_PORT, "south", "u_lb0_ram", "FS", "N"),
        ("u_mix_ram", ONE_PORT, "south", "u_cal_ram", "FS", "N"),
        ("u_lb3_ram", ONE_PORT, "north", "east", "N", "S"),
        ("u_lb2_ram", ONE_PORT, "north", "u_lb3_ram", "N", "S"),
        ("u_lb1_ram", ONE_PORT, "north", "u_lb2_ram", "N", "S"),
        ("u_hp_i_ram", TWO_PORT, "middle", "centre", "N", "S"),
        ("u_hp_q_ram", TWO_PORT, "middle", "centre", "FS", "N"),
    ],
}
# memories side by side in a row, west first, which keep the memory gap between them
NEIGHBOURS = {
    "rows4": [("u_lb1_ram", "u_lb2_ram"), ("u_lb0_ram", "u_mix_ram"), ("u_hp_q_ram", "u_lb3_ram"), ("u_cal_ram", "u_hp_i_ram")],
    "rows3": [("u_lb0_ram", "u_cal_ram"), ("u_cal_ram", "u_mix_ram"), ("u_lb1_ram", "u_lb2_ram"), ("u_lb2_ram", "u_lb3_ram"),
              ("u_hp_i_ram", "u_hp_q_ram")],
}
ARRANGEMENT = "rows4"
MEMORIES = ARRANGEMENTS[ARRANGEMENT]

def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


WEST_PINS = bus("in_data", 34) + ["in_valid", "in_ready"]
EAST_PINS = bus("out_data", 34) + ["out_valid", "out_ready", "err_frame"]
NORTH_PINS = ["clk", "rst_n", "test_mode", "scan_en"] + bus("scan_in", 8) + bus("scan_out", 8)


class Report:
    def __init__(self):
        self.faults = []
        self.passed = []

    def check(self, condition, passed, fault):
        (self.passed if condition else self.faults).append(passed if condition else fault)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2)
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    """Size of every cell and site, and the side of the outline that each block's signal pins lie on."""
    cells, pin_sides = {}, {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^SITE\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            cells[f"site {name}"] = (float(width), float(height), False)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
            cells[name] = (width, height, "CLASS BLOCK" in body)
            sides = set()
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE SIGNAL" not in pin_body:
                    continue
                for rect in re.findall(r"RECT ([-\d.\s]+);", pin_body):
                    x1, y1, x2, y2 = map(float, rect.split())
                    sides.add("S" if y1 < 1 else "N" if y2 > height - 1 else "W" if x1 < 1 else "E" if x2 > width - 1 else "inside")
            pin_sides[name] = sides
    return cells, pin_sides


def statements(section):
    return [item.strip() for item in re.split(r";\s*\n", section) if item.strip()]


def read_def(path):
    text = open(path).read()
    design = {"path": path}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = list(map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()))
    design["die"] = [value / units for value in die]

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count, _, step, _ = match.groups()
        design["rows"].append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))
    design["tracks"] = set(re.findall(r"^TRACKS \S+ -?\d+ DO \d+ STEP \d+ LAYER (\S+)", text, re.M))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    design["components"] = {}
    for item in statements(section("COMPONENTS")):
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        if not match:
            continue
        name, cell, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            design["components"][name] = (cell, status, int(x) / units, int(y) / units, orient)
        else:
            design["components"][name] = (cell, "UNPLACED", None, None, None)

    design["pins"] = {}
    for item in statements(section("PINS")):
        name = re.match(r"- (\S+)", item).group(1)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
        use = re.search(r"\+ USE (\S+)", item)
        layers = re.findall(r"\+ LAYER (\S+)", item)
        location = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
        design["pins"][name] = {"layer": layer.group(1) if layer else None, "layers": layers,
                                "location": location, "use": use.group(1) if use else "SIGNAL"}

    design["blockages"] = []
    for item in statements(section("BLOCKAGES")):
        if item.startswith("- PLACEMENT"):
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                design["blockages"].append([int(value) / units for value in rect])

    design["nets"] = {}
    design["net_layers"] = set()
    for item in statements(section("NETS")):
        match = re.match(r"- (\S+)(.*)", item, re.S)
        name, rest = match.groups()
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
        design["net_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)", rest))
    design["special_layers"] = set()
    for item in statements(section("SPECIALNETS")):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (\w+)", item))
    return design


def box_of(component, cells):
    cell, status, x, y, orient = component
    width, height, _ = cells[cell]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner, slack=0.01):
    return outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack


def facing(sides, orient):
    flip = {"N": {"S": "S", "N": "N"}, "FS": {"S": "N", "N": "S"}, "S": {"S": "N", "N": "S"}, "FN": {"S": "S", "N": "N"}}
    return {flip.get(orient, {}).get(side, side) for side in sides}


def find_core(design):
    """The core is the span of the rows, which the keep-outs cut but never at all four edges."""
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + SITE[1])


def utilization(design, cells, core):
    area = 0.0
    for cell, *_ in design["components"].values():
        width, height, _ = cells[cell]
        area += width * height
    return area / ((core[2] - core[0]) * (core[3] - core[1]))


def check_settings(report, settings):
    frozen = tuple(float(value) for value in settings["frozen_core"].strip("{}").split())
    report.check(frozen == CORE, "settings: frozen core", f"settings: frozen core {frozen}, not {CORE}")
    sites, rows = int(settings["die_sites"]), int(settings["die_rows"])
    report.check(round(sites * SITE[0] * 1000) == round(DIE_ASPECT * rows * SITE[1] * 1000),
                 f"settings: die of {sites} sites by {rows} rows is 2:1",
                 f"settings: die of {sites} sites by {rows} rows is not 2:1")
    report.check(settings["macro_halo"] >= MIN_HALO, f"settings: halo {settings['macro_halo']:g} um",
                 f"settings: halo {settings['macro_halo']} um under {MIN_HALO}")
    report.check(settings["macro_gap"] >= MIN_GAP, f"settings: memory gap {settings['macro_gap']:g} um",
                 f"settings: memory gap {settings['macro_gap']} um under {MIN_GAP}")
    report.check(settings["spine_gap"] >= SPINE_GAP, f"settings: spine gap {settings['spine_gap']:g} um",
                 f"settings: spine gap {settings['spine_gap']} um under {SPINE_GAP}")
    report.check(settings["north_pin_limit"] <= NORTH_PIN_LIMIT, "settings: north pins west of 660 um",
                 f"settings: north pin limit {settings['north_pin_limit']} um past {NORTH_PIN_LIMIT}")
    low, high = settings["signal_layers"].split("-")
    report.check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, f"settings: signal layers {low} to {high}",
                 f"settings: signal layers {settings['signal_layers']} leave Metal1 to Metal5")
    report.check(int(settings["scan_chains"]) == CHAINS, f"settings: {CHAINS} scan chains",
                 f"settings: {settings['scan_chains']} scan chains, not {CHAINS}")


def whole(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def check_outline(report, design, cells, core, start):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(abs(width - DIE_ASPECT * height) < 0.0005, f"outline: die {width:.2f} x {height:.2f} um, 2:1",
                 f"outline: die {width:.2f} x {height:.2f} um is {width / height:.4f}:1, not 2:1")
    report.check(DIE_AREA[0] <= width * height <= DIE_AREA[1], f"outline: die area {width * height:.0f} um2",
                 f"outline: die area {width * height:.0f} um2 outside {DIE_AREA[0]:.0f} to {DIE_AREA[1]:.0f}")
    sites, rows = round(width / SITE[0]), round(height / SITE[1])
    report.check(whole(width, SITE[0]) and whole(height, SITE[1]) and sites % GRID_UNIT[0] == 0 and rows % GRID_UNIT[1] == 0,
                 f"outline: die of {sites // GRID_UNIT[0]} units of {GRID_UNIT[0]} sites by {GRID_UNIT[1]} rows",
                 f"outline: die of {width / SITE[0]:.2f} sites by {height / SITE[1]:.2f} rows is not on the grid of "
                 f"{GRID_UNIT[0]} sites by {GRID_UNIT[1]} rows")
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    report.check(abs(margins[0] - margins[2]) < 0.0005 and abs(margins[1] - margins[3]) < 0.0005
                 and whole(margins[0], SITE[0]) and whole(margins[1], SITE[1]) and min(margins) > 0,
                 f"outline: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, margins {margins[0]:.2f} and {margins[1]:.2f} um",
                 f"outline: core margins {', '.join(f'{value:.2f}' for value in margins)} um are not equal whole sites and rows")
    report.check(margins[0] >= MIN_SIDE_MARGIN * SITE[0] - 0.0005 and abs(margins[1] - END_MARGIN * SITE[1]) < 0.0005,
                 f"outline: margins of {margins[0] / SITE[0]:.0f} sites and {margins[1] / SITE[1]:.0f} rows",
                 f"outline: margins of {margins[0] / SITE[0]:.2f} sites and {margins[1] / SITE[1]:.2f} rows, not at least "
                 f"{MIN_SIDE_MARGIN} sites and {END_MARGIN} rows")
    report.check(all(abs(value - frozen) < 0.0005 for value, frozen in zip(core, CORE)),
                 "outline: the frozen core",
                 f"outline: core {' '.join(f'{value:.2f}' for value in core)} um is not the frozen core")
    if start is not None:
        value = utilization(start, cells, core)
        report.check(START_UTILIZATION[0] <= value <= START_UTILIZATION[1], f"outline: {100 * value:.2f}% used at the start",
                     f"outline: {100 * value:.2f}% used at the start, outside {100 * START_UTILIZATION[0]:.2f} to "
                     f"{100 * START_UTILIZATION[1]:.2f}%")
    value = utilization(design, cells, core)
    report.check(value <= PLACED_UTILIZATION, f"outline: {100 * value:.1f}% used when placed",
                 f"outline: {100 * value:.1f}% used when placed, over {100 * PLACED_UTILIZATION:.0f}%")


def find_memories(report, design):
    found = {}
    for wrapper, cell, *_ in MEMORIES:
        names = [name for name, component in design["components"].items()
                 if component[0] == cell and wrapper in name]
        report.check(len(names) == 1, f"memories: {wrapper} found",
                     f"memories: {len(names)} instances of {cell} in {wrapper}")
        if len(names) == 1:
            found[wrapper] = names[0]
    return found


def check_memories(report, design, cells, pin_sides, core, found):
    boxes = {}
    for wrapper, cell, row, against, orient, side in MEMORIES:
        if wrapper not in found:
            continue
        component = design["components"][found[wrapper]]
        box = box_of(component, cells)
        boxes[wrapper] = box
        report.check(component[1] in ("FIXED", "FIRM"), f"memories: {wrapper} fixed",
                     f"memories: {wrapper} is {component[1]}")
        report.check(covers(core, box), f"memories: {wrapper} inside the core", f"memories: {wrapper} leaves the core")
        report.check(component[4] == orient, f"memories: {wrapper} in {orient}",
                     f"memories: {wrapper} is in {component[4]}, not {orient}")
        faces = facing(pin_sides[cell], component[4])
        report.check(faces == {side}, f"memories: {wrapper} pins face {side}",
                     f"memories: {wrapper} pins face {sorted(faces)}, not {side}")
        edge = {"west": abs(box[0] - core[0]), "east": abs(core[2] - box[2])}.get(against)
        if edge is not None:
            report.check(edge < 0.5, f"memories: {wrapper} against the {against} edge",
                         f"memories: {wrapper} lies {edge:.2f} um from the {against} edge")
        row_edge = {"north": abs(core[3] - box[3]), "south": abs(box[1] - core[1])}.get(row)
        if row_edge is not None:
            report.check(row_edge < 0.5, f"memories: {wrapper} against the {row} edge",
                         f"memories: {wrapper} lies {row_edge:.2f} um from the {row} edge")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            report.check(not overlaps(boxes[first], boxes[second]), f"memories: {first} clear of {second}",
                         f"memories: {first} overlaps {second}")
    for first, second in NEIGHBOURS[ARRANGEMENT]:
        if first in boxes and second in boxes:
            gap = boxes[second][0] - boxes[first][2]
            report.check(gap >= MIN_GAP, f"memories: {gap:.1f} um between {first} and {second}",
                         f"memories: {gap:.1f} um between {first} and {second}, under {MIN_GAP}")
    if ARRANGEMENT == "rows4" and all(name in boxes for name in ("u_hp_q_ram", "u_lb3_ram", "u_cal_ram", "u_hp_i_ram")):
        upper = min(boxes["u_hp_q_ram"][1], boxes["u_lb3_ram"][1])
        lower = max(boxes["u_cal_ram"][3], boxes["u_hp_i_ram"][3])
        report.check(upper - lower >= SPINE_GAP - 0.01, f"memories: spine rows {upper - lower:.1f} um apart",
                     f"memories: spine rows {upper - lower:.1f} um apart, under {SPINE_GAP}")
        for first, second in [("u_hp_q_ram", "u_cal_ram"), ("u_lb3_ram", "u_hp_i_ram")]:
            gap_box = (max(boxes[first][0], boxes[second][0]), lower, min(boxes[first][2], boxes[second][2]), upper)
            report.check(any(covers(blockage, gap_box) for blockage in design["blockages"]),
                         f"keep-out: spine gap under {first} blocked", f"keep-out: spine gap under {first} is not blocked")
    return boxes


def is_legal(design, cells):
    """Whether every cell stands on a row, as after detailed placement."""
    rows = {round(row[1], 3) for row in design["rows"]}
    return all(component[2] is not None and round(component[3], 3) in rows
               for component in design["components"].values() if not cells[component[0]][2])


def check_keepouts(report, design, cells, boxes, settings):
    halo = settings["macro_halo"]
    die = design["die"]
    # Global placement still lets cells overlap, so cells in the halos count only once they are legalized.
    legal = is_legal(design, cells)
    if not legal:
        print("note: cells are not legalized yet, so the halos are judged by their blockages and rows alone")
    for wrapper, box in boxes.items():
        grown = (max(box[0] - halo, die[0]), max(box[1] - halo, die[1]), min(box[2] + halo, die[2]), min(box[3] + halo, die[3]))
        report.check(any(covers(blockage, grown) for blockage in design["blockages"]),
                     f"keep-out: halo of {wrapper} blocked", f"keep-out: no blockage covers the {halo:g} um halo of {wrapper}")
        row_height = cells["site CoreSite"][1]
        rows = [row for row in design["rows"] if row[0] < grown[2] - 0.01 and row[2] > grown[0] + 0.01
                and row[1] < grown[3] - 0.01 and row[1] + row_height > grown[1] + 0.01]
        report.check(not rows, f"keep-out: no rows in the halo of {wrapper}",
                     f"keep-out: {len(rows)} rows reach into the halo of {wrapper}")
        if not legal:
            continue
        inside = [name for name, component in design["components"].items()
                  if not cells[component[0]][2] and component[2] is not None
                  and overlaps(box_of(component, cells), (grown[0] + 0.01, grown[1] + 0.01, grown[2] - 0.01, grown[3] - 0.01))]
        report.check(not inside, f"keep-out: no cells in the halo of {wrapper}",
                     f"keep-out: {len(inside)} cells in the halo of {wrapper}, such as {inside[:3]}")


def check_pins(report, design, settings, boxes):
    die = design["die"]
    pins = design["pins"]
    limit = settings["north_pin_limit"]
    for wrapper, _, row, *_ in MEMORIES:
        if row == "north" and wrapper in boxes:
            limit = min(limit, boxes[wrapper][0] - settings["macro_halo"])
    for names, edge, layer in [(WEST_PINS, "west", settings["side_pin_layer"]), (EAST_PINS, "east", settings["side_pin_layer"]),
                               (NORTH_PINS, "north", settings["north_pin_layer"])]:
        missing = [name for name in names if name not in pins or pins[name]["location"] is None]
        report.check(not missing, f"pins: {edge} pins placed", f"pins: {edge} pins not placed: {missing[:4]}")
        placed = [name for name in names if name not in missing]
        at = {"west": lambda p: abs(p[0] - die[0]) < 1, "east": lambda p: abs(p[0] - die[2]) < 1,
              "north": lambda p: abs(p[1] - die[3]) < 1}[edge]
        stray = [name for name in placed if not at(pins[name]["location"])]
        report.check(not stray, f"pins: {len(placed)} on the {edge} edge", f"pins: off the {edge} edge: {stray[:4]}")
        wrong = [name for name in placed if pins[name]["layer"] != layer]
        report.check(not wrong, f"pins: {edge} pins on {layer}", f"pins: {edge} pins not on {layer}: {wrong[:4]}")
        along = [pins[name]["location"][0 if edge == "north" else 1] for name in placed]
        report.check(along == sorted(along) and len(set(along)) == len(along), f"pins: {edge} pins in their order",
                     f"pins: {edge} pins out of their order")
        if edge == "north":
            far = [name for name in placed if pins[name]["location"][0] >= limit]
            report.check(not far, f"pins: north pins west of {limit:.1f} um",
                         f"pins: north pins at or past {limit:.1f} um: {far[:4]}")


def check_layers(report, design):
    signal = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL" and pin["layer"] not in SIGNAL_LAYERS]
    report.check(not signal, "layers: signal pins on Metal1 to Metal5", f"layers: signal pins elsewhere: {signal[:4]}")
    supply = [name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND") and set(pin["layers"]) - SUPPLY_LAYERS]
    report.check(not supply, "layers: supply pins below TopMetal2", f"layers: supply pins on TopMetal2: {supply}")
    report.check(design["net_layers"] <= SIGNAL_LAYERS, "layers: signal wires on Metal1 to Metal5",
                 f"layers: signal wires on {sorted(design['net_layers'] - SIGNAL_LAYERS)}")
    report.check("TopMetal2" not in design["special_layers"], "layers: no supply wire on TopMetal2",
                 "layers: supply wires on TopMetal2")
    report.check("TopMetal2" not in design["tracks"], "layers: no tracks on TopMetal2", "layers: TopMetal2 has tracks")


def check_chains(report, design):
    components = design["components"]
    net_of = {}
    pins_of_net = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            pins_of_net[net].append((instance, pin))

    def loads(net):
        """Pins that a net reaches, also through the buffers, delay cells and inverters that repair put in."""
        found, queue, visited = [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for instance, pin in pins_of_net[current]:
                cell = components[instance][0] if instance in components else ""
                if pin == "A" and cell.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    queue.append(net_of.get((instance, "X")))
                elif pin == "A" and cell.startswith("sg13g2_inv"):
                    queue.append(net_of.get((instance, "Y")))
                else:
                    found.append((instance, pin))
        return found

    flops = [name for name, component in components.items() if component[0].startswith("sg13g2_sdf")]
    plain = [name for name, component in components.items() if component[0].startswith("sg13g2_dfrbp")]
    report.check(not plain, f"scan: every one of {len(flops)} flops is a scan flop", f"scan: {len(plain)} plain flops left")

    stages = [instance for instance, pin in loads(net_of.get(("PIN", "rst_n"))) if pin == "RESET_B" and instance in flops]
    first_stage = [flop for flop in stages if any(pin == "D" and instance in stages and instance != flop
                                                  for instance, pin in loads(net_of.get((flop, "Q"))))]

    lengths, seen, ends = [], set(), []
    for chain in range(CHAINS):
        reached = loads(net_of.get(("PIN", f"scan_in[{chain}]")))
        length, last, reaches = 0, None, False
        while True:
            following = [instance for instance, pin in reached if pin == "SCD" and instance in components]
            if len(following) != 1 or following[0] in seen:
                reaches = ("PIN", f"scan_out[{chain}]") in reached and not following
                break
            last = following[0]
            seen.add(last)
            length += 1
            reached = loads(net_of.get((last, "Q")))
        report.check(reaches, f"scan: chain {chain} reaches scan_out[{chain}]",
                     f"scan: chain {chain} does not reach scan_out[{chain}] after {length} flops")
        lengths.append(length)
        ends.append(last)
    report.check(len(seen) == len(flops), f"scan: all {len(flops)} flops on a chain",
                 f"scan: {len(flops) - len(seen)} of {len(flops)} flops on no chain")
    report.check(max(lengths) - min(lengths) <= 2, f"scan: chains of {min(lengths)} to {max(lengths)} flops",
                 f"scan: chains of {lengths} flops are not balanced")
    report.check(len(first_stage) == 1, "scan: reset synchronizer found", f"scan: {len(first_stage)} first stages on rst_n")
    report.check(not set(first_stage) & set(ends), "scan: no chain ends on the synchronizer's first stage",
                 f"scan: a chain ends on {first_stage}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--start", help="floorplan DEF, for the utilization at the start")
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("-v", "--verbose", action="store_true")
    arguments = parser.parse_args()

    report = Report()
    settings = read_settings(arguments.settings)
    global ARRANGEMENT, MEMORIES
    ARRANGEMENT = os.environ.get("FLOW_ARRANGEMENT", settings["memory_arrangement"])
    MEMORIES = ARRANGEMENTS[ARRANGEMENT]
    cells, pin_sides = read_lefs(LEFS)
    design = read_def(arguments.placed)
    start = read_def(arguments.start) if arguments.start else None
    core = find_core(design)

    check_settings(report, settings)
    check_outline(report, design, cells, core, start)
    found = find_memories(report, design)
    boxes = check_memories(report, design, cells, pin_sides, core, found)
    check_keepouts(report, design, cells, boxes, settings)
    check_pins(report, design, settings, boxes)
    check_layers(report, design)
    check_chains(report, design)

    if arguments.verbose:
        for line in report.passed:
            print(f"pass  {line}")
    for line in report.faults:
        print(f"FAIL  {line}")
    print(f"floorplan: {len(report.passed)} passed, {len(report.faults)} failed")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
