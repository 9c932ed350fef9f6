#!/usr/bin/env python3
# ===========================================================================
# macro_place.py : SRAM columns and pairs by rule
# ===========================================================================

import argparse
import json
import math
import os
import re
import sys

from layout_data import column_slots, numbers, read_lef, read_settings

parser = argparse.ArgumentParser()
parser.add_argument("--settings", required=True)
parser.add_argument("--outline", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

settings = read_settings(args.settings)
outline = json.load(open(args.outline))
masters, _ = read_lef([settings["SRAM_LEF"]])
sram = masters[settings["SRAM_MASTER"]]
width, height = sram.width, sram.height
site_width = outline["site_width"]
core_x0, core_y0, core_x1, core_y1 = outline["core"]

# ---------------------------------------------------------------------------
# Macros by name
# ---------------------------------------------------------------------------

# Each bank holds set 0 and set 1, and the seabed search holds the two
# waveform memories. The flattened name tells which is which.
bank_pattern = re.compile(r"^u_bank_(1064|532)_([01])[./]u_set([01])[./]u_macro$")
wave_pattern = re.compile(r"^u_seabed[./]u_wave([01])[./]u_macro$")
roles = {}
for name in outline["macros"]:
    bank = bank_pattern.match(name)
    wave = wave_pattern.match(name)
    if bank:
        roles[("bank", bank.group(1), int(bank.group(2)), int(bank.group(3)))] = name
    elif wave:
        roles[("wave", int(wave.group(1)))] = name
    else:
        sys.exit("macro_place: %s is no known bank or waveform memory" % name)
if len(roles) != 10:
    sys.exit("macro_place: expected 8 bank and 2 waveform memories, found %d" % len(roles))

# ---------------------------------------------------------------------------
# Columns
# ---------------------------------------------------------------------------

def snap_x(x, up):
    steps = (x - core_x0) / site_width
    steps = math.ceil(steps - 1e-6) if up else math.floor(steps + 1e-6)
    return round(core_x0 + steps * site_width, 3)

channels = numbers(settings["CHANNEL_WIDTHS"])
x_1064 = snap_x(core_x0 + float(settings["LANE_STRIP_WIDTH"]) + channels[0], True)
x_532 = snap_x(x_1064 + width + channels[1], True)
x_wave = snap_x(core_x1 - float(settings["EAST_STRIP_WIDTH"]) - width, False)
filter_width = x_wave - channels[3] - (x_532 + width + channels[2])
if filter_width <= 0:
    sys.exit("macro_place: no room for the filter between the 532 nm column and the waveform pair")

# ---------------------------------------------------------------------------
# Places of the four slots
# ---------------------------------------------------------------------------

# The top edge of every SRAM sits 0.8 to 1.5 um above a line of the 6.9 um
# grid, because SRAM columns routed so and overflowed at other offsets. In y
# the SRAMs keep to the met3 track pitch, which carries their side pins, and
# not to the rows, whose pitch leaves channels of either 59.5 or 73 um.
grid = float(settings["SRAM_ROW_GRID"])
offset_low, offset_high = numbers(settings["SRAM_TOP_OFFSET"])
pitch = float(settings["SRAM_Y_PITCH"])
slots, least_channel = column_slots(core_y0, core_y1, height, pitch, grid, offset_low, offset_high)
if least_channel < float(settings["MACRO_CHANNEL"]):
    sys.exit("macro_place: a channel of %.1f um is under %s um" % (least_channel, settings["MACRO_CHANNEL"]))

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# The two sets of a bank stack as R0 below and MX above, so that both read
# ports (dout1, clk1) face the channel between them. Bank 0 of a wavelength
# takes the north pair of its column, and the waveform pair sits level with
# it.
places = []
for column, x in (("1064", x_1064), ("532", x_532)):
    for bank, lower in ((1, 0), (0, 2)):
        places.append((roles[("bank", column, bank, 0)], x, slots[lower], "R0"))
        places.append((roles[("bank", column, bank, 1)], x, slots[lower + 1], "MX"))
places.append((roles[("wave", 0)], x_wave, slots[2], "R0"))
places.append((roles[("wave", 1)], x_wave, slots[3], "MX"))

# ---------------------------------------------------------------------------
# Slivers
# ---------------------------------------------------------------------------

# A strip between a macro's halo and the core edge or another macro that is
# too narrow for a tap is blocked.
halo_x, halo_y = numbers(settings["MACRO_PLACE_HALO"])
least = float(settings["ROW_MIN_WIDTH"])
boxes = [(x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y) for _, x, y, _ in places]
slivers = []
for box in boxes:
    others = [other for other in boxes if other != box]
    west = max([core_x0] + [o[2] for o in others if o[2] <= box[0] and o[1] < box[3] and o[3] > box[1]])
    east = min([core_x1] + [o[0] for o in others if o[0] >= box[2] and o[1] < box[3] and o[3] > box[1]])
    south = max([core_y0] + [o[3] for o in others if o[3] <= box[1] and o[0] < box[2] and o[2] > box[0]])
    north = min([core_y1] + [o[1] for o in others if o[1] >= box[3] and o[0] < box[2] and o[2] > box[0]])
    if 0 < box[0] - west < least:
        slivers.append((west, box[1], box[0], box[3]))
    if 0 < east - box[2] < least:
        slivers.append((box[2], box[1], east, box[3]))
    if 0 < box[1] - south < least:
        slivers.append((box[0], south, box[2], box[1]))
    if 0 < north - box[3] < least:
        slivers.append((box[0], box[3], box[2], north))

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# Each lane receiver, both halves of its elastic buffer included, stays in
# its quarter of the lane strip next to its pins with its own deskew FIFO,
# lane 0 in the north, so that each Gray pointer bus stays short. The output
# registers stay at the east edge beside their pins. Brackets in instance
# names may come escaped.
band = (core_y1 - core_y0) / 4
strip_east = core_x0 + float(settings["LANE_STRIP_WIDTH"])
regions = [("lane%d" % lane, r"^(u_lane%d|u_deskew[./]g_lane\\?\[%d\\?\])[./]" % (lane, lane),
            (core_x0, core_y1 - (lane + 1) * band, strip_east, core_y1 - lane * band))
           for lane in range(4)]
third = (core_y1 - core_y0) / 3
regions.append(("output", r"^u_output[./]out_(data|valid)",
                (core_x1 - float(settings["EAST_STRIP_WIDTH"]), core_y0 + third, core_x1, core_y1 - third)))

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "macros.tcl"), "w") as stream:
    for name, x, y, orient in places:
        stream.write("place_macro -macro_name {%s} -location {%.3f %.3f} -orientation %s -exact\n"
                     % (name, x, y, orient))
    if slivers:
        stream.write("set block [ord::get_db_block]\n")
    for box in slivers:
        stream.write("odb::dbBlockage_create $block %s\n"
                     % " ".join("[ord::microns_to_dbu %.3f]" % value for value in box))

with open(os.path.join(args.out, "regions.tcl"), "w") as stream:
    stream.write("set block [ord::get_db_block]\n")
    stream.write("set members {}\n")
    for name, pattern, box in regions:
        stream.write("set region [odb::dbRegion_create $block %s]\n" % name)
        stream.write("odb::dbBox_create $region %s\n"
                     % " ".join("[ord::microns_to_dbu %.3f]" % value for value in box))
        stream.write("odb::dbGroup_create $region %s\n" % name)
        stream.write("lappend members {%s} %s\n" % (pattern, name))
    stream.write("foreach inst [$block getInsts] {\n")
    stream.write("    foreach {pattern name} $members {\n")
    stream.write("        if {[regexp $pattern [$inst getName]]} {\n")
    stream.write("            [$block findGroup $name] addInst $inst\n")
    stream.write("        }\n")
    stream.write("    }\n")
    stream.write("}\n")

with open(os.path.join(args.out, "macros.rpt"), "w") as stream:
    stream.write("Macro placement\n\n")
    for name, x, y, orient in places:
        stream.write("  %-34s %9.3f %9.3f  %-2s  top edge %.2f on the %.1f um grid\n"
                     % (name, x, y, orient, (y + height) % grid, grid))
    stream.write("\n  Filter region width %.1f um, least channel %.1f um, %d sliver blockages\n"
                 % (filter_width, least_channel, len(slivers)))
print(open(os.path.join(args.out, "macros.rpt")).read(), end="")
