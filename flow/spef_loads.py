# ===========================================================================
# spef_loads.py : net loads of two SPEF files compared
# ===========================================================================

import argparse
import re
import statistics
import sys

SECTION_ENDS = ("*RES", "*CONN", "*END", "*INDUCT")


def read_nets(file_name):
    """Summed capacitance (pF) and resistance (ohm) of every net, by name."""
    names = {}
    capacitance = {}
    resistance = {}
    net = None
    section = None
    with open(file_name) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match[1]] = match[2]
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                net = names.get(line.split()[1], line.split()[1])
                capacitance[net] = 0.0
                resistance[net] = 0.0
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(SECTION_ENDS):
                section = None
            elif section == "cap":
                words = line.split()
                if len(words) in (3, 4):
                    capacitance[net] += float(words[-1])
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    resistance[net] += float(words[-1])
    return capacitance, resistance


def ratios(own, reference, nets):
    loaded = [net for net in nets if reference[net] > 0.0]
    if not loaded:
        return None, None
    median = statistics.median(own[net] / reference[net] for net in loaded)
    total = sum(own[net] for net in loaded) / sum(reference[net] for net in loaded)
    return median, total


def write_scaled(source, capacitance, wanted, output_name):
    """The source SPEF with every capacitance of a net, ground and coupling
    alike, scaled by one factor to the wanted total, so that its resistors
    and the spread of its load along them stay."""
    names = {}
    factor = 1.0
    section = None
    with open(source) as stream, open(output_name, "w") as output:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map":
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match[1]] = match[2]
                elif line.strip():
                    section = None
            if line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1])
                factor = wanted[net] / capacitance[net] if capacitance[net] > 0.0 else 1.0
                line = f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(SECTION_ENDS):
                section = None
            elif section == "cap":
                words = line.split()
                if len(words) in (3, 4):
                    words[-1] = f"{float(words[-1]) * factor:.6g}"
                    line = " ".join(words) + "\n"
            output.write(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("reference")
    parser.add_argument("--scaled", metavar="SPEF",
                        help="also write the source with each net's capacitance taken from the reference")
    arguments = parser.parse_args()

    capacitance, resistance = read_nets(arguments.source)
    wanted, wanted_resistance = read_nets(arguments.reference)
    if set(capacitance) != set(wanted):
        print(f"spef_loads: {len(set(capacitance) ^ set(wanted))} nets are in one file only")
        return 1

    # Clock nets carry the tree builder's prefix.
    every = sorted(capacitance)
    clocks = [net for net in every if net.startswith("clknet_")]
    print(f"spef_loads: {arguments.source} against {arguments.reference}, {len(every)} nets, "
          f"{len(clocks)} clock nets")
    print(f"  {'Ratio':24s} {'Median':>8s} {'Total':>8s}")
    for label, nets in (("capacitance, all nets", every), ("capacitance, clock nets", clocks)):
        median, total = ratios(capacitance, wanted, nets)
        print(f"  {label:24s} {median:8.4f} {total:8.4f}")
    for label, nets in (("resistance, all nets", every), ("resistance, clock nets", clocks)):
        median, total = ratios(resistance, wanted_resistance, nets)
        print(f"  {label:24s} {median:8.4f} {total:8.4f}")

    if arguments.scaled:
        write_scaled(arguments.source, capacitance, wanted, arguments.scaled)
        print(f"spef_loads: written {arguments.scaled}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
