#!/usr/bin/env python3
"""Bad copies of the layout checks' inputs, each of which its check must fail with its own message."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

MEMORIES = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")
MEMORY_CLOCKS = ("A_CLK", "B_CLK")
SLOW_WIRE_OHMS = 10000000


class CannotPlant(Exception):
    pass


def read(path):
    with open(path) as stream:
        return stream.read()


def write(path, text):
    with open(path, "w") as stream:
        stream.write(text)
    return path


# netlist

def thirty_sinks(inputs, folder):
    """A new flop whose output reaches 30 NAND inputs through one buffer."""
    text = read(inputs.netlist)
    flop = re.search(r"^\s*(sg13g2_s?dfrbpq?_\d)\s", text, re.M)
    end = text.rfind("endmodule")
    if not flop or end < 0:
        raise CannotPlant("no flop or no endmodule in the netlist")
    lines = [" wire fault_q;", " wire fault_fan;",
             f" {flop.group(1)} fault_flop (.CLK(clk), .D(1'b0), .RESET_B(1'b1)"
             + (", .SCD(1'b0), .SCE(1'b0)" if "sdf" in flop.group(1) else "") + ", .Q(fault_q));",
             " sg13g2_buf_1 fault_buffer (.A(fault_q), .X(fault_fan));"]
    lines += [f" sg13g2_nand2_1 fault_sink{index} (.A(fault_fan), .B(1'b1));" for index in range(30)]
    return {"CHECK_NETLIST": write(os.path.join(folder, "thirty_sinks.v"), text[:end] + "\n".join(lines) + "\n" + text[end:])}


def cut_netlist(inputs, folder):
    """The netlist cut off in the middle of an instance."""
    text = read(inputs.netlist)
    middle = text.find(" (.", len(text) // 2)
    if middle < 0:
        raise CannotPlant("no instance in the second half of the netlist")
    return {"CHECK_NETLIST": write(os.path.join(folder, "cut_netlist.v"), text[:middle + 5])}


# parasitics

def late_memory_clocks(inputs, folder):
    """Every memory clock pin behind a 10 MOhm wire, at both corners."""
    memories = set()
    for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", read(inputs.layout), re.M):
        if cell in MEMORIES:
            memories.add(name.replace("\\", ""))
    if not memories:
        raise CannotPlant("no memory in the DEF")
    overrides = {}
    for corner, path in (("slow", inputs.spef_slow), ("fast", inputs.spef_fast)):
        text = read(path)
        names = {f"*{index}" for index, name in re.findall(r"^\*(\d+)\s+(\S+)\s*$", text, re.M)
                 if name.replace("\\", "") in memories}
        names |= memories
        nodes = {f"{name}:{pin}" for name in names for pin in MEMORY_CLOCKS}
        lines, section, changed = text.splitlines(keepends=True), "", 0
        for number, line in enumerate(lines):
            fields = line.split()
            if fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
                section = fields[0]
            elif section == "*RES" and len(fields) == 4 and (fields[1] in nodes or fields[2] in nodes):
                lines[number] = f"{fields[0]} {fields[1]} {fields[2]} {SLOW_WIRE_OHMS}\n"
                changed += 1
        text = "".join(lines)
        if not changed:
            raise CannotPlant(f"no resistor reaches a memory clock pin in {path}")
        overrides[f"CHECK_SPEF_{corner.upper()}"] = write(os.path.join(folder, f"late_memory_clocks_{corner}.spef"), text)
    return overrides


def no_fast_parasitics(inputs, folder):
    """The fast corner's parasitics missing."""
    return {"CHECK_SPEF_FAST": os.path.join(folder, "missing_fast.spef")}


# supply currents

def copy_currents(inputs, folder, name):
    target = os.path.join(folder, name)
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    files = [file for file in os.listdir(inputs.currents) if file.endswith(".current.csv")]
    if not files:
        raise CannotPlant(f"no current files in {inputs.currents}")
    for file in files:
        shutil.copy(os.path.join(inputs.currents, file), target)
    return target, sorted(files)


def over_current(inputs, folder):
    """The first TopMetal1 segment of VDD at 1 A."""
    target, files = copy_currents(inputs, folder, "over_current")
    path = os.path.join(target, "VDD.current.csv")
    if not os.path.isfile(path):
        raise CannotPlant(f"no VDD current file in {inputs.currents}")
    lines = read(path).splitlines(keepends=True)
    header = lines[0].rstrip("\n").split(",")
    for number, line in enumerate(lines[1:], start=1):
        fields = line.rstrip("\n").split(",")
        if fields[0] == fields[3] == "TopMetal1":
            fields[header.index("Current")] = "1.0"
            lines[number] = ",".join(fields) + "\n"
            write(path, "".join(lines))
            return {"CHECK_CURRENTS": target}
    raise CannotPlant(f"{path} has no TopMetal1 segment")


def garbled_current(inputs, folder):
    """One line of a current file garbled."""
    target, files = copy_currents(inputs, folder, "garbled_current")
    path = os.path.join(target, files[-1])
    lines = read(path).splitlines(keepends=True)
    lines.insert(len(lines) // 2, "Metal1,12.5,oops\n")
    write(path, "".join(lines))
    return {"CHECK_CURRENTS": target}


def missing_current(inputs, folder):
    """The last supply net's current file removed."""
    target, files = copy_currents(inputs, folder, "missing_current")
    if len(files) < 2:
        raise CannotPlant("only one current file to start with")
    os.remove(os.path.join(target, files[-1]))
    return {"CHECK_CURRENTS": target}


# TopMetal2

def top_metal2_box(inputs, folder):
    """One 10 um box on GDS layer 134 in the top cell."""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(inputs.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotPlant(f"{len(tops)} top cells in {inputs.gds}")
    top = tops[0]
    layer = layout.layer(134, 0)
    top.shapes(layer).insert(klayout.db.DBox(100, 100, 110, 110))
    path = os.path.join(folder, "top_metal2_box.gds")
    layout.write(path)
    return {"CHECK_GDS": path}


def top_metal2_strap(inputs, folder):
    """One supply strap moved from TopMetal1 to TopMetal2 in the DEF."""
    text = read(inputs.layout)
    changed = re.sub(r"(\+ ROUTED|NEW) TopMetal1 ", r"\1 TopMetal2 ", text, count=1)
    if changed == text:
        raise CannotPlant("no TopMetal1 wire in the DEF")
    return {"CHECK_DEF": write(os.path.join(folder, "top_metal2_strap.def"), changed)}


def not_a_gds(inputs, folder):
    """A GDS file that is not one."""
    return {"CHECK_GDS": write(os.path.join(folder, "not_a_gds.gds"), "HEADER 600\n")}


# spare cells

SPARE_WINDOW = (295.0, 150.0, 595.0, 400.0)
SPARE_PLACE = re.compile(r"\s*-\s+(spare_c\d+_\w+)\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
MOVE_SITES = 3


def def_sections(text):
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+(\d+)\s*;\n(.*?)^END NETS", text, re.S | re.M)
    if not units or not components or not nets:
        raise CannotPlant("no UNITS, COMPONENTS or NETS in the DEF")
    return int(units.group(1)), components, nets


def without_spares(text, doomed):
    """The DEF without the spare cells for which doomed(name, x, y) holds, nor their pins; the names taken out."""
    _, components, nets = def_sections(text)
    kept, removed = [], set()
    for line in components.group(2).splitlines(keepends=True):
        place = SPARE_PLACE.match(line)
        if place and doomed(place.group(1), int(place.group(2)), int(place.group(3))):
            removed.add(place.group(1))
        else:
            kept.append(line)
    if not removed:
        return text, removed

    # Nets left with no pin at all, the cluster's own tie nets, go with the cells.
    pin = re.compile(r"\(\s*(spare_c\d+_\w+)\s+\S+\s*\)\s*")
    statements = []
    for statement in re.split(r"(?<=;\n)", nets.group(2)):
        if not statement.strip():
            continue
        changed = pin.sub(lambda match: "" if match.group(1) in removed else match.group(0), statement)
        head = re.split(r"\s\+\s", changed, maxsplit=1)[0]
        if changed != statement and "(" not in head:
            continue
        statements.append(changed)

    text = (text[:components.start()] + f"COMPONENTS {len(kept)} ;\n" + "".join(kept) + text[components.end(2):nets.start()]
            + f"NETS {len(statements)} ;\n" + "".join(statements) + text[nets.end(2):])
    return text, removed


def spares_region(inputs, folder):
    """Every spare and tie cell with its corner in a 300 x 250 um window of the south band taken out, with its pins."""
    text = read(inputs.layout)
    units = def_sections(text)[0]
    left, bottom, right, top = (value * units for value in SPARE_WINDOW)
    text, removed = without_spares(text, lambda name, x, y: left <= x < right and bottom <= y < top)
    if not removed:
        raise CannotPlant(f"no spare cell in the window {SPARE_WINDOW} um")
    return {"CHECK_DEF": write(os.path.join(folder, "spares_region.def"), text)}


# spares used by an ECO

def used_spares(inputs):
    """Rows of the record of used spares, as (instance, line)."""
    if not inputs.used:
        raise CannotPlant("no record of used spares (CHECK_USED_SPARES)")
    rows = [(line.split()[0], line) for line in read(inputs.used).splitlines(keepends=True)
            if line.strip() and not line.lstrip().startswith("#")]
    if not rows:
        raise CannotPlant(f"no used spare in {inputs.used}")
    return rows


def used_spare_moved(inputs, folder):
    """The first used spare of the record moved three sites to the east."""
    name = used_spares(inputs)[0][0]
    text = read(inputs.layout)
    site = re.search(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\w+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)
    if not site:
        raise CannotPlant("no ROW with a site step in the DEF")
    place = re.compile(rf"^(\s*-\s+{re.escape(name)}\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)", re.M)
    text, count = place.subn(lambda match: match.group(1) + str(int(match.group(2)) + MOVE_SITES * int(site.group(1))),
                             text, count=1)
    if not count:
        raise CannotPlant(f"{name} is not placed in the DEF")
    return {"CHECK_DEF": write(os.path.join(folder, "used_spare_moved.def"), text)}


def used_spare_missing(inputs, folder):
    """The last used spare of the record taken out of the DEF, with its pins."""
    name = used_spares(inputs)[-1][0]
    text, removed = without_spares(read(inputs.layout), lambda instance, x, y: instance == name)
    if not removed:
        raise CannotPlant(f"{name} is not placed in the DEF")
    return {"CHECK_DEF": write(os.path.join(folder, "used_spare_missing.def"), text)}


def used_spare_unlisted(inputs, folder):
    """The first used spare left out of the record, while the DEF keeps it connected."""
    name, line = used_spares(inputs)[0]
    text = read(inputs.used)
    return {"CHECK_USED_SPARES": write(os.path.join(folder, "used_spare_unlisted.txt"), text.replace(line, "", 1))}


# clock-path slew

def unreadable_limit(inputs, folder):
    """A clock-path slew limit without its value."""
    path = write(os.path.join(folder, "unreadable_limit.sdc"),
                 read(inputs.sdcs[0]) + "\nset_max_transition -clock_path [get_clocks clk]\n")
    return {"CHECK_SDCS": " ".join([path] + inputs.sdcs[1:])}


def missing_source(inputs, folder):
    """An SDC that sources a file that is not there."""
    path = write(os.path.join(folder, "missing_source.sdc"),
                 read(inputs.sdcs[0]) + f"\nsource {os.path.join(folder, 'missing_limits.sdc')}\n")
    return {"CHECK_SDCS": " ".join([path] + inputs.sdcs[1:])}


FAULTS = [
    (thirty_sinks, "layout-check-fanout", "FAIL  fanout:", ("fanout.tsv", "30\t0\t0\t0\t30\t0\t1\t1\tfault_flop/Q\n")),
    (cut_netlist, "layout-check-fanout", "FAIL  fanout: cannot read the inputs", None),
    (late_memory_clocks, "layout-check-clocks", "FAIL  clocks: the memories are clocked", None),
    (no_fast_parasitics, "layout-check-clocks", "FAIL  clocks: missing", None),
    (over_current, "layout-check-current", "FAIL  current density: VDD on TopMetal1", None),
    (garbled_current, "layout-check-current", "cannot read 'Metal1,12.5,oops'", None),
    (missing_current, "layout-check-current", "FAIL  current density: no current file", None),
    (top_metal2_box, "layout-check-top-metal2", "FAIL  TopMetal2: 1 shapes in the GDS", None),
    (top_metal2_strap, "layout-check-top-metal2", "statements in the DEF", None),
    (not_a_gds, "layout-check-top-metal2", "FAIL  TopMetal2: cannot read the inputs", None),
    (unreadable_limit, "layout-check-clock-slew", "cannot read the value of 'set_max_transition -clock_path", None),
    (missing_source, "layout-check-clock-slew", "FAIL  clock slew: missing", None),
    (spares_region, "layout-check-spares", "listed cells missing from COMPONENTS",
     ("spares.txt", "from some row position")),
]

# run only with an ECO's record of used spares
USED_SPARE_FAULTS = [
    (used_spare_moved, "layout-check-spares", "used spares away from their listed place or orientation", None),
    (used_spare_missing, "layout-check-spares", "used spares missing from COMPONENTS", None),
    (used_spare_unlisted, "layout-check-spares", "spares on logic nets that the record of used spares lacks", None),
]


# input that each make variable of a check names
PLANTED_INPUTS = {"CHECK_NETLIST": "netlist", "CHECK_DEF": "layout", "CHECK_GDS": "gds", "CHECK_SPEF_SLOW": "spef_slow",
                  "CHECK_SPEF_FAST": "spef_fast", "CHECK_CURRENTS": "currents", "CHECK_SDCS": "sdcs",
                  "CHECK_USED_SPARES": "used"}


def plant_in_place(inputs, name):
    """Plants one fault over the check's own inputs, for a run of the check on a copy of the build."""
    plants = {plant.__name__: plant for plant, *_ in FAULTS + USED_SPARE_FAULTS}
    if name not in plants:
        print(f"no fault {name}, only {', '.join(plants)}")
        return 1
    with tempfile.TemporaryDirectory() as folder:
        try:
            planted = plants[name](inputs, folder)
        except (OSError, CannotPlant) as error:
            print(f"{name} could not be planted: {error}")
            return 1
        for key, value in planted.items():
            source = value.split()[0]
            target = getattr(inputs, PLANTED_INPUTS[key])
            if isinstance(target, list):
                target = target[0]

            # Each input is replaced, not rewritten, so that a copy of the build made with hard links leaves the
            # original alone. A fault that leaves an input out removes it.
            if os.path.isdir(target):
                shutil.rmtree(target)
            elif os.path.exists(target):
                os.remove(target)
            if os.path.isdir(source):
                shutil.copytree(source, target)
            elif os.path.isfile(source):
                shutil.copyfile(source, target)
            print(f"planted {name} in {target}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work")
    parser.add_argument("--make", help="make command that runs one check")
    parser.add_argument("--plant", metavar="FAULT", help="plant one fault over the inputs themselves and stop")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--spef-slow", required=True)
    parser.add_argument("--spef-fast", required=True)
    parser.add_argument("--currents", required=True)
    parser.add_argument("--sdcs", nargs="+", required=True)
    parser.add_argument("--used", help="an ECO's record of used spares, for the faults of used spares")
    inputs = parser.parse_args()
    if inputs.plant:
        return plant_in_place(inputs, inputs.plant)
    if not inputs.work or not inputs.make:
        parser.error("--work and --make are needed to check the faults")

    caught = missed = 0
    for plant, target, message, in_file in FAULTS + (USED_SPARE_FAULTS if inputs.used else []):
        name = plant.__name__
        folder = os.path.join(inputs.work, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        try:
            planted = plant(inputs, folder)
        except (OSError, CannotPlant) as error:
            print(f"missed {name}: the fault could not be planted: {error}")
            missed += 1
            continue
        if inputs.used:
            planted = {"CHECK_USED_SPARES": inputs.used} | planted
        settings = [f"{key}={value}" for key, value in planted.items()] + [f"CHECKS_BUILD={folder}"]
        result = subprocess.run(inputs.make.split() + [target] + settings, capture_output=True, text=True)
        found = message in result.stdout
        if in_file:
            path = os.path.join(folder, in_file[0])
            found = found and os.path.isfile(path) and in_file[1] in read(path)
        if result.returncode != 0 and found:
            print(f"caught {name}: {message}")
            caught += 1
        else:
            print(f"missed {name}: exit {result.returncode}, " + ("the message is there" if found else f"no '{message}'"))
            missed += 1
    print(f"layout faults: {caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
