#!/usr/bin/env python3
# ==========================================================================
# frame_probe.py : first-word latency table from frame probe logs
# ==========================================================================

import argparse
import re
import sys

FRAME_LINE = re.compile(r"^frame_probe output word (\d+): release at core edge (\d+), first word at core edge (\d+), "
                        r"(\d+) cycles \(marker_release (-?[\d.]+) ns and out_valid (-?[\d.]+) ns after their pin edges\)$")
LOST_LINE = re.compile(r"^frame_probe release at core edge (\d+): (.*)$")
SUMMARY_LINE = re.compile(r"^frame_probe: (\d+) frames, (\d+) releases without a swap, "
                          r"(\d+) closing releases without a first word$")


def data_lines(path):
    with open(path) as stream:
        return [line.split() for line in stream
                if line.strip() and not line.startswith("//") and not line.startswith("#")]


# Frames of the case by their first output word, with the closing marker's
# pin time, and the core clock of the case
def read_case(folder):
    setup = {}
    for words in data_lines(f"{folder}/setup.txt"):
        if len(words) != 2:
            raise ValueError(f"{folder}/setup.txt: unparsed line '{' '.join(words)}'")
        setup[words[0]] = words[1]
    frames = {}
    for words in data_lines(f"{folder}/frames.txt"):
        if len(words) != 5:
            raise ValueError(f"{folder}/frames.txt: unparsed line '{' '.join(words)}'")
        frames[int(words[1])] = (int(words[0]), int(words[2]), words[3] != "0")
    return int(setup["core_period_ps"]), int(setup["core_phase_ps"]), frames


# Core edges from a pin time up to and including an edge, as the testbench
# counts the first-word latency
def edges_since(time_ps, edge, period_ps, phase_ps):
    first = 0 if time_ps < phase_ps else (time_ps - phase_ps) // period_ps + 1
    return edge - first + 1


def read_log(label, path, failures):
    rows = {}
    summary = None
    bench = []
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("BENCH"):
                bench.append(line)
            if not line.startswith("frame_probe"):
                continue
            match = FRAME_LINE.match(line)
            if match:
                word, release, first, cycles = (int(value) for value in match.groups()[:4])
                if first - release != cycles:
                    failures.append(f"{label}: unparsed line '{line}'")
                rows[word] = (release, first, cycles, float(match.group(5)), float(match.group(6)))
                continue
            match = LOST_LINE.match(line)
            if match:
                failures.append(f"{label}: release at core edge {match.group(1)}, {match.group(2)}")
                continue
            match = SUMMARY_LINE.match(line)
            if match:
                summary = line
                continue
            failures.append(f"{label}: unparsed line '{line}'")
    if summary is None:
        failures.append(f"{label}: no closing line of the probe in {path}")
    return rows, summary, bench


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("LABEL", "LOG"))
    args = parser.parse_args()

    failures = []
    period_ps, phase_ps, frames = read_case(args.case)
    runs = []
    for label, path in args.run:
        try:
            rows, summary, bench = read_log(label, path, failures)
        except OSError as error:
            failures.append(f"{label}: cannot read {path}: {error.strerror}")
            rows, summary, bench = {}, None, []
        runs.append((label, rows, summary, bench))

    # Table
    header = f"{'Frame':>5} {'Word':>6} {'Marker ns':>12}"
    for label, *_ in runs:
        header += f" | {label + ' release':>18} {'first word':>10} {'latency':>7} {'marker':>6}"
    print(f"First-word latency by frame, core edges counted at the core_clk pin from 0 ({args.case})")
    print("latency: from the release of the closing markers, marker: from the marker's pin time as the testbench counts")
    print()
    print(header)
    latencies = {label: {} for label, *_ in runs}
    for word in sorted(frames):
        number, marker_ps, checked = frames[word]
        line = f"{number:>5} {word:>6} {marker_ps / 1000.0:>12.3f}"
        for label, rows, summary, bench in runs:
            row = rows.get(word)
            if row is None:
                failures.append(f"{label}: no probe line for frame {number} at output word {word}")
                line += f" | {'-':>18} {'-':>10} {'-':>7} {'-':>6}"
                continue
            release, first, cycles, *_ = row
            latencies[label][word] = cycles
            from_marker = edges_since(marker_ps, first, period_ps, phase_ps)
            line += f" | {release:>18} {first:>10} {cycles:>7} {from_marker:>6}{'' if checked else '*'}"
        print(line)
    print()
    print("* not compared by the testbench")
    for label, rows, summary, bench in runs:
        extra = sorted(set(rows) - set(frames))
        for word in extra:
            failures.append(f"{label}: probe line at output word {word}, which starts no frame of the case")
        values = sorted(set(latencies[label].values()))
        print(f"{label}: release to first word {', '.join(str(value) for value in values) or 'none'} cycles"
              f" over {len(latencies[label])} frames; {summary or 'no probe summary'}; "
              f"{len(bench)} BENCH lines, last '{bench[-1] if bench else 'none'}'")
        if len(values) > 1:
            failures.append(f"{label}: the first word comes {', '.join(str(value) for value in values)} cycles "
                            f"after the release, not at one latency")

    # The runs must agree frame by frame
    first_label = runs[0][0]
    for label, *_ in runs[1:]:
        for word, cycles in latencies[label].items():
            other = latencies[first_label].get(word)
            if other is not None and other != cycles:
                failures.append(f"frame at output word {word}: {cycles} cycles in {label}, {other} in {first_label}")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "pass" if not failures else "fail"
    print(f"frame_probe: {verdict}")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
