#!/usr/bin/env python3
# ============================================================================
# check_cases_125.py : 8.0 ns cases against the locked cases
# ============================================================================

import argparse
import os
import shutil
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
LOCKED_FOLDER = os.path.join(HERE, "cases")
RETIMED_FOLDER = os.path.join(HERE, "cases_125")

RETIMED = ["workload", "latency", "skew", "swap", "lane_reset", "core_reset", "config_change", "short_frame",
           "align"]

# Re-timed cases that read more status registers than the locked case, with
# the addresses added. Their ring input may differ only by those read
# packets, which lengthen the run, so run_ps and the counts of lane words,
# ring entries and ring bytes follow and the lane files may run longer.
ADDED_READS = {
    "lane_reset": (0x82, 0x89, 0x8E),
}
LONGER_RUN_KEYS = ["run_ps", "lane_words", "ring_entries", "ring_bytes", "latency_bounds_from_ps"]
LONGER_RUN_WORDS = 64

STIMULUS_FILES = ["lane0.hex", "lane1.hex", "lane2.hex", "lane3.hex", "resets.txt", "ring_in.hex", "losses.txt"]

CORE_KEYS = ["core_period_ps", "core_phase_ps"]
FRAME_KEYS = ["frames", "out_words"]

# Cases whose frames may differ at 8.0 ns, with the reason. A case listed
# here whose frames are equal fails, so that the list stays current.
FRAME_CHANGES = {
    "lane_reset": "a decision sweep window 1,795 core cycles after a release at 9.25 ns is 2,076 "
                  "cycles after it at 8.0 ns and closes a frame, so the sweep's frames move (10 against 9)",
}


def data_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def read_setup(path):
    setup = {}
    for line in data_lines(path):
        fields = line.split()
        if len(fields) != 2:
            raise ValueError("%s: line '%s' is not a key and a value" % (path, line))
        setup[fields[0]] = fields[1]
    return setup


def read_frames(path):
    frames = []
    for line in data_lines(path):
        fields = line.split()
        if len(fields) != 5:
            raise ValueError("%s: line '%s' is not NUMBER FIRST_WORD MARKER_PS CHECK BALANCE" % (path, line))
        frames.append((int(fields[0]), int(fields[2])))
    return frames


def first_difference(locked, retimed):
    for index, (a, b) in enumerate(zip(locked, retimed)):
        if a != b:
            return "data line %d is %s, locked %s" % (index, b, a)
    return "%d data lines, locked %d" % (len(retimed), len(locked))


def ring_packets(lines):
    """Packets of ring input entries in order."""
    packets = []
    current = []
    for line in lines + ["000"]:
        value = int(line, 16)
        if value & 0x100:
            current.append(value & 0xFF)
            continue
        if current:
            packets.append(tuple(current))
        current = []
    return packets


def added_packets(locked, retimed):
    """Packets of retimed left over once locked is matched in order, or None if it is not matched."""
    extra = []
    position = 0
    for packet in retimed:
        if position < len(locked) and packet == locked[position]:
            position += 1
        else:
            extra.append(packet)
    return extra if position == len(locked) else None


def compare_longer(file_name, a, b, added):
    """Difference of a file in a case with added reads, or None."""
    if file_name == "ring_in.hex":
        extra = added_packets(ring_packets(a), ring_packets(b))
        if extra is None or sorted(extra) != sorted((0, address, 0) for address in added):
            return "ring_in.hex differs by more than reads of %s" % ", ".join("0x%02X" % x for x in added)
        return None
    if file_name.startswith("lane"):
        if b[:len(a)] != a or len(b) > len(a) + LONGER_RUN_WORDS:
            return "%s %s" % (file_name, first_difference(a, b))
        return None
    return None if a == b else "%s %s" % (file_name, first_difference(a, b))


def compare_case(name, locked_root, retimed_root):
    """Differences of one case, as messages. An empty list means equal."""
    locked = os.path.join(locked_root, name)
    retimed = os.path.join(retimed_root, name)
    problems = []

    # Stimulus
    for file_name in STIMULUS_FILES:
        a = data_lines(os.path.join(locked, file_name))
        b = data_lines(os.path.join(retimed, file_name))
        if name in ADDED_READS:
            problem = compare_longer(file_name, a, b, ADDED_READS[name])
            if problem:
                problems.append(problem)
        elif a != b:
            problems.append("%s %s" % (file_name, first_difference(a, b)))

    # Frames
    a = read_frames(os.path.join(locked, "frames.txt"))
    b = read_frames(os.path.join(retimed, "frames.txt"))
    frames_differ = a != b
    if name in FRAME_CHANGES and not frames_differ:
        problems.append("frames.txt equals the locked one, so the listed frame change is stale")
    if frames_differ and name not in FRAME_CHANGES:
        problems.append("frames.txt (number, marker) %s" % first_difference(a, b))

    # Setup
    a = read_setup(os.path.join(locked, "setup.txt"))
    b = read_setup(os.path.join(retimed, "setup.txt"))
    allowed = CORE_KEYS + (FRAME_KEYS if name in FRAME_CHANGES else [])
    allowed += LONGER_RUN_KEYS if name in ADDED_READS else []
    for key in sorted(set(a) | set(b)):
        if key in allowed:
            continue
        if key not in a or key not in b:
            problems.append("setup.txt has %s in one case only" % key)
        elif a[key] != b[key]:
            problems.append("setup.txt %s is %s, locked %s" % (key, b[key], a[key]))
    if b.get("core_period_ps") != "8000":
        problems.append("setup.txt core_period_ps is %s, not 8000" % b.get("core_period_ps"))
    return problems


def check(names, locked_root, retimed_root, quiet=False):
    failed = 0
    for name in names:
        try:
            problems = compare_case(name, locked_root, retimed_root)
        except (OSError, ValueError) as error:
            problems = [str(error)]
        if problems:
            failed += 1
            for problem in problems:
                print("check_cases_125: FAIL %s: %s" % (name, problem))
        elif not quiet:
            note = " (frames differ: %s)" % FRAME_CHANGES[name] if name in FRAME_CHANGES else ""
            if name in ADDED_READS:
                note += " (reads %s added)" % ", ".join("0x%02X" % x for x in ADDED_READS[name])
            print("check_cases_125: %s equals the locked case but for core_clk%s" % (name, note))
    return failed


def case_names(locked_root, retimed_root):
    """The re-timed cases and every other folder that has a namesake in tests/cases/."""
    present = sorted(entry for entry in os.listdir(retimed_root)
                     if os.path.isdir(os.path.join(retimed_root, entry)))
    others = [name for name in present if name not in RETIMED and os.path.isdir(os.path.join(locked_root, name))]
    return RETIMED + others


# ============================================================================
# Self-test
# ============================================================================

def change_lines(path, index, change):
    """Apply change to one data line, or to every data line with index None."""
    with open(path) as handle:
        lines = handle.readlines()
    data = [n for n, line in enumerate(lines) if line.strip() and not line.startswith("//")]
    for number in data if index is None else [data[index]]:
        lines[number] = change(lines[number].rstrip("\n")) + "\n"
    with open(path, "w") as handle:
        handle.writelines(lines)


def flip_lane_word(line):
    return "%05X" % (int(line, 16) ^ 0x1)


def later_reset(line):
    time, pin, value = line.split()
    return "%d %s %s" % (int(time) + 250, pin, value)


def later_marker(line):
    fields = line.split()
    fields[2] = str(int(fields[2]) + 16000)
    return " ".join(fields)


def longer_run(line):
    key, value = line.split()
    return "%s %d" % (key, int(value) + 1000) if key == "run_ps" else line


# File, data line (None for every line) and change. Each must be caught.
MUTATIONS = [
    ("lane2.hex", 500, flip_lane_word),
    ("resets.txt", 6, later_reset),
    ("frames.txt", 3, later_marker),
    ("setup.txt", None, longer_run),
]
SELF_TEST_CASE = "skew"
ADDED_READS_CASE = "lane_reset"


def self_test():
    with tempfile.TemporaryDirectory(prefix="check_cases_125_") as folder:
        locked_root = os.path.join(folder, "cases")
        retimed_root = os.path.join(folder, "cases_125")
        shutil.copytree(os.path.join(LOCKED_FOLDER, SELF_TEST_CASE), os.path.join(locked_root, SELF_TEST_CASE))
        shutil.copytree(os.path.join(RETIMED_FOLDER, SELF_TEST_CASE), os.path.join(retimed_root, SELF_TEST_CASE))
        case = os.path.join(retimed_root, SELF_TEST_CASE)
        if check([SELF_TEST_CASE], locked_root, retimed_root, quiet=True):
            print("check_cases_125: self-test FAIL: the unchanged copy of %s does not pass" % SELF_TEST_CASE)
            return 1

        missed = 0
        for file_name, index, change in MUTATIONS:
            path = os.path.join(case, file_name)
            shutil.copy(path, path + ".clean")
            change_lines(path, index, change)
            print("check_cases_125: self-test: %s changed by %s" % (file_name, change.__name__))
            if check([SELF_TEST_CASE], locked_root, retimed_root) == 0:
                print("check_cases_125: self-test FAIL: the change to %s was not caught" % file_name)
                missed += 1
            shutil.move(path + ".clean", path)
        # An added read of an address that the case does not list
        shutil.copytree(os.path.join(LOCKED_FOLDER, ADDED_READS_CASE), os.path.join(locked_root, ADDED_READS_CASE))
        shutil.copytree(os.path.join(RETIMED_FOLDER, ADDED_READS_CASE), os.path.join(retimed_root, ADDED_READS_CASE))
        if check([ADDED_READS_CASE], locked_root, retimed_root, quiet=True):
            print("check_cases_125: self-test FAIL: the unchanged copy of %s does not pass" % ADDED_READS_CASE)
            return 1
        path = os.path.join(retimed_root, ADDED_READS_CASE, "ring_in.hex")
        lines = data_lines(path)
        change_lines(path, len(lines) - 1 - lines[::-1].index("189"), lambda line: "18A")
        print("check_cases_125: self-test: ring_in.hex of %s reads 0x8A in place of 0x89" % ADDED_READS_CASE)
        if check([ADDED_READS_CASE], locked_root, retimed_root) == 0:
            print("check_cases_125: self-test FAIL: the changed read was not caught")
            missed += 1
    if missed:
        return 1
    print("check_cases_125: self-test passes, every change to the copies of %s and %s fails the check"
          % (SELF_TEST_CASE, ADDED_READS_CASE))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare the 8.0 ns cases with the locked cases.")
    parser.add_argument("--self-test", action="store_true",
                        help="change copies of one case and require the comparison to fail")
    arguments = parser.parse_args(argv)
    if arguments.self_test:
        return self_test()

    names = case_names(LOCKED_FOLDER, RETIMED_FOLDER)
    failed = check(names, LOCKED_FOLDER, RETIMED_FOLDER)
    if failed:
        print("check_cases_125: FAIL, %d of %d cases differ from the locked ones" % (failed, len(names)))
        return 1
    print("check_cases_125: PASS, %d cases" % len(names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
