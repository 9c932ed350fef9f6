#!/usr/bin/env python3
# ===========================================================================
# mark_gates.py : SRAM port clock gates marked on the die picture
# ===========================================================================

import argparse
import re
import sys

import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--picture", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--pattern", default=r"^.+\.u_\w+\.u_(write|read)_gate\.u_cell$")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

# Gate placements
gates = []
for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
    if re.search(args.pattern, name.replace("\\", "")):
        gates.append((int(x), int(y)))
if len(gates) != 20:
    sys.exit(f"mark_gates: {len(gates)} gates found in {args.def_file}, expected 20")

picture = lay.PixelBuffer.read_png(args.picture)
width = picture.width()
height = picture.height()
scale_x = width / (die[2] - die[0])
scale_y = height / (die[3] - die[1])

# A cyan square of 15 pixels round each gate, two pixels wide
cyan = 0xFF00E8FF
for x, y in gates:
    column = int((x - die[0]) * scale_x)
    row = height - 1 - int((y - die[1]) * scale_y)
    for offset in range(-7, 8):
        for edge in (-7, -6, 6, 7):
            for px, py in ((column + offset, row + edge), (column + edge, row + offset)):
                if 0 <= px < width and 0 <= py < height:
                    picture.set_pixel(px, py, cyan)

picture.write_png(args.output)
print(f"mark_gates: {len(gates)} gates marked, {units} database units per micron")
