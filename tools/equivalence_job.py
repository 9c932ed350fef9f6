#!/usr/bin/env python3
# ===========================================================================
# equivalence_job.py : eqcheck job for a netlist against the RTL
# ===========================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--inputs", required=True)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--threads", default="4")
parser.add_argument("--budget", default="3600")
parser.add_argument("--constants", nargs="+", default=["scan_en=0"])
parser.add_argument("--folder", default=".")
parser.add_argument("--reference")
parser.add_argument("--netlist")
parser.add_argument("--remove-port", nargs="+", default=[])
args = parser.parse_args()

inputs = os.path.join(args.folder, args.inputs)

# ---------------------------------------------------------------------------
# Reference and netlist copy
# ---------------------------------------------------------------------------

# The RTL ties the scan outputs to 0 and the stitched chains drive them, so
# they are compared on neither side.
if args.reference:
    command = shlex.split(args.reference)
    for port in args.remove_port:
        command += ["--remove-port", port]
    with open(os.path.join(args.folder, "reference.log"), "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status:
        sys.exit("equivalence_job: the reference was not written, see %s/reference.log" % args.folder)

if args.netlist:
    text = open(args.netlist).read()
    header, body = text.split(");", 1)
    for port in args.remove_port:
        header, found = re.subn(r",\s*%s\b" % port, "", header)
        body, declared = re.subn(r"^(\s*)output(\s[^;]*\b%s\s*;)" % port, r"\1wire\2", body,
                                 count=1, flags=re.MULTILINE)
        if not found or not declared:
            sys.exit("equivalence_job: %s has no output %s" % (args.netlist, port))
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(header + ");" + body)

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

# eqcheck refuses paths through links, and the build folder is one.
libraries = [os.path.realpath(path) for path in args.libs]

constants = ", ".join(pair.replace("=", ": ") for pair in args.constants)

reference = "%s/reference.v" % args.inputs
boxes = reference + ".boxes"
job = [
    "input_paths:",
    "  - ['%s', '%s']" % (reference, boxes),
    "  - ['%s/netlist.v', '%s']" % (args.inputs, boxes),
    "verilog_design1_top: '%s'" % args.design,
    "verilog_design2_top: '%s'" % args.design,
    "liberty_files: [%s]" % ", ".join("'%s'" % path for path in libraries),
    # Synthesis keeps every register, so the netlists are compared register
    # by register, and the copies of clock gates that the tree builder makes
    # take the place of their gate. Paired registers take an x of the
    # reference as a free value.
    "mode: replace",
    "registers: paired",
    "cloned_gates: allow",
    "golden_x: free",
    "coarse_cells: true",
    "clock: [%s]" % ", ".join(args.clocks),
    # Several clocks: glitches and crossings are left to the crossing checks.
    "control_rule: off",
    # Held in the functional mode, so that the scan flops take D.
    "constants: {%s}" % constants,
    "hints: ['%s/stages']" % args.inputs,
    "threads: %s" % args.threads,
    "budget_wall_s: %s" % args.budget,
    "report_json: report.json",
    "log_file: eqcheck.log",
]
print("\n".join(job))
