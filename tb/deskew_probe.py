#!/usr/bin/env python3
# ==========================================================================
# deskew_probe.py : deskew tables from a probed bench run
# ==========================================================================

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path[:0] = [os.path.join(ROOT, "tests"), os.path.join(ROOT, "model")]

import generate_cases  # noqa: E402

WINDOW = 28

# Cycle of each role's named boundary, counted from the false marker's decision
NAMED = {"before": -1, "first": 0, "last": WINDOW - 1, "later": WINDOW}

EVENT_CYCLES = range(-3, 3)


class ProbeError(Exception):
    pass


# --------------------------------------------------------------------------
# Log
# --------------------------------------------------------------------------

def read_log(path):
    markers = [[] for _ in range(4)]
    entries = [[] for _ in range(4)]
    leaves = [[] for _ in range(4)]
    decisions = []
    passed = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.strip() == "BENCH PASS":
                passed = True
            if not line.startswith("PROBE "):
                continue
            fields = line.split()
            try:
                time = int(fields[1])
                if fields[2] == "enter" and fields[4] == "marker":
                    markers[int(fields[3])].append(time)
                elif fields[2] == "enter" and fields[4] == "event":
                    entries[int(fields[3])].append((time, fields[5]))
                elif fields[2] == "leave":
                    leaves[int(fields[3])].append((time, fields[5], fields[6] == "counted"))
                elif fields[2] == "decide":
                    holding = int(fields[5], 2)
                    aligned = int(fields[7], 2)
                    decisions.append((time, fields[3] == "1", holding, aligned))
                else:
                    raise ValueError(line)
            except (IndexError, ValueError):
                raise ProbeError("%s line %d is not a probe line: %s" % (path, number, line.rstrip()))
    if not passed:
        raise ProbeError("%s has no BENCH PASS" % path)
    if not decisions:
        raise ProbeError("%s has no decisions" % path)
    return markers, entries, leaves, decisions


def match_leaves(entries, leaves):
    """Departure of each event entry, in FIFO order per lane.

    An entry with no departure of its own before the next one's was flushed
    by a reset, and is left out.
    """
    departures = {}
    for lane in range(4):
        queue = list(entries[lane])
        position = 0
        for time, data, counted in leaves[lane]:
            while position < len(queue) and (queue[position][1] != data or queue[position][0] >= time):
                position += 1
            if position == len(queue):
                raise ProbeError("lane %d: the event %s that leaves at %d ps never entered" % (lane, data, time))
            departures[(lane, queue[position][0])] = (time, counted)
            position += 1
    return departures


def first_after(times, time):
    for value in times:
        if value > time:
            return value
    raise ProbeError("no entry after %d ps" % time)


# --------------------------------------------------------------------------
# Openings by a waiting marker
# --------------------------------------------------------------------------

def openings(case, markers, decisions, period):
    """Cycle each placed marker reached, counted from the false marker's decision."""
    decision_times = [time for time, _, _, _ in decisions]
    result = []
    for word, lane, placed in case.waiting:
        false_entry = first_after(markers[lane], case.lane_time(lane, word))
        decision = first_after(decision_times, false_entry)
        reached = {}
        for other, (role, distance, _) in placed.items():
            pin = case.lane_time(other, word + distance)
            entry = first_after(markers[other], pin)
            reached[other] = (role, round((entry - decision) / period), pin)
        result.append((word, lane, reached))
    return result


def role_table(result):
    counts = {role: [0, 0] for role in NAMED}
    for _, _, reached in result:
        for role, cycle, _ in reached.values():
            if role in NAMED:
                counts[role][1] += 1
                counts[role][0] += cycle == NAMED[role]
    lines = ["%-8s %6d   %2d of %2d" % (role, NAMED[role], hit, total) for role, (hit, total) in counts.items()]
    return ["role     cycle    reached", "-------  -----    --------"] + lines


def both_ends(case, result):
    """Spread in lane cycles of the markers that met a waiting window's first and last cycle."""
    spreads = []
    for word, lane, reached in result:
        first = [pin for role, cycle, pin in reached.values() if role == "first" and cycle == 0]
        last = [pin for role, cycle, pin in reached.values() if role == "last" and cycle == WINDOW - 1]
        if first and last:
            period = case.lane_clocks[lane].period
            spreads.append((word, lane, (last[0] - first[0]) / period))
    return spreads


# --------------------------------------------------------------------------
# Events at a decision
# --------------------------------------------------------------------------

def decision_events(markers, entries, departures, decisions, period):
    """Outcome of each event of a left-out lane near an accepted decision, by window kind and cycle."""
    table = {kind: {cycle: [0, 0] for cycle in EVENT_CYCLES} for kind in ("empty FIFO", "waiting marker")}
    pending = [list(times) for times in markers]
    previous = None
    windows = {"empty FIFO": 0, "waiting marker": 0}
    details = []
    for time, accepted, holding, aligned in decisions:
        held = []
        for lane in range(4):
            # a marker held longer than two windows was flushed by a reset
            while pending[lane] and pending[lane][0] < time - (2 * WINDOW + 4) * period:
                pending[lane].pop(0)
            if holding >> lane & 1:
                if not pending[lane] or pending[lane][0] >= time:
                    raise ProbeError("lane %d holds a marker at %d ps that never entered" % (lane, time))
                held.append(pending[lane].pop(0))
        waited = previous is not None and held and min(held) < previous
        kind = "waiting marker" if waited else "empty FIFO"
        left_out = aligned & ~holding if accepted else 0
        if left_out:
            windows[kind] += 1
        for lane in range(4):
            if not left_out >> lane & 1:
                continue
            seen = []
            for entry, _ in entries[lane]:
                cycle = round((entry - time) / period)
                if cycle not in EVENT_CYCLES:
                    continue
                if (lane, entry) not in departures:
                    raise ProbeError("lane %d: the event entering at %d ps never leaves" % (lane, entry))
                _, counted = departures[(lane, entry)]
                table[kind][cycle][0 if counted else 1] += 1
                seen.append("%+d %s" % (cycle, "counted" if counted else "dropped"))
            details.append("%.3f us %s lane %d: %s" % (time / 1e6, kind, lane, ", ".join(seen) or "none"))
        previous = time
    return table, windows, details


def event_table(table, windows):
    heading = "window          decisions" + "".join("  %-9s" % ("d%+d" % c if c else "d") for c in EVENT_CYCLES)
    lines = [heading, "-" * len(heading)]
    for kind, row in table.items():
        cells = "".join("  %-9s" % ("%d/%d" % (counted, counted + dropped)) for counted, dropped in row.values())
        lines.append("%-15s %9d%s" % (kind, windows[kind], cells))
    return lines


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def report(grade, name, log):
    case = generate_cases.GRADES[grade][0][name]()
    period = case.core_clock.period
    markers, entries, leaves, decisions = read_log(log)
    departures = match_leaves(entries, leaves)

    print("deskew probe: %s at grade %s, core_clk %.3f ns, %s" % (name, grade, period / 1000, log))
    print()
    print("Markers of the openings by a waiting marker, cycle reached from the false marker's decision")
    result = openings(case, markers, decisions, period)
    for line in role_table(result):
        print("  " + line)
    spreads = both_ends(case, result)
    if not spreads:
        raise ProbeError("no opening has markers in both end cycles of the waiting marker's window")
    print()
    print("Openings with markers in the first and last cycle of the waiting marker's window")
    for word, lane, spread in spreads:
        print("  lane %d word %d: %.1f lane cycles apart at the pins" % (lane, word, spread))
    print("  smallest: %.1f lane cycles" % min(spread for _, _, spread in spreads))
    print()
    print("Events of a lane left out by an accepted window, counted of those reaching their head in cycle")
    table, windows, details = decision_events(markers, entries, departures, decisions, period)
    for line in event_table(table, windows):
        print("  " + line)
    print()
    print("Accepted windows that leave a lane out, its events by cycle from the decision")
    for line in details:
        print("  " + line)
    print()


def main(argv=None):
    parser = argparse.ArgumentParser(description="Tables of the deskew from probed bench runs.")
    parser.add_argument("runs", nargs="+", metavar="GRADE:CASE:LOG",
                        help="grade (108 or 125), case name and probe log of one run")
    arguments = parser.parse_args(argv)
    try:
        for run in arguments.runs:
            grade, name, log = run.split(":", 2)
            report(grade, name, log)
    except (ProbeError, OSError, KeyError, ValueError) as error:
        print("deskew probe: FAIL, %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
