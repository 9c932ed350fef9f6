#!/usr/bin/env python3
# ============================================================================
# mutants.py : single faults in the lines that release 1.1 changes
# ============================================================================

import argparse
import csv
import os
import shlex
import shutil
import subprocess
import sys
import time

UNIT = "unit"
LOSS_RUNS = ["saturation", "marker_loss"]

# name, file, text, replacement, runs
MUTANTS = [
    ("ident_bit0", "rtl/config_ring.sv",
     "IDENT = 8'h92;", "IDENT = 8'h93;", ["ring"]),
    ("ident_bit4", "rtl/config_ring.sv",
     "IDENT = 8'h92;", "IDENT = 8'h82;", ["ring"]),
    ("loss_without_buffer", "rtl/status_counters.sv",
     "assign loss = |{buffer_lost, queue_drop};", "assign loss = |queue_drop;", [UNIT, "marker_loss"]),
    ("loss_without_queue", "rtl/status_counters.sv",
     "assign loss = |{buffer_lost, queue_drop};", "assign loss = |buffer_lost;", [UNIT, "saturation"]),
    ("loss_without_buffer_lane1", "rtl/status_counters.sv",
     "assign loss = |{buffer_lost, queue_drop};",
     "assign loss = |{buffer_lost[3:2], buffer_lost[0], queue_drop};", [UNIT, "marker_loss"]),
    ("loss_without_queue_lane3", "rtl/status_counters.sv",
     "assign loss = |{buffer_lost, queue_drop};",
     "assign loss = |{buffer_lost, queue_drop[2:0]};", [UNIT, "saturation"]),
    ("open_flag_not_cleared", "rtl/status_counters.sv",
     "open_lost <= !frame_opened & (open_lost | loss);", "open_lost <= open_lost | loss;",
     [UNIT] + LOSS_RUNS),
    ("open_flag_reset_high", "rtl/status_counters.sv",
     "      open_lost  <= 1'b0;", "      open_lost  <= 1'b1;", [UNIT] + LOSS_RUNS),
    ("closed_flag_without_loss", "rtl/status_counters.sv",
     "frame_lost <= open_lost | loss;", "frame_lost <= open_lost;", [UNIT] + LOSS_RUNS),
    ("closed_flag_loaded_always", "rtl/status_counters.sv",
     "      if (frame_opened) begin\n        frame_lost", "      if (1'b1) begin\n        frame_lost",
     [UNIT] + LOSS_RUNS),
    ("closed_flag_reset_high", "rtl/status_counters.sv",
     "      frame_lost <= 1'b0;", "      frame_lost <= 1'b1;", [UNIT] + LOSS_RUNS),
    ("record_bit_47", "rtl/output_format.sv",
     "8'd0, frame_lost, track_valid", "frame_lost, 8'd0, track_valid", [UNIT] + LOSS_RUNS),
    ("record_bit_stuck_0", "rtl/peebles_hist.sv",
     ".frame_lost     (frame_lost),", ".frame_lost     (1'b0),", LOSS_RUNS),
]

# The check's own bad input: a comment edit that no bench can see
BAD_MUTANTS = [
    ("comment_only", "rtl/status_counters.sv",
     "// Losses of the open and the closed frame", "// Losses of the open frame and the closed one",
     [UNIT, "saturation"]),
]


def plant(source, folder, name, path, text, replacement):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    subprocess.run(["rsync", "-a", "--exclude", "/build", source.rstrip("/") + "/", folder + "/"], check=True)
    target = os.path.join(folder, path)
    with open(target) as handle:
        content = handle.read()
    if content.count(text) != 1:
        sys.exit("mutants: %s finds its line %d times in %s" % (name, content.count(text), path))
    with open(target, "w") as handle:
        handle.write(content.replace(text, replacement))


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode == 0


def main():
    parser = argparse.ArgumentParser(description="Plant faults in the patched copy and run the benches on them.")
    parser.add_argument("--source", required=True, help="patched copy")
    parser.add_argument("--work", required=True, help="folder for the mutated copies")
    parser.add_argument("--make", default="make --no-print-directory")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="names of the mutants to run")
    parser.add_argument("--bad", action="store_true", help="run the bad input of the check instead")
    arguments = parser.parse_args()

    mutants = BAD_MUTANTS if arguments.bad else MUTANTS
    if arguments.only:
        mutants = [mutant for mutant in mutants if mutant[0] in arguments.only]
    make = shlex.split(arguments.make)
    os.makedirs(arguments.work, exist_ok=True)

    rows = []
    for name, path, text, replacement, runs in mutants:
        started = time.time()
        folder = os.path.join(arguments.work, name)
        plant(arguments.source, folder, name, path, text, replacement)

        # a run that fails catches the mutant
        caught_by = []
        for bench in runs:
            log = os.path.join(folder, "%s.log" % bench)
            if bench == UNIT:
                command = make + ["eco1_unit_only", "ECO1_UNIT_SOURCE=%s" % folder,
                                  "ECO1_UNIT_DIR=%s" % os.path.join(folder, "build", "unit")]
            else:
                command = make + ["-C", folder, "bench-%s" % bench, "THREADS=%d" % arguments.threads]
            if not run(command, log):
                caught_by.append(bench)

        verdict = "caught" if caught_by else "survived"
        rows.append((name, path, verdict, " ".join(caught_by), " ".join(runs)))
        print("%-26s %-24s %-8s by %-30s %4.0f s" % (name, path, verdict, " ".join(caught_by) or "none",
                                                   time.time() - started), flush=True)

    with open(os.path.join(arguments.work, "mutants.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mutant", "file", "verdict", "caught by", "runs"])
        writer.writerows(rows)

    survivors = [row[0] for row in rows if row[2] == "survived"]
    print("mutants: %d of %d caught" % (len(rows) - len(survivors), len(rows)))
    if survivors:
        print("mutants: survived: %s" % " ".join(survivors))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
