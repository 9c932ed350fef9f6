#!/usr/bin/env python3
# ===========================================================================
# check_abstract.py : abstract pins against the final DEF
# ===========================================================================

import argparse
import re
import sys


def lef_pins(path):
    """Size in um, and direction and shapes (layer, rectangle in um) of every LEF pin."""
    pins = {}
    size = None
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]), 3), round(float(words[3]), 3))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": None, "shapes": set()}
        elif name is None:
            continue
        elif words[0] == "END" and words[1:] == [name]:
            name = None
        elif words[0] == "DIRECTION":
            pins[name]["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(round(float(value), 3) for value in words[1:5])
            pins[name]["shapes"].add((layer, box))
    return size, pins


def def_pins(path):
    """Die size in um, and direction and shapes (layer, rectangle in um) of every DEF pin."""
    pins = {}
    units = None
    die = None
    inside = False
    text = []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("PINS "):
            inside = True
        elif line.startswith("END PINS"):
            break
        elif inside:
            text.append(line)
    if units is None or die is None:
        sys.exit(f"check_abstract: {path} has no UNITS or DIEAREA")
    size = (round((die[2] - die[0]) / units, 3), round((die[3] - die[1]) / units, 3))

    shape = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    place = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    for entry in " ".join(text).split(" - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        pin = pins.setdefault(name, {"direction": direction and direction.group(1), "shapes": set()})
        for port in entry.split("+ PORT")[1:]:
            location = place.search(port)
            if not location or location.group(3) != "N":
                sys.exit(f"check_abstract: {name} is not placed upright in {path}")
            x, y = int(location.group(1)), int(location.group(2))
            for layer, x1, y1, x2, y2 in shape.findall(port):
                box = ((x + int(x1)) / units, (y + int(y1)) / units, (x + int(x2)) / units, (y + int(y2)) / units)
                pin["shapes"].add((layer, tuple(round(value, 3) for value in box)))
    return size, pins


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a LEF abstract with those of a DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    abstract_size, abstract = lef_pins(args.lef)
    layout_size, layout = def_pins(args.def_file)
    faults = []
    if abstract_size != layout_size:
        faults.append(f"the abstract is {abstract_size} um, the die {layout_size} um")
    for name in sorted(set(abstract) | set(layout)):
        if name not in abstract:
            faults.append(f"{name} is missing from the abstract")
        elif name not in layout:
            faults.append(f"{name} is no pin of the layout")
        elif abstract[name]["direction"] != layout[name]["direction"]:
            faults.append(f"{name} is {abstract[name]['direction']}, in the layout {layout[name]['direction']}")
        elif abstract[name]["shapes"] != layout[name]["shapes"]:
            faults.append(f"{name} has {len(abstract[name]['shapes'])} shapes, in the layout "
                          f"{len(layout[name]['shapes'])}, and they differ")

    for fault in faults:
        print(f"check_abstract: FAIL {fault}")
    shapes = sum(len(pin["shapes"]) for pin in abstract.values())
    print(f"check_abstract: {len(abstract)} pins with {shapes} shapes, {len(faults)} faults")
    print(f"check_abstract: {'pass' if not faults else 'fail'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
