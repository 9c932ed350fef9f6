# ===========================================================================
# compare_paths.py : one timing path compared arc by arc
# ===========================================================================

import argparse
import re
import sys

EDGES = ("^", "v")


def path_block(text, start_pin, end_pin):
    """The report_checks block of the path from start_pin to end_pin."""
    start = start_pin.rsplit("/", 1)[0]
    end = end_pin.rsplit("/", 1)[0]
    for block in re.split(r"\n(?=Startpoint: )", text):
        match_start = re.search(r"^Startpoint: (\S+)", block, re.M)
        match_end = re.search(r"^Endpoint: (\S+)", block, re.M)
        if match_start and match_end and (match_start[1], match_end[1]) == (start, end) \
                and re.search(r"slack \((MET|VIOLATED)\)", block):
            return block
    return None


def parse(block, start_pin):
    """Rows of both clock paths and the data path, and the budget lines."""
    rows = []
    budget = {}
    section = "launch"
    for line in block.splitlines():
        words = line.split()
        if not words:
            continue
        if "data arrival time" in line and section == "launch":
            budget["arrival"] = float(words[0])
            section = "capture"
            continue
        if "data required time" in line and section == "capture":
            budget["required"] = float(words[0])
            section = "summary"
            continue
        if "slack (" in line:
            budget["slack"] = float(words[0])
            continue
        edge_at = next((index for index, word in enumerate(words) if word in EDGES), None)
        if edge_at is not None and edge_at + 1 < len(words) and section != "summary":
            numbers = [float(word) for word in words[:edge_at]]
            pin = words[edge_at + 1]
            row = {"section": section, "pin": pin, "time": numbers[-1], "delay": numbers[-2],
                   "slew": numbers[-3] if len(numbers) >= 3 else None,
                   "cap": numbers[-4] if len(numbers) >= 5 else None}
            rows.append(row)
            continue
        for label, key in (("clock uncertainty", "uncertainty"),
                           ("clock reconvergence pessimism", "crpr"),
                           ("library setup time", "setup")):
            if line.rstrip().endswith(label) and section == "capture":
                budget[key] = float(words[0])
        match = re.match(r"^\s*([-\d.]+)\s+([-\d.]+)\s+clock \S+ \((rise|fall) edge\)", line)
        if match and section in ("launch", "capture"):
            budget[section + "_edge"] = float(match[2])

    launch_clock = [row for row in rows if row["section"] == "launch" and row["pin"] == start_pin]
    capture = [row for row in rows if row["section"] == "capture"]
    if not launch_clock or not capture or "slack" not in budget:
        return None
    launch_time = launch_clock[0]["time"]
    terms = {
        "launch latency": launch_time - budget.get("launch_edge", 0.0),
        "data path": budget["arrival"] - launch_time,
        "capture latency": capture[-1]["time"] - budget.get("capture_edge", 0.0),
        "uncertainty": budget.get("uncertainty", 0.0),
        "CRPR credit": budget.get("crpr", 0.0),
        "setup time": -budget.get("setup", 0.0),
        "slack": budget["slack"],
    }
    launch_order = [row["pin"] for row in rows if row["section"] == "launch"]
    for row in rows:
        if row["section"] == "launch":
            row["term"] = "launch" if launch_order.index(row["pin"]) <= launch_order.index(start_pin) else "data"
        else:
            row["term"] = "capture"
    return {"rows": rows, "terms": terms}


def number(value, digits=4):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--from", dest="start", required=True)
    parser.add_argument("--to", dest="end", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--agree", nargs=2, metavar=("LABEL", "NS"),
                        help="fail unless every term of LABEL is within NS of the last report")
    parser.add_argument("reports", nargs="+", metavar="LABEL=FILE",
                        help="the first is compared arc by arc with the last, the reference")
    arguments = parser.parse_args()

    failures = []
    paths = {}
    for item in arguments.reports:
        label, _, file_name = item.partition("=")
        try:
            text = open(file_name).read()
        except OSError as error:
            failures.append(f"{label}: {error}")
            continue
        block = path_block(text, arguments.start, arguments.end)
        path = parse(block, arguments.start) if block else None
        if path is None:
            failures.append(f"{label}: no path from {arguments.start} to {arguments.end} in {file_name}")
            continue
        paths[label] = path

    labels = list(paths)
    lines = [f"Path {arguments.start} to {arguments.end}", ""]
    if len(labels) >= 2:
        reference = labels[-1]
        lines.append("Terms in ns. Each difference is the report less the reference "
                     f"({reference}), so a positive figure on a latency or the data path")
        lines.append("means that report reads it longer.")
        lines.append("")
        header = f"  {'Term':18s}" + "".join(f"{label:>12s}" for label in labels) \
            + "".join(f"{'d ' + label:>14s}" for label in labels[:-1])
        lines.append(header)
        for term in paths[reference]["terms"]:
            values = [paths[label]["terms"][term] for label in labels]
            differences = [value - values[-1] for value in values[:-1]]
            lines.append(f"  {term:18s}" + "".join(f"{value:12.4f}" for value in values)
                         + "".join(f"{difference:14.4f}" for difference in differences))

        first = labels[0]
        lines += ["", f"Arcs of {first} against {reference}: delay, slew (ns) and the load of the driven net (fF).",
                  "Delay is the step to the pin: the wire into the cell and its arc on an output, the wire alone on an input.", ""]
        lines.append(f"  {'Term':8s} {'Pin':52s} {'Delay':>8s} {'Ref':>8s} {'Diff':>8s} "
                     f"{'Slew':>7s} {'Ref':>7s} {'Load':>8s} {'Ref':>8s}")
        reference_rows = {(row["section"], row["pin"]): row for row in paths[reference]["rows"]}
        sums = {}
        for row in paths[first]["rows"]:
            other = reference_rows.get((row["section"], row["pin"]))
            if other is None:
                failures.append(f"{reference}: no pin {row['pin']} on the {row['section']} path")
                continue
            difference = row["delay"] - other["delay"]
            sums[row["term"]] = sums.get(row["term"], 0.0) + difference
            lines.append(f"  {row['term']:8s} {row['pin'][:52]:52s} {row['delay']:8.4f} {other['delay']:8.4f} "
                         f"{difference:8.4f} {number(row['slew']):>7s} {number(other['slew']):>7s} "
                         f"{number(row['cap'], 2):>8s} {number(other['cap'], 2):>8s}")
        lines.append("")
        lines.append("  Sums of the differences: " + ", ".join(f"{term} {value:.4f}" for term, value in sums.items()))

        if arguments.agree:
            label, tolerance = arguments.agree[0], float(arguments.agree[1])
            if label not in paths:
                failures.append(f"{label}: no such report")
            else:
                for term, value in paths[label]["terms"].items():
                    reference_value = paths[reference]["terms"].get(term)
                    if reference_value is not None and abs(value - reference_value) > tolerance:
                        failures.append(f"{label}: {term} {value:.4f} ns against {reference_value:.4f} ns "
                                        f"of {reference}")
    else:
        failures.append("fewer than two reports with the path")

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    verdict = "fail" if failures else "pass"
    lines.append(f"compare_paths: {verdict}")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
