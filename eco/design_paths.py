#!/usr/bin/env python3
# ============================================================================
# design_paths.py : design description of a copy, from the root
# ============================================================================

import argparse
import json
import os
import sys

PATH_KEYS = ("spec", "model")
FOLDER_KEYS = ("files", "inc")
BENCH_FOLDER_KEYS = ("files", "inc", "data")


def prefixed(prefix, name):
    return os.path.join(prefix, name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)

    for key in FOLDER_KEYS:
        design[key] = [prefixed(args.prefix, name) for name in design.get(key) or []]
    for key in PATH_KEYS:
        if design.get(key):
            design[key] = prefixed(args.prefix, design[key])

    bench = design.get("bench") or {}
    for key in BENCH_FOLDER_KEYS:
        bench[key] = [prefixed(args.prefix, name) for name in bench.get(key) or []]

    # Runs name their case folders from the root of the copy.
    bench["plusargs"] = [f"{entry} +cases={prefixed(args.prefix, 'tests/cases')}"
                         for entry in bench.get("plusargs") or []]

    # The flow's settings and constraints are those of the checkout, which
    # the patches leave as they are.
    missing = [name for name in design["files"] + bench.get("files", []) if not os.path.exists(name)]
    if missing:
        sys.exit(f"design_paths: missing in the copy: {' '.join(missing)}")

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
