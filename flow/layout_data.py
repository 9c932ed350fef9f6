# ===========================================================================
# layout_data.py : readers for settings, LEF, netlist and DEF
# ===========================================================================

import itertools
import os
import re

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

def read_settings(path):
    raw = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^([A-Za-z_][A-Za-z0-9_]*)\s*[:?]?=\s*(.*)$", line)
        if match:
            raw[match.group(1)] = match.group(2).strip()

    def expand(value, depth=0):
        if depth > 10:
            raise ValueError("settings: recursive variable in " + value)
        def substitute(match):
            name = match.group(1)
            if name in raw:
                return expand(raw[name], depth + 1)
            if name in os.environ:
                return os.environ[name]
            raise KeyError("settings: " + name + " is not set")
        return re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)", substitute, value)

    return {name: " ".join(expand(value).split()) for name, value in raw.items()}


def numbers(text):
    return [float(word) for word in text.split()]

# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.cell_class = ""
        self.pins = {}


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        pin = None
        site = None
        layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif key == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None and site and key == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif macro is None and site and key == "END" and words[1:2] == [site]:
                site = None
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                macro.cell_class = " ".join(words[1:])
            elif key == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif key == "PIN":
                pin = words[1]
                macro.pins[pin] = []
            elif key == "LAYER" and pin is not None:
                layer = words[1]
            elif key == "RECT" and pin is not None:
                box = [float(word) for word in words[1:5]]
                macro.pins[pin].append((layer, box))
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None
    return macros, sites

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def read_netlist_instances(path, masters):
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) in masters:
            name = match.group(2)
            if name.startswith("\\"):
                name = name[1:]
            instances.append((name, match.group(1)))
    return instances

# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.components = []
        self.pins = []
        self.blockages = []
        self.route_layers = set()
        self.nets = {}


def read_def(path):
    design = Design()
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if units:
        design.units = int(units.group(1))
    scale = float(design.units)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die:
        design.die = [int(value) / scale for value in die.groups()]

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    for entry in section("COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"name": words[1].replace("\\", ""), "master": words[2], "status": None,
                     "x": None, "y": None, "orient": None}
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                component["status"] = status
                component["x"] = int(words[at + 2]) / scale
                component["y"] = int(words[at + 3]) / scale
                component["orient"] = words[at + 5]
        design.components.append(component)

    for entry in section("PINS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"name": words[1].replace("\\", ""), "layer": None, "x": None, "y": None, "box": None}
        if "LAYER" in words:
            at = words.index("LAYER")
            pin["layer"] = words[at + 1]
            numbers_after = [word for word in words[at + 2:at + 12] if re.match(r"^-?\d+$", word)]
            if len(numbers_after) >= 4:
                pin["box"] = [int(value) / scale for value in numbers_after[:4]]
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                pin["x"] = int(words[at + 2]) / scale
                pin["y"] = int(words[at + 3]) / scale
        design.pins.append(pin)

    for entry in section("BLOCKAGES").split(";"):
        words = entry.split()
        if "PLACEMENT" in words and "RECT" in words:
            at = words.index("RECT")
            values = [int(word) / scale for word in words[at + 1:] if re.match(r"^-?\d+$", word)][:4]
            design.blockages.append(values)

    for entry in section("NETS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = entry.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design.nets[words[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)", entry):
            design.route_layers.add(match.group(1))
    return design

# ---------------------------------------------------------------------------
# SRAM columns
# ---------------------------------------------------------------------------

def column_slots(core_y0, core_y1, height, pitch, grid, offset_low, offset_high, count=4):
    """Places on the pitch for a column of SRAMs whose top edges meet the
    grid rule, the least channel as large as it can be and the slots near
    even spacing."""
    def fits(y):
        return offset_low <= (y + height) % grid <= offset_high

    gap = (core_y1 - core_y0 - count * height) / (count + 1)
    candidates = []
    for slot in range(count):
        wanted = core_y0 + gap * (slot + 1) + height * slot
        steps = round((wanted - core_y0) / pitch)
        near = [round(core_y0 + (steps + step) * pitch, 3) for step in range(-40, 41)]
        candidates.append([(y, abs(y - wanted)) for y in near if fits(y)])

    def channels(slots):
        edges = [core_y0] + [value for y in slots for value in (y, y + height)] + [core_y1]
        return [high - low for low, high in zip(edges[0::2], edges[1::2])]

    best = None
    for choice in itertools.product(*candidates):
        slots = [y for y, _ in choice]
        score = (round(min(channels(slots)), 3), -sum(off for _, off in choice))
        if best is None or score > best[0]:
            best = (score, slots)
    return best[1], min(channels(best[1]))
