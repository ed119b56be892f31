#!/usr/bin/env python3
"""Copy the pin shapes of the hand-off GDS onto their drawing layers."""
# A top that routes onto the block's pins sees only the drawing purpose, and
# on sky130 the merged GDS carries the pins on the pin purpose (datatype 16)
# alone, so the top's wires can stop short of them.

import argparse
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = (68, 69, 70, 71, 72)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"FAIL no cell {arguments.top} in {arguments.gds}")
        return 1

    copied = 0
    for layer in METAL_LAYERS:
        pins = layout.find_layer(layer, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(layer, DRAWING_DATATYPE)
        for shape in top.shapes(pins).each():
            top.shapes(drawing).insert(shape)
            copied += 1
    if copied == 0:
        print(f"FAIL no pin shapes on datatype {PIN_DATATYPE} in {arguments.top}")
        return 1

    layout.write(arguments.gds)
    print(f"copied {copied} pin shapes of {arguments.top} onto the drawing layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
