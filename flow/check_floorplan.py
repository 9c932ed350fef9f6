#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ===========================================================================

import argparse
import re
import sys

from layout_data import numbers, read_def, read_lef, read_settings

parser = argparse.ArgumentParser()
parser.add_argument("--settings", required=True)
parser.add_argument("--def", dest="def_file", required=True)
args = parser.parse_args()

settings = read_settings(args.settings)
masters, _ = read_lef([settings["SC_LEF"], settings["SRAM_LEF"]])
design = read_def(args.def_file)
faults = []
lines = []

def fault(text):
    faults.append(text)

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

die_x0, die_y0, die_x1, die_y1 = design.die
die_width, die_height = die_x1 - die_x0, die_y1 - die_y0
die_area = die_width * die_height / 1e6
aspect = die_width / die_height
lines.append("die %.2f x %.2f um, %.4f mm2, aspect %.3f" % (die_width, die_height, die_area, aspect))
if die_area >= float(settings["DIE_AREA_LIMIT"]):
    fault("die area %.4f mm2 is not under %s mm2" % (die_area, settings["DIE_AREA_LIMIT"]))
if abs(aspect - float(settings["DIE_ASPECT_RATIO"])) > 0.01:
    fault("die aspect %.3f is not %s" % (aspect, settings["DIE_ASPECT_RATIO"]))

core_x0 = die_x0 + float(settings["CORE_MARGIN_X"])
core_y0 = die_y0 + float(settings["CORE_MARGIN_Y"])
core_x1 = die_x1 - float(settings["CORE_MARGIN_X"])
core_y1 = die_y1 - float(settings["CORE_MARGIN_Y"])
core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

# Cells and taps count, fill and decap do not.
cell_area = 0.0
macro_area = 0.0
for component in design.components:
    master = masters.get(component["master"])
    if master is None:
        fault("%s has no LEF view (%s)" % (component["name"], component["master"]))
        continue
    if master.cell_class.startswith("BLOCK"):
        macro_area += master.width * master.height
    elif not re.search(r"__(fill|decap|fakediode)", component["master"]):
        cell_area += master.width * master.height
utilization = 100 * (cell_area + macro_area) / core_area
least, most = numbers(settings["UTILIZATION_RANGE"])
lines.append("utilization %.2f %% (cells %.0f um2, macros %.0f um2)" % (utilization, cell_area, macro_area))
if not least <= utilization <= most:
    fault("utilization %.2f %% is outside %g to %g %%" % (utilization, least, most))

# ---------------------------------------------------------------------------
# Macros: orientation, pairs, channels, grid rule, halos
# ---------------------------------------------------------------------------

sram = masters[settings["SRAM_MASTER"]]
macros = [c for c in design.components if c["master"] == settings["SRAM_MASTER"]]
if len(macros) != 10:
    fault("%d SRAM macros, not 10" % len(macros))
orient_names = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270",
                "FW": "MXR90", "FE": "MYR90"}
boxes = {}
for macro in macros:
    orient = orient_names.get(macro["orient"], macro["orient"])
    if macro["status"] not in ("FIXED", "FIRM", "PLACED"):
        fault("%s is not placed" % macro["name"])
        continue
    if orient not in ("R0", "MX"):
        fault("%s has orientation %s, not R0 or MX" % (macro["name"], orient))
    turned = orient in ("R90", "R270", "MXR90", "MYR90")
    width, height = (sram.height, sram.width) if turned else (sram.width, sram.height)
    boxes[macro["name"]] = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height, orient)

grid = float(settings["SRAM_ROW_GRID"])
offset_low, offset_high = numbers(settings["SRAM_TOP_OFFSET"])
channel = float(settings["MACRO_CHANNEL"])
for name, (x0, y0, x1, y1, _) in boxes.items():
    if not offset_low - 0.001 <= y1 % grid <= offset_high + 0.001:
        fault("%s top edge is %.2f um above the %.1f um grid, not %g to %g"
              % (name, y1 % grid, grid, offset_low, offset_high))
    edges = [x0 - core_x0, core_x1 - x1, y0 - core_y0, core_y1 - y1]
    if min(edges) < channel - 0.001:
        fault("%s is %.1f um from the core edge, under %g um" % (name, min(edges), channel))
    for other, (u0, v0, u1, v1, _) in boxes.items():
        if other <= name:
            continue
        gap = max(u0 - x1, x0 - u1, v0 - y1, y0 - v1)
        if gap < channel - 0.001:
            fault("%s and %s are %.1f um apart, under %g um" % (name, other, gap, channel))

# The sets of one bank pair up with set 0 in R0 below set 1 in MX.
for name, (x0, y0, x1, y1, orient) in boxes.items():
    match = re.match(r"^(u_bank_\w+|u_seabed)[./]u_(set|wave)([01])[./]u_macro$", name)
    if not match:
        fault("%s is no bank or waveform memory" % name)
        continue
    wanted = "R0" if match.group(3) == "0" else "MX"
    if orient != wanted:
        fault("%s has orientation %s, its pair needs %s" % (name, orient, wanted))
    partner = "%s.u_%s%d.u_macro" % (match.group(1), match.group(2), 1 - int(match.group(3)))
    if partner in boxes and match.group(3) == "0" and boxes[partner][1] <= y0:
        fault("%s is not below %s" % (name, partner))

halo_x, halo_y = numbers(settings["MACRO_PLACE_HALO"])
for component in design.components:
    if component["x"] is None or component["master"] == settings["SRAM_MASTER"]:
        continue
    master = masters.get(component["master"])
    if master is None:
        continue
    for name, (x0, y0, x1, y1, _) in boxes.items():
        if (component["x"] < x1 + halo_x and component["x"] + master.width > x0 - halo_x and
                component["y"] < y1 + halo_y and component["y"] + master.height > y0 - halo_y):
            fault("%s lies in the halo of %s" % (component["name"], name))
lines.append("%d SRAM macros checked" % len(boxes))

# ---------------------------------------------------------------------------
# Pins: sides and lane order
# ---------------------------------------------------------------------------

def side(pin):
    distances = {"west": pin["x"] - die_x0, "east": die_x1 - pin["x"],
                 "south": pin["y"] - die_y0, "north": die_y1 - pin["y"]}
    return min(distances, key=distances.get)

lane_spans = {}
for pin in design.pins:
    name = pin["name"]
    if name in ("VDD", "VSS") or pin["x"] is None:
        continue
    lane = re.match(r"^lane(\d)_(rxd\[\d+\]|clk)$", name)
    if lane:
        wanted = "west"
        lane_spans.setdefault(int(lane.group(1)), []).append((pin["y"], lane.group(2) == "clk"))
    elif name.startswith("out_"):
        wanted = "east"
    else:
        wanted = "north"
    if side(pin) != wanted:
        fault("%s is on the %s edge, not the %s edge" % (name, side(pin), wanted))
    if wanted == "east" and not die_y0 + die_height / 3 <= pin["y"] <= die_y0 + 2 * die_height / 3:
        fault("%s is outside the middle third of the east edge" % name)
    if name == "core_clk" and abs(pin["x"] - (die_x0 + die_width / 2)) > 0.05 * die_width:
        fault("core_clk is %.1f um from the middle of the north edge" % (pin["x"] - die_width / 2))

# Lane 0 is the north group and lane 3 the south one, and each clock sits
# among its own lane's data pins.
for lane in range(3):
    if lane in lane_spans and lane + 1 in lane_spans:
        if min(y for y, _ in lane_spans[lane]) <= max(y for y, _ in lane_spans[lane + 1]):
            fault("lane %d pins are not all north of lane %d pins" % (lane, lane + 1))
for lane, spans in sorted(lane_spans.items()):
    data = [y for y, is_clock in spans if not is_clock]
    clocks = [y for y, is_clock in spans if is_clock]
    if len(clocks) != 1 or not min(data) < clocks[0] < max(data):
        fault("lane%d_clk is not within its lane's pin group" % lane)
lines.append("%d pins checked" % len(design.pins))

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

signal_layers = ["met%d" % level for level in range(1, 5)]
if settings["MIN_ROUTING_LAYER"] != signal_layers[0] or settings["MAX_ROUTING_LAYER"] != signal_layers[-1]:
    fault("signal layers are %s to %s in the settings, not met1 to met4"
          % (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]))
above = sorted(layer for layer in design.route_layers if layer not in ["li1"] + signal_layers)
if above:
    fault("signal wires on %s" % ", ".join(above))

# ---------------------------------------------------------------------------
# Scan flops and chains
# ---------------------------------------------------------------------------

plain = [c["name"] for c in design.components if re.match(r"^sky130_fd_sc_hd__e?df", c["master"])]
if plain:
    fault("%d flops are not scan flops, such as %s" % (len(plain), plain[0]))
scan = {c["name"] for c in design.components if re.match(r"^sky130_fd_sc_hd__s(e?)df", c["master"])}
lines.append("%d scan flops" % len(scan))

# A stitched chain feeds every scan input from another flop or a scan_in
# port, never from the flop's own output.
pin_nets = {}
for net, pins in design.nets.items():
    for inst, pin in pins:
        pin_nets[(inst, pin)] = net
open_inputs = [name for name in scan if (name, "SCD") not in pin_nets]
looped = [name for name in scan if pin_nets.get((name, "SCD")) is not None
          and pin_nets.get((name, "SCD")) == pin_nets.get((name, "Q"))]
if open_inputs:
    fault("%d scan flops have an open SCD, such as %s" % (len(open_inputs), sorted(open_inputs)[0]))
if looped:
    fault("%d scan flops shift their own output, such as %s" % (len(looped), sorted(looped)[0]))
for port in ["scan_in[%d]" % chain for chain in range(12)] + ["scan_out[%d]" % chain for chain in range(12)]:
    net = pin_nets.get(("PIN", port))
    if net is None or len(design.nets[net]) < 2:
        fault("%s is not connected to a chain" % port)

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

for line in lines:
    print("  " + line)
for text in faults:
    print("FAIL " + text)
print("check_floorplan: %s, %d faults" % ("fail" if faults else "pass", len(faults)))
sys.exit(1 if faults else 0)
