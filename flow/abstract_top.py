#!/usr/bin/env python3
# ===========================================================================
# abstract_top.py : test top netlist around the block's abstract
# ===========================================================================

import argparse
import re
import sys


def signal_pins(path, macro):
    """Direction of every signal pin of the macro, in the order of the LEF."""
    pins = {}
    inside = False
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": None, "use": "SIGNAL"}
        elif words[:2] == ["END", macro]:
            break
        elif name is None:
            continue
        elif words[0] == "DIRECTION":
            pins[name]["direction"] = words[1].lower()
        elif words[0] == "USE":
            pins[name]["use"] = words[1]
        elif words == ["END", name]:
            name = None
    if not pins:
        sys.exit(f"abstract_top: {path} has no pins of {macro}")
    return {name: pin["direction"] for name, pin in pins.items() if pin["use"] == "SIGNAL"}


def main():
    parser = argparse.ArgumentParser(description="Write a top that takes every signal pin of a block to a port.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Bits of a bus become one vector port of the top.
    ports = {}
    for name, direction in signal_pins(args.lef, args.macro).items():
        if direction not in ("input", "output"):
            sys.exit(f"abstract_top: signal pin {name} is {direction}")
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        port = ports.setdefault(base, {"direction": direction, "indices": []})
        if port["direction"] != direction:
            sys.exit(f"abstract_top: bus {base} mixes directions")
        if index is not None:
            port["indices"].append(index)

    lines = ["// Written by flow/abstract_top.py from the block's abstract.",
             f"module {args.top} ({', '.join(ports)});"]
    for base, port in ports.items():
        indices = port["indices"]
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        lines.append(f"  {port['direction']} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in ports)
    lines.append(f"  {args.macro} u_block ({connections});")
    lines.append("endmodule")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    bits = sum(max(1, len(port["indices"])) for port in ports.values())
    print(f"abstract_top: {bits} signal pins in {len(ports)} ports written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
