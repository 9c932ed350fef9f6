#!/usr/bin/env python3
# ===========================================================================
# check_flow.py : CI gate on the final database's check logs
# ===========================================================================

import argparse
import fnmatch
import re
import sys

# Pending keys that cover each item
COVER = {
    "unmatched_constraints": "sdc",
    "unconstrained_endpoints": "constrained",
    "illegal_macros": "macros",
    "unconnected_supplies": "grid",
    "unrouted_nets": "routing",
    "router_violations": "routing",
    "setup_ss": "slack",
    "setup_ff": "slack",
    "hold_ss": "slack",
    "hold_ff": "slack",
}

UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing|matches nothing)")
UNCONSTRAINED = re.compile(r"There (?:is|are) (\d+) unconstrained endpoints?")
ITEM = re.compile(r"^check_flow: item (\S+) (\S+)$")


def read_log(path):
    """Items of one mode's log; a log that did not finish fails."""
    text = open(path).read()
    if "check_flow: done" not in text:
        sys.exit(f"check_flow: {path} did not run to its end")
    start = text.find("check_flow: reading")
    end = text.find("check_flow: constraints read")
    if start < 0 or end < start:
        sys.exit(f"check_flow: {path} does not show the constraints being read")
    items = {"unmatched_constraints": len(UNMATCHED.findall(text[start:end]))}
    for line in UNMATCHED.finditer(text[start:end]):
        print(f"  {path}: {line.group(0)}")
    found = UNCONSTRAINED.search(text[end:])
    items["unconstrained_endpoints"] = int(found.group(1)) if found else 0
    for line in text.splitlines():
        match = ITEM.match(line)
        if match:
            items[match.group(1)] = float(match.group(2))
    for key in ("setup_ss", "setup_ff", "hold_ss", "hold_ff", "illegal_macros",
                "unconnected_supplies", "unrouted_nets", "macros_placed"):
        if key not in items:
            sys.exit(f"check_flow: {path} has no figure for {key}")
    return items


def pending_checks(path, design):
    """Checks that signoff/pending lists for the design."""
    listed = set()
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        key = line.split()[0]
        parts = key.split(":")
        if len(parts) >= 2 and fnmatch.fnmatchcase(design, parts[0]):
            listed.add(parts[1])
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="peebles_hist")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--drc", required=True, help="router violation report")
    parser.add_argument("--macros", type=int, default=10, help="macros expected")
    parser.add_argument("logs", nargs="+", help="one log for each mode")
    arguments = parser.parse_args()

    misses = []
    for path in arguments.logs:
        items = read_log(path)
        if items["macros_placed"] != arguments.macros:
            misses.append((path, "illegal_macros", f"{items['macros_placed']:.0f} macros"))
        for key, value in items.items():
            if key == "macros_placed":
                continue
            bad = value < 0 if key.startswith(("setup", "hold")) else value > 0
            print(f"  {path}: {key} {value:g}")
            if bad:
                misses.append((path, key, value))

    try:
        report = open(arguments.drc).read()
    except OSError:
        sys.exit(f"check_flow: no router report {arguments.drc}")
    violations = len(re.findall(r"^\s*violation type", report, re.MULTILINE))
    print(f"  router_violations {violations}")
    if violations:
        misses.append((arguments.drc, "router_violations", violations))

    listed = pending_checks(arguments.pending, arguments.design)
    failed = 0
    for path, key, value in misses:
        if COVER[key] in listed:
            print(f"check_flow: {key} {value} in {path}, listed under {arguments.design}:{COVER[key]}")
        else:
            print(f"check_flow: FAIL {key} {value} in {path}, not listed in {arguments.pending}")
            failed += 1
    print("check_flow: pass" if not failed else f"check_flow: {failed} items fail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
