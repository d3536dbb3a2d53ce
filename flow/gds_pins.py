#!/usr/bin/env python3
"""Block pin shapes as drawn metal"""

import argparse
import sys

import klayout.db as db

# Metal layers of sky130 with their pin and drawing datatypes
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", default="photon_compressor")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_pins: no cell {args.top} in {args.gds}")

    # Copy the top cell's pin shapes onto the drawing layer
    # The top level's wires can stop short of a pin that is drawn on the pin
    # datatype alone, so every pin shape is also drawn as metal.
    copied = 0
    for name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(pin_layer)
        for shape in shapes.each():
            top.shapes(drawing_layer).insert(shape)
            copied += 1
        print(f"gds_pins: {name} {shapes.size()} pin shapes")
    if copied == 0:
        sys.exit(f"gds_pins: {args.gds} has no pin shapes in {args.top}")
    layout.write(args.out)
    print(f"gds_pins: {copied} pin shapes drawn on datatype {DRAWING_DATATYPE}, wrote {args.out}")


if __name__ == "__main__":
    main()
