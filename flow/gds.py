"""Merge the final DEF with the kit's cell and memory layouts into one GDS."""
import argparse
import os
import sys

import klayout.db as db

MEMORIES = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
# Layers of the kit: drawing and pin datatypes of the routing metals.
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN = 0, 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True, help="layer map of the LEF/DEF reader")
    parser.add_argument("--top", default="hussar_eca")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lef_files = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
                 os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lef_files += [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in MEMORIES]
    gds_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    gds_files += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in MEMORIES]
    for path in lef_files + gds_files + [args.def_file, args.map]:
        if not os.path.isfile(path):
            sys.exit(f"gds: missing {path}")

    # DEF with the cells' own layouts in place of their LEF abstracts
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.abspath(args.map)
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = gds_files
    lefdef.macro_resolution_mode = 0
    lefdef.produce_fills = True
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Every cell that the design places must come from a layout, not from a LEF outline.
    macros = set()
    for path in lef_files:
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    masters = {layout.cell(instance.cell_index).name for instance in top.each_inst()} & macros
    library = set()
    for path in gds_files:
        other = db.Layout()
        other.read(path)
        library.update(cell.name for cell in other.each_cell())
    missing = sorted(name for name in masters if name not in library)
    if missing:
        sys.exit(f"gds: {len(missing)} placed cells have no layout, such as {missing[:5]}")

    # Pin shapes must also be drawn metal, or the decks see the wires end short of the ports.
    copied = 0
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        region_pin = db.Region(top.shapes(pin))
        region_drawing = db.Region(top.shapes(drawing))
        uncovered = region_pin - region_drawing
        if not uncovered.is_empty():
            top.shapes(drawing).insert(uncovered)
            copied += uncovered.count()
    top_metal2 = layout.find_layer(METALS["TopMetal2"], DRAWING)
    if top_metal2 is not None and not db.Region(top.shapes(top_metal2)).is_empty():
        sys.exit("gds: the design has shapes on TopMetal2")

    layout.write(args.out)
    print(f"gds: {args.out} with {len(masters)} cell masters, {copied} pin shapes drawn in metal")


if __name__ == "__main__":
    main()
