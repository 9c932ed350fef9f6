#!/usr/bin/env python3
# ===========================================================================
# mark_gates.py : SRAM clock gates marked on the die picture
# ===========================================================================

import argparse
import re
import sys

import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--picture", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--port-pattern", default=r"^.+\.u_\w+\.u_(write|read)_gate\.u_cell$")
parser.add_argument("--capture-pattern", default=r"^.+\.u_\w+\.u_capture_gate\.u_cell$")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

# Gate placements
expected = {"port": 20, "capture": 10}
gates = {"port": [], "capture": []}
for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
    name = name.replace("\\", "")
    if re.search(args.port_pattern, name):
        gates["port"].append((int(x), int(y)))
    elif re.search(args.capture_pattern, name):
        gates["capture"].append((int(x), int(y)))
counts = {kind: len(places) for kind, places in gates.items()}
if counts != expected:
    sys.exit(f"mark_gates: {sum(counts.values())} gates found in {args.def_file} "
             f"({counts['port']} port, {counts['capture']} capture), expected 30 (20 port, 10 capture)")

picture = lay.PixelBuffer.read_png(args.picture)
width = picture.width()
height = picture.height()
scale_x = width / (die[2] - die[0])
scale_y = height / (die[3] - die[1])


def paint(points, colour):
    for px, py in points:
        if 0 <= px < width and 0 <= py < height:
            picture.set_pixel(px, py, colour)


def pixel(x, y):
    return int((x - die[0]) * scale_x), height - 1 - int((y - die[1]) * scale_y)


# Port gates as cyan squares of 15 pixels, capture gates as white crosses of
# 21 pixels, both two pixels wide. A capture gate often sits a few pixels
# from its macro's read gate, so its cross reaches out of the square.
for x, y in gates["port"]:
    column, row = pixel(x, y)
    paint([(column + offset, row + edge) for offset in range(-7, 8) for edge in (-7, -6, 6, 7)]
          + [(column + edge, row + offset) for offset in range(-7, 8) for edge in (-7, -6, 6, 7)],
          0xFF00E8FF)
for x, y in gates["capture"]:
    column, row = pixel(x, y)
    paint([(column + offset + thickness, row + sign * offset)
           for offset in range(-10, 11) for sign in (-1, 1) for thickness in (0, 1)],
          0xFFFFFFFF)

picture.write_png(args.output)
print(f"mark_gates: {counts['port']} port gates and {counts['capture']} capture gates marked, "
      f"{units} database units per micron")
