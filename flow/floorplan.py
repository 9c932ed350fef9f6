#!/usr/bin/env python3
# ===========================================================================
# floorplan.py : die and core from the synthesized area
# ===========================================================================

import argparse
import json
import math
import os
import re
import sys

from layout_data import column_slots, numbers, read_lef, read_netlist_instances, read_settings

parser = argparse.ArgumentParser()
parser.add_argument("--settings", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

settings = read_settings(args.settings)
masters, sites = read_lef([settings["TECH_LEF"], settings["SC_LEF"], settings["SRAM_LEF"]])
site_width, row_height = sites[settings["PLACE_SITE"]]
sram = masters[settings["SRAM_MASTER"]]

# ---------------------------------------------------------------------------
# Cell area, scan flops counted as their twins
# ---------------------------------------------------------------------------

instances = read_netlist_instances(args.netlist, masters)
flop_pattern = re.compile(r"^(sky130_fd_sc_hd__)(e?df\w+)$")
scan_twins = {}
cell_area = 0.0
scan_growth = 0.0
flop_count = 0
macro_names = []
for name, master_name in instances:
    master = masters[master_name]
    if master_name == settings["SRAM_MASTER"]:
        macro_names.append(name)
        continue
    area = master.width * master.height
    cell_area += area
    match = flop_pattern.match(master_name)
    if match:
        twin_name = match.group(1) + "s" + match.group(2)
        if twin_name not in masters:
            sys.exit("floorplan: %s has no scan twin" % master_name)
        scan_twins[master_name] = twin_name
        twin = masters[twin_name]
        scan_growth += twin.width * twin.height - area
        flop_count += 1

macro_area = len(macro_names) * sram.width * sram.height
if len(macro_names) != 10:
    sys.exit("floorplan: expected 10 SRAM macros, found %d" % len(macro_names))

# ---------------------------------------------------------------------------
# Core area at the target utilization
# ---------------------------------------------------------------------------

# Taps come every second TAP_DISTANCE of row outside the macros, so their
# area grows with the free core area.
tap = masters[settings["TAP_CELL_NAME"]]
tap_share = tap.width * tap.height / (row_height * 2 * float(settings["TAP_DISTANCE"]))
utilization = float(settings["CORE_UTILIZATION"]) / 100.0
placed_area = cell_area + scan_growth
core_area = (placed_area + macro_area * (1.0 - tap_share)) / (utilization - tap_share)

# ---------------------------------------------------------------------------
# Die of the given aspect around that core
# ---------------------------------------------------------------------------

ratio = float(settings["DIE_ASPECT_RATIO"])
margin_x = float(settings["CORE_MARGIN_X"])
margin_y = float(settings["CORE_MARGIN_Y"])
channel = float(settings["MACRO_CHANNEL"])
grid = float(settings["SRAM_ROW_GRID"])
offset_low, offset_high = numbers(settings["SRAM_TOP_OFFSET"])
pitch = float(settings["SRAM_Y_PITCH"])

if settings.get("DIE_SIZE"):
    # The outline frozen with the RTL
    die_width, die_height = numbers(settings["DIE_SIZE"])
    core_width = round((die_width - 2 * margin_x) / site_width) * site_width
    core_height = round((die_height - 2 * margin_y) / row_height) * row_height
else:
    linear = 2 * margin_y * ratio + 2 * margin_x
    constant = 4 * margin_x * margin_y - core_area
    die_height = (linear + math.sqrt(linear * linear - 4 * ratio * constant)) / (2 * ratio)

    # Four SRAMs and five channels stack in each column. The places where an
    # SRAM top edge meets the grid rule are a few um apart, so the core grows
    # by rows until the column fits with every channel wide enough.
    core_height = round((die_height - 2 * margin_y) / row_height) * row_height
    while column_slots(margin_y, margin_y + core_height, sram.height, pitch,
                       grid, offset_low, offset_high)[1] < channel:
        core_height += row_height
    core_width = round((ratio * (core_height + 2 * margin_y) - 2 * margin_x) / site_width) * site_width

die = [0.0, 0.0, round(core_width + 2 * margin_x, 3), round(core_height + 2 * margin_y, 3)]
core = [margin_x, margin_y, round(margin_x + core_width, 3), round(margin_y + core_height, 3)]
die_area = die[2] * die[3]
tap_area = tap_share * (core_width * core_height - macro_area)
outline_utilization = (placed_area + tap_area + macro_area) / (core_width * core_height)

outline = {
    "die": die,
    "core": core,
    "site_width": site_width,
    "row_height": row_height,
    "cell_count": len(instances) - len(macro_names),
    "flop_count": flop_count,
    "cell_area_um2": round(cell_area, 1),
    "scan_growth_um2": round(scan_growth, 1),
    "tap_area_um2": round(tap_area, 1),
    "macro_area_um2": round(macro_area, 1),
    "die_area_mm2": round(die_area / 1e6, 4),
    "aspect": round(die[2] / die[3], 4),
    "utilization_pct": round(100 * outline_utilization, 2),
    "macros": macro_names,
}
os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "outline.json"), "w") as stream:
    json.dump(outline, stream, indent=1)

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

with open(os.path.join(args.out, "outline.tcl"), "w") as stream:
    stream.write("initialize_floorplan -site %s \\\n" % settings["PLACE_SITE"])
    stream.write("    -die_area  {%.3f %.3f %.3f %.3f} \\\n" % tuple(die))
    stream.write("    -core_area {%.3f %.3f %.3f %.3f}\n" % tuple(core))

with open(os.path.join(args.out, "scan_twins.tcl"), "w") as stream:
    stream.write("set scan_twins {\n")
    for master_name in sorted(scan_twins):
        stream.write("    %-32s %s\n" % (master_name, scan_twins[master_name]))
    stream.write("}\n")

limit = float(settings["DIE_AREA_LIMIT"])
lines = [
    "Outline from the synthesized netlist",
    "",
    "  Standard cells         %8d  %10.0f um2" % (outline["cell_count"], cell_area),
    "  Scan twin growth       %8d  %10.0f um2" % (flop_count, scan_growth),
    "  Taps, estimated                  %10.0f um2" % tap_area,
    "  Macros                 %8d  %10.0f um2" % (len(macro_names), macro_area),
    "  Core                   %8.2f x %7.2f um  %.4f mm2" % (core_width, core_height, core_width * core_height / 1e6),
    "  Die                    %8.2f x %7.2f um  %.4f mm2" % (die[2], die[3], die_area / 1e6),
    "  Aspect (width/height)  %8.4f" % (die[2] / die[3]),
    "  Utilization            %8.2f %%  (target %s %%)" % (100 * outline_utilization, settings["CORE_UTILIZATION"]),
    "  Die area limit         %8.2f mm2" % limit,
]
report = "\n".join(lines) + "\n"
open(os.path.join(args.out, "outline.rpt"), "w").write(report)
sys.stdout.write(report)
if die_area / 1e6 >= limit:
    sys.exit("floorplan: the die of %.3f mm2 is not under %.1f mm2" % (die_area / 1e6, limit))
