#!/usr/bin/env python3
# ===========================================================================
# compare_arcs.py : timing model arcs against flat timing
# ===========================================================================

import argparse
import sys

KINDS = {
    "setup": "setup",
    "hold": "hold",
    "output_max": "clock to output, late",
    "output_min": "clock to output, early",
    "through_max": "input to output, late",
    "through_min": "input to output, early",
}


def read_arcs(path):
    """Arcs keyed by (kind, pin, related pin, its edge, the pin's edge), the ports, and path ends without a clock."""
    arcs = {}
    ports = {}
    unclocked = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"check_liberty: FAIL cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if words[:2] == ["#", "port"] and len(words) == 4:
                ports[words[2]] = words[3]
            elif words[:2] == ["#", "unclocked"] and len(words) == 4:
                unclocked[words[2]] = int(words[3])
            elif len(words) == 7 and words[0] in KINDS:
                arcs[tuple(words[:5])] = (float(words[5]), words[6])
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"check_liberty: FAIL {path}:{number}: cannot read '{line}'")
    if not arcs or not ports:
        sys.exit(f"check_liberty: FAIL {path} holds no arc or no port")
    return arcs, ports, unclocked


def arc_name(key):
    kind, pin, related, related_edge, pin_edge = key
    if kind in ("setup", "hold"):
        return f"{pin} {pin_edge} against {related} {related_edge}"
    return f"{pin} {pin_edge} from {related} {related_edge}"


def main():
    parser = argparse.ArgumentParser(description="Compare the arcs of timing models with flat timing.")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "FLAT", "MODEL"))
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--limit-share", type=float, required=True)
    parser.add_argument("--without-arcs", nargs="*", default=[])
    args = parser.parse_args()

    failures = 0
    for corner, flat_path, model_path in args.corner:
        flat, ports, unclocked = read_arcs(flat_path)
        model, model_ports, _ = read_arcs(model_path)
        faults = []
        if model_ports != ports:
            faults.append("the model and the netlist differ in their data and output ports")

        # Arcs on one side only
        for key in sorted(set(flat) - set(model)):
            faults.append(f"{key[0]} {arc_name(key)}: missing from the model")
        for key in sorted(set(model) - set(flat)):
            faults.append(f"{key[0]} {arc_name(key)}: in the model, not in flat timing")

        # Ports held static must have no arc, every other port at least one
        pins = {key[1] for key in flat} | {key[1] for key in model}
        for port in sorted(ports):
            if port in args.without_arcs and port in pins:
                faults.append(f"{port} has arcs, though the constraints hold it static")
            elif port not in args.without_arcs and port not in pins:
                faults.append(f"{port} has no arc in flat timing nor in the model")

        # Differences against the limit
        rows = []
        for kind in KINDS:
            keys = [key for key in flat if key in model and key[0] == kind]
            if not keys:
                continue
            worst = None
            for key in keys:
                flat_value, model_value = flat[key][0], model[key][0]
                difference = (model_value - flat_value) * 1000.0
                limit = max(args.limit_ps, args.limit_share * abs(flat_value) * 1000.0)
                if abs(difference) > limit:
                    faults.append(f"{kind} {arc_name(key)}: model {model_value:.5f} ns, flat {flat_value:.5f} ns, "
                                  f"off by {difference:.1f} ps against {limit:.1f} ps")
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, key, flat_value, model_value)
            rows.append((kind, len(keys), *worst))

        print(f"check_liberty: {corner}: worst difference of the model from flat timing, by kind")
        print(f"  {'Kind':<24} {'Arcs':>5} {'Model - flat (ps)':>18} {'Flat (ns)':>10} {'Model (ns)':>11}  Arc")
        for kind, count, difference, key, flat_value, model_value in rows:
            print(f"  {KINDS[kind]:<24} {count:>5} {difference:>18.1f} {flat_value:>10.4f} {model_value:>11.4f}  "
                  f"{arc_name(key)}")
        for port, count in sorted(unclocked.items()):
            print(f"  {port}: {count} flat path ends without a clock, which no arc can hold")
        for fault in faults:
            print(f"check_liberty: FAIL {corner}: {fault}")
        print(f"check_liberty: {corner}: {len(flat)} flat arcs, {len(model)} model arcs, {len(faults)} faults")
        failures += len(faults)

    print(f"check_liberty: limit {args.limit_ps:g} ps or {args.limit_share * 100:g}% of the figure, whichever is larger")
    print(f"check_liberty: {'pass' if failures == 0 else 'fail'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
