#!/usr/bin/env python3
"""Shapes on TopMetal2 in the final GDS and DEF, where there must be none."""

import argparse
import re
import sys

from layout_files import ReadError, def_section

GDS_LAYER = 134
DEF_LAYER = "TopMetal2"
SECTIONS = ["TRACKS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "FILLS", "VIAS"]


def gds_shapes(path):
    """{cell: shapes} of every cell of the file with shapes on the layer, any datatype, and the number of cells."""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    if layout.cells() == 0:
        raise ReadError(f"{path}: no cells")
    layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer == GDS_LAYER]
    found = {}
    for cell in layout.each_cell():
        count = sum(cell.shapes(index).size() for index in layers)
        if count:
            found[cell.name] = count
    return found, layout.cells(), sorted({layout.get_info(index).datatype for index in layers})


def lef_vias_on(path):
    """LEF vias that have a shape on the layer."""
    text = open(path).read()
    names = set()
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M | re.I):
        if re.search(rf"^\s*LAYER\s+{DEF_LAYER}\s*;", body, re.M):
            names.add(name)
    return names


def def_uses(path, vias):
    """{section: statements} of the DEF that name the layer or a via with a shape on it."""
    text = open(path).read()
    if not re.search(r"^DESIGN\s+\S+", text, re.M):
        raise ReadError(f"{path}: not a DEF")
    section = def_section(text, "VIAS") or ""
    for name, body in re.findall(r"-\s+(\S+)(.*?);", section, re.S):
        if re.search(rf"\b{DEF_LAYER}\b", body):
            vias.add(name)
    pattern = re.compile(rf"\b{DEF_LAYER}\b" + "".join(rf"|(?<![\w.]){re.escape(name)}(?![\w.])" for name in sorted(vias)))
    found = {}
    for name in SECTIONS:
        body = def_section(text, name) if name != "TRACKS" else "\n".join(re.findall(r"^TRACKS .*$", text, re.M))
        if body:
            hits = [line.strip() for line in body.splitlines() if pattern.search(line)]
            if hits:
                found[name] = hits
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF, for the vias that reach the layer")
    arguments = parser.parse_args()

    try:
        in_gds, cells, datatypes = gds_shapes(arguments.gds)
        in_def = def_uses(arguments.layout, lef_vias_on(arguments.lef))
    except (OSError, RuntimeError, ReadError, ImportError) as error:
        print(f"FAIL  TopMetal2: cannot read the inputs: {error}")
        return 1

    print(f"TopMetal2 (GDS layer {GDS_LAYER}) in {arguments.gds}: {sum(in_gds.values())} shapes in {len(in_gds)} of {cells} cells"
          + (f", datatypes {', '.join(map(str, datatypes))}" if datatypes else ""))
    for cell, count in sorted(in_gds.items(), key=lambda item: -item[1])[:10]:
        print(f"  {count:>8}  {cell}")
    print(f"TopMetal2 in {arguments.layout}: {sum(len(lines) for lines in in_def.values())} statements")
    for section, lines in in_def.items():
        for line in lines[:5]:
            print(f"  {section:<12} {line[:100]}")
    print()
    if in_gds or in_def:
        where = [f"{sum(in_gds.values())} shapes in the GDS"] if in_gds else []
        where += [f"{sum(len(lines) for lines in in_def.values())} statements in the DEF"] if in_def else []
        print(f"FAIL  TopMetal2: {' and '.join(where)}")
        return 1
    print("TopMetal2: passed, the layout has no shape on it, so the kit's TM2.bR spacing rule has nothing to judge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
