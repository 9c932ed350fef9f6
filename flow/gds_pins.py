#!/usr/bin/env python3
# ===========================================================================
# gds_pins.py : pin shapes copied onto the drawing layers
# ===========================================================================

import argparse
import sys

import klayout.db as db

# Metal layers of sky130 with their pin and drawing datatypes
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.cell(args.top)
if top is None:
    sys.exit("gds_pins: no top cell %s in %s" % (args.top, args.input))

# Pins of the top cell only. The top's wires may stop at a pin shape, which
# exists on the pin datatype alone, so the shape is drawn in metal as well.
copied = 0
for name, number in METALS.items():
    pins = top.shapes(layout.layer(number, PIN_DATATYPE))
    drawing = top.shapes(layout.layer(number, DRAWING_DATATYPE))
    for shape in pins.each():
        drawing.insert(shape)
        copied += 1

layout.write(args.output)
print("gds_pins: %d pin shapes of %s drawn in metal" % (copied, args.top))
