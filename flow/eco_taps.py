#!/usr/bin/env python3
# ============================================================================
# eco_taps.py : nets of a netlist found by their function
# ============================================================================

import argparse
import json
import re
import sys

import numpy

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "LO", "HI", "SUM", "COUT"}
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB"}

# Sequential cells, latches, clock gates and ties end a cone
STOP = re.compile(r"__(s?df|s?dl|conb|dlclkp|sdlclkp|dlx|ebuf|einv)")


# ----------------------------------------------------------------------------
# Netlist and cell functions
# ----------------------------------------------------------------------------

def read_functions(path):
    text = open(path).read()
    functions = {}
    for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        start = cell.end()
        end = text.find("\n    cell (", start)
        body = text[start:end if end > 0 else len(text)]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{8}\}', body, re.S):
            function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            if function:
                functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
    return functions


def python_expression(function):
    expression = function.replace("!", " ~").replace("&", " & ").replace("|", " | ").replace("^", " ^ ")
    expression = expression.replace("+", " | ").replace("*", " & ")
    return re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", expression)


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin.group(1): pin.group(2).strip()
                for pin in re.finditer(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), re.S)}
        cells[match.group(2)] = (match.group(1), pins)
    drivers = {}
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in SUPPLY_PINS:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, cell)
            else:
                loads.setdefault(net, []).append(name)
    return cells, drivers, loads


# ----------------------------------------------------------------------------
# Reference nets
# ----------------------------------------------------------------------------

def register_name(instance):
    return re.sub(r"\$_.*$", "", instance.replace("\\", "")).strip()


def reference_net(reference, cells, loads):
    kind, name = reference.split(":", 1)
    if kind == "q":
        for instance, (cell, pins) in cells.items():
            if register_name(instance) == name and "Q" in pins:
                return pins["Q"]
        sys.exit(f"eco_taps: no register {name}")
    if kind == "port":
        # past the input buffer and any hold buffers before it
        net = name
        while len(loads.get(net, [])) == 1:
            cell, pins = cells[loads[net][0]]
            if not re.search(r"__(buf|clkbuf|dlygate)", cell):
                break
            net = pins.get("X")
        return net
    sys.exit(f"eco_taps: unknown reference {reference}")


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

def find(tap, cells, drivers, loads, functions, depth, repeats, seed):
    names = list(tap["inputs"])
    nets = {reference_net(tap["inputs"][name], cells, loads): index for index, name in enumerate(names)}
    combinations = 1 << len(names)
    count = combinations * repeats
    pattern = numpy.arange(count) % combinations
    values = {net: ((pattern >> index) & 1).astype(bool) for net, index in nets.items()}
    inputs = {name: ((pattern >> index) & 1).astype(bool) for index, name in enumerate(names)}
    target = numpy.array(eval(tap["value"], {"numpy": numpy}, inputs), dtype=bool)
    if target.shape != (count,):
        target = numpy.broadcast_to(target, (count,))

    # Cone reached from the inputs within the depth
    cone = set()
    frontier = list(nets)
    for _ in range(depth):
        reached = []
        for net in frontier:
            for instance in loads.get(net, []):
                cell = cells[instance][0]
                if instance in cone or STOP.search(cell) or cell not in functions:
                    continue
                cone.add(instance)
                reached += [net for pin, net in cells[instance][1].items() if pin in functions[cell]]
        frontier = reached

    # Cells in order of their inputs, other inputs random
    order = []
    placed = set()
    sys.setrecursionlimit(100000)

    def visit(instance):
        if instance in placed:
            return
        placed.add(instance)
        cell, pins = cells[instance]
        for pin, net in pins.items():
            if pin not in functions[cell] and pin not in SUPPLY_PINS and net in drivers \
                    and drivers[net][0] in cone:
                visit(drivers[net][0])
        order.append(instance)

    for instance in sorted(cone):
        visit(instance)

    generator = numpy.random.default_rng(seed)
    for instance in order:
        cell, pins = cells[instance]
        environment = {}
        for pin, net in pins.items():
            if pin in functions[cell] or pin in SUPPLY_PINS:
                continue
            if net not in values:
                values[net] = generator.random(count) < 0.5
            environment[pin] = values[net]
        for pin, function in functions[cell].items():
            if pin in pins:
                values[pins[pin]] = eval(python_expression(function), {}, environment)

    # Nets equal to the function, strongest driver first
    found = []
    for net, value in values.items():
        if net in nets or net not in drivers or not numpy.array_equal(value, target):
            continue
        size = re.search(r"_(\d+)$", drivers[net][1])
        found.append((-(int(size.group(1)) if size else 0), net, drivers[net][1]))
    return sorted(found), len(cone)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--depth", type=int, default=8)
    parser.add_argument("--repeats", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells, drivers, loads = read_netlist(args.netlist)
    functions = read_functions(args.liberty)
    taps = json.load(open(args.taps))

    lines = ["# generated by flow/eco_taps.py from %s, do not edit" % args.taps, ""]
    failed = []
    for name, tap in taps.items():
        found, cone = find(tap, cells, drivers, loads, functions, args.depth, args.repeats, args.seed)
        if not found:
            failed.append(name)
            print(f"eco_taps: {name}: no net in a cone of {cone} cells")
            continue
        size, net, cell = found[0]
        print(f"eco_taps: {name} = {net} ({cell}), {len(found)} candidates in a cone of {cone} cells")
        lines.append("set eco_tap(%s) {%s}" % (name, net))
    if failed:
        sys.exit("eco_taps: no net found for " + ", ".join(failed))
    open(args.out, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
