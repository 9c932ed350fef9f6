#!/usr/bin/env python3
# ===========================================================================
# pin_place.py : pins by edge and order
# ===========================================================================

import argparse
import json
import os
import re
import sys

from layout_data import read_settings

parser = argparse.ArgumentParser()
parser.add_argument("--settings", required=True)
parser.add_argument("--outline", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

settings = read_settings(args.settings)
outline = json.load(open(args.outline))
_, _, die_width, die_height = outline["die"]
core_x0, _, core_x1, _ = outline["core"]
pitch = float(settings["PIN_PITCH"])

# ---------------------------------------------------------------------------
# Ports of the top
# ---------------------------------------------------------------------------

ports = []
text = open(args.netlist).read()
top = re.search(r"^module\s+%s\b.*?^endmodule" % re.escape(os.environ.get("DESIGN", "peebles_hist")), text, re.S | re.M)
if not top:
    sys.exit("pin_place: no top module in " + args.netlist)
for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", top.group(0), re.M):
    if match.group(2):
        high, low = int(match.group(3)), int(match.group(4))
        for bit in range(min(low, high), max(low, high) + 1):
            ports.append("%s[%d]" % (match.group(5), bit))
    else:
        ports.append(match.group(5))

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

tracks = {}
for line in open(settings["TRACKS_TCL"]):
    words = line.split()
    if len(words) >= 10 and words[0] == "make_tracks":
        values = dict(zip([word.lstrip("-") for word in words[2::2]], [float(word) for word in words[3::2]]))
        tracks[words[1]] = values

def on_track(value, layer, axis):
    offset = tracks[layer][axis + "_offset"]
    step = tracks[layer][axis + "_pitch"]
    return round(offset + round((value - offset) / step) * step, 3)

side_layer = settings["IO_PLACER_H"]
north_layer = settings["IO_PLACER_V"]

# ---------------------------------------------------------------------------
# West edge, lanes in PHY order
# ---------------------------------------------------------------------------

# Lane 0 takes the north quarter and lane 3 the south one. Each lane's clock
# sits in the middle of its data pins.
places = []
band = die_height / 4
for lane in range(4):
    group = ["lane%d_rxd[%d]" % (lane, bit) for bit in range(10)]
    group += ["lane%d_clk" % lane]
    group += ["lane%d_rxd[%d]" % (lane, bit) for bit in range(10, 20)]
    middle = die_height - (lane + 0.5) * band
    for index, name in enumerate(group):
        y = middle + (len(group) / 2 - 0.5 - index) * pitch
        places.append((name, side_layer, 0.0, on_track(y, side_layer, "y")))

# ---------------------------------------------------------------------------
# East edge, output stream in the middle third
# ---------------------------------------------------------------------------

group = ["out_valid"] + ["out_data[%d]" % bit for bit in range(64)]
step = min(pitch, die_height / 3 / len(group))
for index, name in enumerate(group):
    y = die_height / 2 + (len(group) / 2 - 0.5 - index) * step
    places.append((name, side_layer, die_width, on_track(y, side_layer, "y")))

# ---------------------------------------------------------------------------
# North edge, control from west to east
# ---------------------------------------------------------------------------

# Lane resets and lane scan chains sit over the lane strip, the ring west of
# the middle, core_clk in the middle and the core's own pins east of it.
lane_group = []
for lane in range(4):
    lane_group += ["rst_lane%d_n" % lane, "scan_in[%d]" % lane, "scan_out[%d]" % lane]
lane_group += ["scan_en", "scan_mode"]
ring_group = ["ring_clk", "rst_ring_n", "ring_in_valid"]
ring_group += ["ring_in_data[%d]" % bit for bit in range(8)]
ring_group += ["ring_out_valid"] + ["ring_out_data[%d]" % bit for bit in range(8)]
ring_group += ["scan_in[4]", "scan_out[4]"]
core_group = ["rst_core_n"]
for chain in range(5, 12):
    core_group += ["scan_in[%d]" % chain, "scan_out[%d]" % chain]

middle = die_width / 2
starts = [
    (lane_group, core_x0 + 2 * pitch),
    (ring_group, middle - 4 * pitch - (len(ring_group) - 1) * pitch),
    (["core_clk"], middle),
    (core_group, middle + 2 * pitch),
]
for group, start in starts:
    for index, name in enumerate(group):
        places.append((name, north_layer, on_track(start + index * pitch, north_layer, "x"), die_height))

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

placed = [name for name, _, _, _ in places]
missing = sorted(set(ports) - set(placed))
unknown = sorted(set(placed) - set(ports))
twice = sorted(name for name in set(placed) if placed.count(name) > 1)
if missing or unknown or twice:
    sys.exit("pin_place: unplaced %s, not ports %s, placed twice %s" % (missing, unknown, twice))

os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "pins.tcl"), "w") as stream:
    for name, layer, x, y in places:
        stream.write("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -force_to_die_boundary\n"
                     % (name, layer, x, y))
print("pin_place: %d pins on the west, east and north edges" % len(places))
