#!/usr/bin/env python3
# ===========================================================================
# timed_compare.py : Gray-bus figures of the timed runs against the report
# ===========================================================================

import argparse
import re
import sys

GRAY_LINE = re.compile(r"^GRAY (lane\d+ (?:write|read)) (\d+) edge (\d+) at (\d+) clock (-?\d+) "
                       r"reset (-?\d+) value ([01xXzZ])$")
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (-?\d+(?:\.\d+)?)$")
ANNOTATION_LINE = re.compile(r"^annotation cells (\d+) (\d+) paths (\d+) (\d+) wires (\d+) (\d+) unresolved (\d+) "
                             r"checks (\d+) (\d+) errors (\d+) clamped (\d+)$")
VIOLATION_LINE = re.compile(r"^violation (\d+) (\S+) (\S+)$")
EXIT_LINE = re.compile(r"^exit (\d+)$")
REPORT_ROW = re.compile(r"^\s+(lane\d+ (?:write|read))\s+(\d+)\s+(\S+)\s+(\S+)\s+(pass|fail)$")
REPORT_VERDICT = re.compile(r"^report_gray_buses (\w+): (pass|fail)$")
REGISTER_NAME = re.compile(r"^(\S+?)((?:\[\d+:\d+\])+)$")
SELECT = re.compile(r"\[(\d+):(\d+)\]")
NETLIST_FLOP = re.compile(r"^(.+?)(?:\[(\d+)\])?\$_[A-Z0-9_]+_$")


class Findings:

    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, message):
        self.failures.append(message)


# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------

def data_lines(path, findings):
    try:
        with open(path) as stream:
            return [line.split() for line in stream
                    if line.strip() and not line.startswith("//") and not line.startswith("#")]
    except OSError as error:
        findings.fail(f"cannot read {path}: {error.strerror}")
        return []


# Periods of the case, the time by which every reset pin has been released
# once, and the windows of each pin from an assertion to the next release
def read_case(folder, findings):
    setup = {}
    for words in data_lines(f"{folder}/setup.txt", findings):
        if len(words) != 2 or not re.fullmatch(r"-?\d+", words[1]):
            findings.fail(f"{folder}/setup.txt: unparsed line '{' '.join(words)}'")
            continue
        setup[words[0]] = int(words[1])
    released = {}
    events = []
    for words in data_lines(f"{folder}/resets.txt", findings):
        if len(words) != 3 or not words[0].isdigit() or words[2] not in ("0", "1"):
            findings.fail(f"{folder}/resets.txt: unparsed line '{' '.join(words)}'")
            continue
        events.append((int(words[0]), words[1], words[2]))
        if words[2] == "1":
            released.setdefault(words[1], int(words[0]))
    windows = {}
    asserted = {}
    for time_ps, pin, value in sorted(events):
        if value == "0":
            asserted.setdefault(pin, time_ps)
        elif pin in asserted:
            windows.setdefault(pin, []).append((asserted.pop(pin), time_ps))
    for pin, time_ps in asserted.items():
        windows.setdefault(pin, []).append((time_ps, None))
    for key in ("core_period_ps", "lane0_period_ps", "lane1_period_ps", "lane2_period_ps", "lane3_period_ps"):
        if key not in setup:
            findings.fail(f"{folder}/setup.txt has no {key}")
    if not released:
        findings.fail(f"{folder}/resets.txt releases no reset")
    return setup, max(released.values(), default=0), windows


# ---------------------------------------------------------------------------
# Reset windows
# ---------------------------------------------------------------------------

# Flops of the netlist with the clock port that their clock pin traces to
# and their reset pins, as written by tb/timed_hooks.py
def read_flops(path, findings):
    flops = {}
    for words in data_lines(path, findings):
        if len(words) != 3:
            findings.fail(f"{path}: unparsed line '{' '.join(words)}'")
            continue
        flops[words[0]] = (words[1], words[2])
    if not flops:
        findings.fail(f"{path} lists no flops")
    return flops


def selected_bits(text):
    bits = []
    for high, low in SELECT.findall(text):
        high, low = int(high), int(low)
        if high < low:
            return None
        bits += range(low, high + 1)
    return bits


# Register bits of the four-state runs' list, each with its clock domain and
# the reset pins whose clear can disturb it. A line holds the domain, the
# module, the variable with its bit ranges, and either "not disturbed" or
# one PIN[HIGH:LOW]... entry for each pin.
def read_registers(path, findings):
    registers = {}
    for words in data_lines(path, findings):
        line = " ".join(words)
        match = REGISTER_NAME.match(words[2]) if len(words) >= 4 else None
        bits = selected_bits(match.group(2)) if match else None
        if not bits:
            findings.fail(f"{path}: unparsed line '{line}'")
            continue
        variable = match.group(1)
        pins = {bit: set() for bit in bits}
        if words[3:] != ["not", "disturbed"]:
            for entry in words[3:]:
                pin = REGISTER_NAME.match(entry)
                disturbed = selected_bits(pin.group(2)) if pin else None
                if not disturbed or not set(disturbed) <= set(bits):
                    findings.fail(f"{path}: unparsed line '{line}'")
                    break
                for bit in disturbed:
                    pins[bit].add(pin.group(1))
        for bit, found in pins.items():
            if (variable, bit) in registers:
                findings.fail(f"{path}: {variable}[{bit}] is listed twice")
            registers[(variable, bit)] = (words[0], found)
    if not registers:
        findings.fail(f"{path} lists no registers")
    return registers


# Netlist flops are named after the register bit they hold, as in
# u_crossbar.queue[314]$_DFFE_PP_. The bit is the position within the packed
# variable from bit 0, as in the list, and a one-bit variable has no index.
class RegisterMatch:

    def __init__(self, flops, registers, scope, domain_resets):
        self.registers = registers
        self.prefix = f"{scope}."
        widths = {}
        for variable, bit in registers:
            widths.setdefault(variable, set()).add(bit)
        self.flops = {}
        self.unmatched = []
        for instance, (clock, resets) in sorted(flops.items()):
            if resets != "none":
                continue
            name = instance[len(self.prefix):] if instance.startswith(self.prefix) else None
            match = NETLIST_FLOP.match(name) if name else None
            if match and match.group(2) is not None:
                key = (match.group(1), int(match.group(2)))
            elif match and widths.get(match.group(1)) == {0}:
                key = (match.group(1), 0)
            else:
                key = None
            if key in registers:
                self.flops[instance] = key
            else:
                self.unmatched.append(instance)
        held = set(self.flops.values())
        self.missing = sorted(key for key in registers if key not in held)
        self.other_domain = sorted(instance for instance, key in self.flops.items()
                                   if registers[key][0] != flops[instance][0])

        # Counts by clock port of the flops without reset
        self.counts = {}
        for instance, (clock, resets) in flops.items():
            if resets != "none":
                continue
            row = self.counts.setdefault(clock, [0, 0, 0])
            row[0] += 1
            key = self.flops.get(instance)
            if key is None:
                continue
            row[1] += 1
            if domain_resets.get(clock) in registers[key][1]:
                row[2] += 1
        self.pins = {}
        for instance, key in self.flops.items():
            for pin in registers[key][1]:
                self.pins[pin] = self.pins.get(pin, 0) + 1

    def register(self, instance):
        key = self.flops.get(instance)
        return None if key is None else f"{key[0]}[{key[1]}]"

    def entry(self, instance):
        return self.registers[self.flops[instance]]


def bit_ranges(keys):
    variables = {}
    for variable, bit in keys:
        variables.setdefault(variable, []).append(bit)
    names = []
    for variable, bits in sorted(variables.items()):
        runs = []
        for bit in sorted(bits):
            if runs and runs[-1][1] == bit - 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        names.append(variable + "".join(f"[{high}:{low}]" for low, high in runs))
    return names


class ResetWindows:

    def __init__(self, flops, domain_resets, match):
        self.flops = flops
        self.domain_resets = domain_resets
        self.match = match

    # Returns the window that excuses a violation, else the reason it fails
    def judge(self, instance, time_ps, windows):
        flop = self.flops.get(instance)
        if flop is None:
            return None, "not a flop of the netlist"
        clock, resets = flop
        if resets != "none":
            reset = self.domain_resets.get(clock)
            inside = reset and self.window_at(windows.get(reset, []), time_ps)
            if inside:
                return None, f"inside the {reset} window of {self.span(inside)}, at a flop with {resets}"
            return None, f"at a flop with {resets}"
        if clock == "untraced":
            return None, "at a flop without reset whose clock was not traced to a port"
        reset = self.domain_resets.get(clock)
        if reset is None:
            return None, f"at a flop without reset on {clock}, which has no domain reset"
        inside = self.window_at(windows.get(reset, []), time_ps)
        if not inside:
            return None, f"at a flop without reset on {clock}, outside every {reset} window"
        register = self.match.register(instance)
        if register is None:
            return None, (f"inside the {reset} window of {self.span(inside)}, at a flop without reset "
                          f"that matches no register of the four-state runs")
        domain, pins = self.match.entry(instance)
        if domain != clock:
            return None, (f"inside the {reset} window of {self.span(inside)}, at {register}, "
                          f"which the four-state runs place on {domain}")
        if reset not in pins:
            return None, (f"inside the {reset} window of {self.span(inside)}, at {register}, "
                          f"which the four-state runs do not set unknown at {reset}")
        return (reset, inside, register), None

    @staticmethod
    def window_at(windows, time_ps):
        for start, end in windows:
            if start <= time_ps and (end is None or time_ps < end):
                return (start, end)
        return None

    @staticmethod
    def span(window):
        start, end = window
        return f"{start} to {'the end' if end is None else end} ps"


# ---------------------------------------------------------------------------
# Simulation log and findings
# ---------------------------------------------------------------------------

def read_run(name, log, summary, folder, port_wires, buses, figures, findings, rule):
    setup, release_ps, windows = read_case(folder, findings)
    run = {"bench": None, "unknown": 0, "reset": 0, "violations": [], "startup_violations": 0,
           "window_violations": []}
    groups = {}

    try:
        stream = open(log)
    except OSError as error:
        findings.fail(f"{name}: cannot read {log}: {error.strerror}")
        return run
    case_seen = False
    with stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("GRAY"):
                match = GRAY_LINE.match(line)
                if not match:
                    findings.fail(f"{name}: unparsed line '{line}'")
                    continue
                bus, bit, edge, at, clock, reset, value = match.groups()
                bit, edge, at, clock, reset = int(bit), int(edge), int(at), int(clock), int(reset)
                if bus not in buses:
                    findings.fail(f"{name}: probe of an unknown bus '{bus}'")
                    continue
                # The unknown start settles through the delays while the resets
                # are asserted, so nothing before their release is measured.
                if at < release_ps:
                    continue
                if value not in "01":
                    run["unknown"] += 1
                    findings.fail(f"{name}: {bus} bit {bit} is {value} at the first-stage D pin at {at} ps")
                    continue
                # A reset of the launching flop since its last edge, or one
                # that reached it before that edge and is still held at the
                # pin. Only the core reset resets the pointer flops, and a
                # clear that lands just after a clock edge is no launch.
                held = ResetWindows.window_at(windows.get("rst_core_n", []), reset) if reset >= 0 else None
                if reset >= clock or (held and (held[1] is None or at < held[1])):
                    run["reset"] += 1
                    continue
                lane = int(bus.split()[0][4:])
                period = setup.get(f"lane{lane}_period_ps" if bus.endswith("write") else "core_period_ps", 0)
                delay = at - clock
                if clock < 0 or delay >= period:
                    findings.fail(f"{name}: {bus} bit {bit} changes at {at} ps, {delay} ps after its last "
                                  f"launching edge, which is not within one period of {period} ps")
                    continue
                buses[bus]["delays"].append(delay)
                buses[bus]["changes"] += 1
                groups.setdefault((bus, edge), []).append(at)
            elif line.startswith("BENCH"):
                if line == "BENCH PASS":
                    run["bench"] = run["bench"] or "pass"
                else:
                    run["bench"] = "fail"
                    findings.fail(f"{name}: {line}")
            elif line.startswith("FIGURE"):
                match = FIGURE_LINE.match(line)
                if not match:
                    findings.fail(f"{name}: unparsed line '{line}'")
                    continue
                figures[(name, match.group(1))] = float(match.group(2))
            elif line.startswith(f"case {name}:"):
                case_seen = True
    if not case_seen:
        findings.fail(f"{name}: the log does not show case {name} loaded")
    if run["bench"] is None:
        findings.fail(f"{name}: no BENCH PASS in {log}")

    # A Gray pointer changes one bit a step, so a launching edge that changes
    # more than one bit fails, with the spread of its own arrivals.
    for (bus, edge), arrivals in groups.items():
        if len(arrivals) > 1:
            buses[bus]["multiple"] += 1
            findings.fail(f"{name}: {bus}: {len(arrivals)} bits changed by launching edge {edge}, "
                          f"{(max(arrivals) - min(arrivals)) / 1000.0:.3f} ns apart")

    annotations = 0
    units = 0
    status = None
    try:
        stream = open(summary)
    except OSError as error:
        findings.fail(f"{name}: cannot read {summary}: {error.strerror}")
        return run
    with stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            match = ANNOTATION_LINE.match(line)
            if match:
                annotations += 1
                cells, cells_all, paths, paths_all, wires, wires_all, unresolved, checks, checks_all, \
                    errors, clamped = (int(value) for value in match.groups())
                # Wires into the block's output pins end outside the annotated
                # scope and are the only ones left out.
                for label, done, total in (("cells", cells, cells_all), ("paths", paths, paths_all),
                                           ("wires", wires + port_wires, wires_all),
                                           ("checks", checks, checks_all)):
                    if done != total:
                        findings.fail(f"{name}: SDF {label} annotated {done} of {total}")
                if unresolved or errors:
                    findings.fail(f"{name}: {unresolved} SDF wires unresolved, {errors} parse errors")
                run["clamped"] = clamped
                continue
            if line.startswith("violation_unit "):
                units += 1
                if line != "violation_unit 1ps":
                    findings.fail(f"{name}: violation times in {line.split()[-1]}, not ps")
                continue
            match = VIOLATION_LINE.match(line)
            if match:
                time_ps, instance, check = int(match.group(1)), match.group(2), match.group(3)
                # As above, rows before the resets are released come from the start
                if time_ps < release_ps:
                    run["startup_violations"] += 1
                    continue
                if rule is None:
                    run["violations"].append((time_ps, instance, check))
                    findings.fail(f"{name}: {check} violation at {instance} at {time_ps} ps")
                    continue
                window, reason = rule.judge(instance, time_ps, windows)
                if window:
                    run["window_violations"].append((time_ps, instance, check, window))
                else:
                    run["violations"].append((time_ps, instance, check))
                    findings.fail(f"{name}: {check} violation at {instance} at {time_ps} ps, {reason}")
                continue
            match = EXIT_LINE.match(line)
            if match:
                status = int(match.group(1))
                continue
            findings.fail(f"{name}: unparsed line in {summary}: '{line}'")
    if annotations != 1 or units != 1:
        findings.fail(f"{name}: {annotations} SDF annotation and {units} violation summaries in {summary}, "
                      f"expected 1 of each")
    if status is None:
        findings.fail(f"{name}: no exit status in {summary}")
    elif status != 0:
        findings.fail(f"{name}: the simulator exited with {status}")
    run["release_ps"] = release_ps
    run["skew_lane_cycles"] = setup.get("skew_lane_cycles")
    return run


def read_counts(path, findings):
    counts = {}
    for words in data_lines(path, findings):
        if len(words) != 2 or not words[1].isdigit():
            findings.fail(f"{path}: unparsed line '{' '.join(words)}'")
            continue
        counts[words[0]] = int(words[1])
    return counts


# ---------------------------------------------------------------------------
# Static report
# ---------------------------------------------------------------------------

def read_report(path, corner, findings):
    rows = {}
    verdict = None
    clocks = None
    parasitics = None
    try:
        stream = open(path)
    except OSError as error:
        findings.fail(f"cannot read {path}: {error.strerror}")
        return rows
    with stream:
        for line in stream:
            line = line.rstrip("\n")
            match = REPORT_ROW.match(line)
            if match and match.group(3) != "-" and re.fullmatch(r"\d+\.\d+", match.group(3)):
                rows[match.group(1)] = (int(match.group(2)), float(match.group(3)), float(match.group(4)),
                                        match.group(5))
                continue
            match = REPORT_VERDICT.match(line)
            if match:
                if match.group(1) != corner:
                    findings.fail(f"{path} is of corner {match.group(1)}, not {corner}")
                verdict = match.group(2)
            if line.startswith("  Clocks"):
                clocks = line.split()[-1]
            if line.startswith("  Parasitics"):
                parasitics = line.split()[1]
    if verdict is None:
        findings.fail(f"{path} has no verdict line")
    elif verdict != "pass":
        findings.fail(f"{path} says {verdict}")
    if clocks != "propagated" or parasitics != "extracted":
        findings.fail(f"{path} is not of propagated clocks and extracted parasitics")
    return rows


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

def print_match(match, domain_resets):
    print()
    print("  Flops without reset of the netlist against the registers of the four-state runs")
    header = "    %-10s %8s %8s %10s  %s"
    print(header % ("Clock", "Flops", "Matched", "Unknown at", "Domain reset"))
    for clock, (flops, matched, disturbed) in sorted(match.counts.items()):
        reset = domain_resets.get(clock)
        print(header % (clock, flops, matched, disturbed if reset else "-", reset or "none"))
    print("    Matched flops set unknown by each pin: "
          + ", ".join(f"{pin} {count}" for pin, count in sorted(match.pins.items())))
    print(f"    Flops that match no register bit of the list: {len(match.unmatched)}")
    for instance in match.unmatched:
        print(f"      {instance}")
    missing = bit_ranges(match.missing)
    print(f"    Register bits of the list without a flop: {len(match.missing)}")
    for name in missing:
        print(f"      {name}")
    print(f"    Matched flops on another clock than in the list: {len(match.other_domain)}")
    for instance in match.other_domain:
        print(f"      {instance}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--run", nargs=4, action="append", required=True,
                        metavar=("CASE", "LOG", "SUMMARY", "FOLDER"))
    parser.add_argument("--lanes", nargs="+", required=True)
    parser.add_argument("--delay-limit", type=float, required=True)
    parser.add_argument("--spread-limit", type=float, required=True)
    parser.add_argument("--deskew-cycles", type=int, required=True)
    parser.add_argument("--sdf-counts", required=True)
    parser.add_argument("--flops")
    parser.add_argument("--registers", help="registers without reset of the four-state runs")
    parser.add_argument("--scope", help="bench instance of the design")
    parser.add_argument("--domain-reset", action="append", default=[], metavar="CLOCK=RESET")
    parser.add_argument("--reset-windows", action="store_true")
    args = parser.parse_args()

    findings = Findings()
    buses = {f"lane{lane} {side}": {"delays": [], "changes": 0, "multiple": 0}
             for lane in args.lanes for side in ("write", "read")}
    figures = {}
    runs = {}
    counts = read_counts(args.sdf_counts, findings)
    for key in ("port_wires", "first_stage_flops", "first_stage_checks", "reset_sync_flops", "reset_sync_checks"):
        if key not in counts:
            findings.fail(f"{args.sdf_counts} has no {key}")
    port_wires = counts.get("port_wires", -1)

    # A violation at a flop without reset, while a reset pin of its own clock
    # domain is asserted, is listed and does not fail if the four-state runs
    # set that flop's register bit unknown after the pin falls.
    rule = None
    domain_resets = {}
    for pair in args.domain_reset:
        clock, _, reset = pair.partition("=")
        if not clock or not reset:
            findings.fail(f"--domain-reset {pair} is not CLOCK=RESET")
            continue
        domain_resets[clock] = reset
    if args.reset_windows:
        if not args.flops:
            findings.fail("the reset window rule has no --flops list")
        elif not args.registers or not args.scope:
            findings.fail("the reset window rule has no --registers list or no --scope")
        elif not domain_resets:
            findings.fail("the reset window rule has no --domain-reset")
        else:
            flops = read_flops(args.flops, findings)
            match = RegisterMatch(flops, read_registers(args.registers, findings), args.scope, domain_resets)
            rule = ResetWindows(flops, domain_resets, match)

    for name, log, summary, folder in args.run:
        runs[name] = read_run(name, log, summary, folder, port_wires, buses, figures, findings, rule)
    report = read_report(args.report, args.corner, findings)

    # Deskew of the skew case
    for name, run in runs.items():
        skew = run.get("skew_lane_cycles")
        if skew is None:
            continue
        figure = figures.get((name, "deskew_lane_cycles"))
        if figure is None:
            findings.fail(f"{name}: no deskew figure")
        elif figure < args.deskew_cycles or figure != skew:
            findings.fail(f"{name}: deskew absorbed {figure:g} lane cycles, the case skews {skew}, "
                          f"the limit is {args.deskew_cycles}")

    rows = []
    for bus, data in buses.items():
        delays = data["delays"]
        if not delays:
            findings.fail(f"{bus}: no launched change reached the first stage")
            rows.append((bus, 0, None, None, report.get(bus), "no"))
            continue
        spread = (max(delays) - min(delays)) / 1000.0
        delay = max(delays) / 1000.0
        static = report.get(bus)
        if static is None:
            findings.fail(f"{bus}: no row in {args.report}")
        within = spread <= args.spread_limit and delay <= args.delay_limit and static is not None \
            and static[2] <= args.spread_limit and static[1] <= args.delay_limit and static[3] == "pass"
        if not within:
            findings.fail(f"{bus}: outside the limits of {args.spread_limit:.3f} ns spread "
                          f"and {args.delay_limit:.3f} ns delay")
        rows.append((bus, data["changes"], spread, delay, static, "yes" if within else "no"))

    print(f"Gray buses of the timed netlist runs at {args.corner} "
          f"({', '.join(runs)}) against {args.report}")
    print(f"Timing checks off: setup, hold, recovery and removal at {counts.get('first_stage_flops', 0)} synchronizer first-stage flops "
          f"({counts.get('first_stage_checks', 0)} checks), recovery and removal at "
          f"{counts.get('reset_sync_flops', 0)} reset synchronizer flops ({counts.get('reset_sync_checks', 0)} checks)")
    if rule is None:
        print("Reset window rule: off")
    else:
        print("Reset window rule: on, for flops without reset on "
              + ", ".join(f"{clock} ({reset})" for clock, reset in sorted(domain_resets.items()))
              + f" that the four-state runs set unknown at that reset ({args.registers})")
    print("Times in ns from the launching flop's clock pin to the first-stage D pin. The sim spread")
    print("is the latest less the earliest arrival over every bit and change of a bus.")
    print()
    header = "  %-12s %8s %11s %14s %10s %13s  %s"
    print(header % ("Bus", "Changes", "Sim spread", "Report spread", "Sim delay", "Report delay", "Within target"))
    for bus, changes, spread, delay, static, within in rows:
        print(header % (bus, changes,
                        "-" if spread is None else f"{spread:.3f}",
                        "-" if static is None else f"{static[2]:.3f}",
                        "-" if delay is None else f"{delay:.3f}",
                        "-" if static is None else f"{static[1]:.3f}",
                        within))
    print()
    multiple = sum(data["multiple"] for data in buses.values())
    print(f"  Launching edges that changed more than one bit: {multiple}")
    for name, run in runs.items():
        deskew = figures.get((name, "deskew_lane_cycles"))
        print(f"  {name:<12} bench {run['bench'] or 'no result'}"
              + ("" if deskew is None else f", deskew_lane_cycles {deskew:g}")
              + f", {len(run['violations'])} timing check violations after the resets"
              + f" ({run['startup_violations']} before {run.get('release_ps', 0)} ps"
              + ("" if rule is None else f", {len(run['window_violations'])} in reset windows") + ")"
              + f", {run['unknown']} unknown first-stage values, {run['reset']} changes by reset"
              + f", {run.get('clamped', 0)} negative SDF delays clamped")
    window_rows = [(name, row) for name, run in runs.items() for row in run["window_violations"]]
    if window_rows:
        print()
        print(f"  Violations at flops without reset inside a reset window of their domain: {len(window_rows)}")
        for name, (time_ps, instance, check, (reset, window, register)) in window_rows:
            print(f"    {name} {check} at {instance} at {time_ps} ps, {reset} window {ResetWindows.span(window)}, "
                  f"{register}")
    if rule is not None:
        print_match(rule.match, domain_resets)
    print()
    for failure in findings.failures:
        print(f"FAIL {failure}")
    verdict = "pass" if not findings.failures else "fail"
    print(f"timed_sim {args.corner}: {verdict}")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
