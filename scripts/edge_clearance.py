#!/usr/bin/env python3
"""How close the block's shapes come to each die edge, leaving out the pins and the wires on their own layer."""

import argparse
import sys

import pya

# GDS layer numbers of the kit, drawing datatype 0 and pin datatype 2
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
PIN_LAYER = {"west": "Metal3", "east": "Metal3", "north": "Metal2", "south": None}
NEAR = 0.75


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--width", type=float, default=2268.0, help="die width in um")
    parser.add_argument("--height", type=float, default=1134.0, help="die height in um")
    arguments = parser.parse_args()

    layout = pya.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    found = {edge: [] for edge in PIN_LAYER}
    for name, number in LAYERS.items():
        shapes = pya.Region(top.begin_shapes_rec(layout.layer(number, 0)))
        shapes.merge()
        pins = pya.Region(top.begin_shapes_rec(layout.layer(number, 2)))
        if shapes.is_empty():
            print(f"edge clearance: no shapes on {name} in {arguments.gds}")
            return 1
        for edge in found:
            counted = shapes
            if PIN_LAYER[edge] == name and not pins.is_empty():
                counted = shapes - shapes.interacting(pins)
            distances = []
            for polygon in counted.each():
                box = polygon.bbox()
                distances.append({"west": box.left * dbu, "east": arguments.width - box.right * dbu,
                                  "south": box.bottom * dbu, "north": arguments.height - box.top * dbu}[edge])
            if distances:
                found[edge].append((round(min(distances), 3), name))

    print(f"{'Edge':<6} {'Closest':>8}  Layers within {NEAR} um of the edge")
    for edge, values in found.items():
        values.sort()
        near = ", ".join(f"{name} at {distance:.3f} um" for distance, name in values if distance <= NEAR) or "none"
        print(f"{edge:<6} {values[0][0]:>8.3f}  {near} (nearest {values[0][1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
