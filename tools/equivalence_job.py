#!/usr/bin/env python3
# ===========================================================================
# equivalence_job.py : eqcheck job for the synthesized netlist
# ===========================================================================

import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--inputs", required=True)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--findings", required=True)
parser.add_argument("--threads", default="4")
parser.add_argument("--budget", default="3600")
args = parser.parse_args()

# eqcheck refuses paths through links, and the build folder is one.
libraries = [os.path.realpath(path) for path in args.libs]

# An x, an undriven net or a full_case in the RTL lets the netlist take any
# value there, which the checker accepts only under dont_care.
kinds = set()
if os.path.exists(args.findings):
    kinds = {line.split()[0] for line in open(args.findings) if line.strip()}
loose = {"x", "undriven", "full_case", "parallel_case"} & kinds

reference = "%s/reference.v" % args.inputs
boxes = reference + ".boxes"
job = [
    "input_paths:",
    "  - ['%s', '%s']" % (reference, boxes),
    "  - ['%s/netlist.v', '%s']" % (args.inputs, boxes),
    "verilog_design1_top: '%s'" % args.design,
    "verilog_design2_top: '%s'" % args.design,
    "liberty_files: [%s]" % ", ".join("'%s'" % path for path in libraries),
    "mode: replace",
    "golden_x: %s" % ("dont_care" if loose else "free"),
    "coarse_cells: true",
    "clock: [%s]" % ", ".join(args.clocks),
    # Several clocks: glitches and crossings are left to the crossing checks.
    "control_rule: off",
    # Functional comparison with the scan flops taking D.
    "constants: {scan_en: 0}",
    "hints: ['%s/stages']" % args.inputs,
    "threads: %s" % args.threads,
    "budget_wall_s: %s" % args.budget,
    "report_json: report.json",
    "log_file: eqcheck.log",
]
print("\n".join(job))
