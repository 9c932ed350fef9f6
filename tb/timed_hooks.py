#!/usr/bin/env python3
# ===========================================================================
# timed_hooks.py : SDF copy and probes for the timed netlist run
# ===========================================================================

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
INPUT_PORT = re.compile(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", re.MULTILINE)
SDF_INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(\S*?)\)\s*$")
SDF_CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]+)"\)\s*$')
SDF_SAMPLE_CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM)\s")
SDF_RESET_CHECK = re.compile(r"^\s*\((RECOVERY|REMOVAL|RECREM)\s+(\((posedge|negedge)\s+)?RESET_B\)?\s")
SDF_INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s")
SDF_IOPATH = re.compile(r"^\s*\(IOPATH\s+(\S+)\s+(\S+)\s+(.*)\)\s*$")
SDF_VALUE = re.compile(r"-?\d+(\.\d+)?")


def fail(message):
    print(f"timed_hooks: {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def sdf_plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# Cells by instance, each with its pins and their nets, and the input ports
def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    cells = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {pin: plain(net.strip()) for pin, net in PIN.findall(match.group(3))}
        cells[plain(match.group(2))] = (match.group(1), pins)
    if not cells:
        fail(f"no cell instances in {path}")
    inputs = set(INPUT_PORT.findall(text))
    if not inputs:
        fail(f"no input ports in {path}")
    return cells, inputs


# Flops of one register by bit, from names such as prefix[3]$_DFF_PP0_
def register_bits(cells, prefix):
    pattern = re.compile(re.escape(prefix) + r"\[(\d+)\](\$\S*)?$")
    bits = {}
    for name in cells:
        match = pattern.match(name)
        if match:
            bit = int(match.group(1))
            if bit in bits:
                fail(f"{prefix}[{bit}] has two flops, {bits[bit]} and {name}")
            bits[bit] = name
    return bits


def find_buses(cells, lanes, width):
    buses = []
    for lane in lanes:
        buffer = f"u_lane{lane}.u_buffer"
        for side in ("write", "read"):
            bus = f"lane{lane} {side}"
            launches = register_bits(cells, f"{buffer}.{side}_gray")
            captures = register_bits(cells, f"{buffer}.u_{side}_gray_sync.capture")
            if sorted(launches) != list(range(width)) or sorted(captures) != list(range(width)):
                fail(f"{bus}: launching bits {sorted(launches)} and capturing bits {sorted(captures)}, "
                     f"expected 0 to {width - 1}")
            for bit in range(width):
                for name, pins in ((launches[bit], {"CLK", "Q"}), (captures[bit], {"CLK", "D"})):
                    missing = pins - cells[name][1].keys()
                    if missing:
                        fail(f"{bus}: {name} ({cells[name][0]}) has no pin {' '.join(sorted(missing))}")
                buses.append((bus, bit, launches[bit], captures[bit]))
    return buses


# ---------------------------------------------------------------------------
# Flops and their clock ports
# ---------------------------------------------------------------------------

CLOCK_PINS = ("CLK", "CLK_N")
RESET_PINS = ("RESET_B", "SET_B")
OUTPUT_PINS = ("X", "Y", "GCLK")


def is_flop(pins):
    return any(pin in pins for pin in CLOCK_PINS) and "D" in pins


# Walks back from a clock pin through buffers, inverters and clock gates to
# an input port. Any other driver, or none, leaves the flop untraced.
def clock_port(net, drivers, cells, inputs):
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in inputs:
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        cell, pins = cells[driver]
        if pins.keys() in ({"A", "X"}, {"A", "Y"}):
            net = pins["A"]
        elif "GCLK" in pins and "CLK" in pins:
            net = pins["CLK"]
        else:
            return None
    return None


def write_flops(path, scope, cells, inputs, netlist):
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin in OUTPUT_PINS:
            if pins.get(pin):
                drivers[pins[pin]] = name
    rows = []
    for name in sorted(cells):
        cell, pins = cells[name]
        if not is_flop(pins):
            continue
        clock = next(pins[pin] for pin in CLOCK_PINS if pin in pins)
        port = clock_port(clock, drivers, cells, inputs) or "untraced"
        resets = ",".join(pin for pin in RESET_PINS if pin in pins) or "none"
        rows.append((f"{scope}.{name}", port, resets))
    if not rows:
        fail(f"no flops in {netlist}")
    with open(path, "w") as stream:
        stream.write(f"# written by tb/timed_hooks.py from {netlist}\n")
        stream.write("# instance clock_port reset_pins\n")
        for row in rows:
            stream.write(" ".join(row) + "\n")
    return rows


# ---------------------------------------------------------------------------
# SDF
# ---------------------------------------------------------------------------

# The first-stage flops of the Gray buses and of every other synchronizer
# named sample their inputs asynchronously and lose every setup, hold,
# recovery and removal check, and any reset synchronizer named, whose reset
# pin is released asynchronously, loses its recovery and removal checks. The
# model's own limits of 0 remain, which never flag a change. A first stage
# keeps none of its other checks either, because the simulator delays the
# clock inside the cell model by the largest negative limit left (0.40 to
# 0.45 ns at ss, from RESET_B and the scan pins), and without the D limits
# to delay D as well that flop would take a change arriving up to that long
# after its clock edge. With every limit at 0 it samples D at its clock pin.
def copy_sdf(source, target, dropped_checks, sram_cell):
    dropped = {name: 0 for name in dropped_checks}
    port_wires = 0
    sram_delays = {}
    instance = None
    celltype = None
    timescale_seen = False
    with open(source) as stream, open(target, "w") as output:
        for line in stream:
            if "(TIMESCALE" in line:
                if line.split()[-1].rstrip(")") != "1ns":
                    fail(f"{source} has {line.strip()}, the probes take 1ns")
                timescale_seen = True
            match = SDF_CELLTYPE.match(line)
            if match:
                celltype = match.group(1)
                instance = None
            match = SDF_INSTANCE.match(line)
            if match:
                instance = sdf_plain(match.group(1))
            match = SDF_INTERCONNECT.match(line)
            if match and "/" not in match.group(2):
                port_wires += 1
            if instance in dropped and dropped_checks[instance].match(line):
                dropped[instance] += 1
                continue
            # Read delay of each SRAM, for its model
            if celltype == sram_cell and instance:
                match = SDF_IOPATH.match(line)
                if match and match.group(2).startswith("dout"):
                    values = [float(value.group(0)) for value in SDF_VALUE.finditer(match.group(3))]
                    if not values:
                        fail(f"{source}: no value in '{line.strip()}'")
                    sram_delays[instance] = max(sram_delays.get(instance, 0.0), *values)
            output.write(line)
    if not timescale_seen:
        fail(f"{source} has no TIMESCALE")
    for name, count in dropped.items():
        if count == 0:
            fail(f"{source} has no check to drop for {name}")
    return dropped, sram_delays, port_wires


# ---------------------------------------------------------------------------
# Probes
# ---------------------------------------------------------------------------

def write_hooks(path, scope, buses, cells, sram_delays, netlist, sdf):
    lines = [
        "// " + "=" * 74,
        "// timed_hooks.sv : written by tb/timed_hooks.py, do not edit",
        "// " + "=" * 74,
        "",
        f"// Netlist {netlist}",
        f"// SDF     {sdf}",
        "",
        "module timed_hooks;",
        "",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
        "  // The model gives read data 3 ns after the falling edge, far later than",
        "  // its timing view, so each macro takes its SDF clock-to-output delay.",
    ]
    for name in sorted(sram_delays):
        lines.append(f"  defparam {scope}.{verilog_name(name)}.DELAY = {sram_delays[name]:.4f};")
    lines += ["", "  // Gray bus bits"]
    for index, (bus, bit, launch, capture) in enumerate(buses):
        launch_path = f"{scope}.{verilog_name(launch)}"
        capture_path = f"{scope}.{verilog_name(capture)}"
        reset = f"{launch_path}.RESET_B" if "RESET_B" in cells[launch][1] else "1'b1"
        lines += [
            f'  gray_probe #(.BUS("{bus}"), .BIT({bit})) probe_{index} (',
            f"    .launch_clock   ({launch_path}.CLK),",
            f"    .launch_reset_n ({reset}),",
            f"    .capture_data   ({capture_path}.D)",
            "  );",
        ]
    lines += ["", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--sdf-out", required=True)
    parser.add_argument("--hooks", required=True)
    parser.add_argument("--counts", required=True)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--sram-cell", required=True)
    parser.add_argument("--lanes", nargs="+", required=True)
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--sync-stages", nargs="*", default=[])
    parser.add_argument("--reset-syncs", nargs="*", default=[])
    args = parser.parse_args()

    cells, inputs = read_netlist(args.netlist)
    buses = find_buses(cells, args.lanes, args.width)
    srams = [name for name, (cell, pins) in cells.items() if cell == args.sram_cell]
    if not srams:
        fail(f"no {args.sram_cell} in {args.netlist}")

    dropped_checks = {capture: SDF_SAMPLE_CHECK for bus, bit, launch, capture in buses}
    for pattern in args.sync_stages:
        flops = [name for name in cells if fnmatch.fnmatchcase(name, pattern) and "CLK" in cells[name][1]]
        if not flops:
            fail(f"no synchronizer flop matches {pattern}")
        for name in flops:
            dropped_checks.setdefault(name, SDF_SAMPLE_CHECK)
    reset_patterns = args.reset_syncs
    for pattern in reset_patterns:
        flops = [name for name in cells if fnmatch.fnmatchcase(name, pattern)
                 and "RESET_B" in cells[name][1] and "CLK" in cells[name][1]]
        if not flops:
            fail(f"no reset synchronizer flop matches {pattern}")
        for name in flops:
            dropped_checks[name] = SDF_RESET_CHECK
    dropped, sram_delays, port_wires = copy_sdf(args.sdf, args.sdf_out, dropped_checks, args.sram_cell)
    missing = sorted(set(srams) - set(sram_delays))
    if missing:
        fail(f"{args.sdf} has no read delay for {' '.join(missing)}")

    write_hooks(args.hooks, args.scope, buses, cells, sram_delays, args.netlist, args.sdf)
    flops = write_flops(args.flops, args.scope, cells, inputs, args.netlist)
    first_stages = [name for name, check in dropped_checks.items() if check is SDF_SAMPLE_CHECK]
    reset_flops = sorted(set(dropped) - set(first_stages))
    counts = {
        "port_wires": port_wires,
        "first_stage_flops": len(first_stages),
        "first_stage_checks": sum(dropped[name] for name in first_stages),
        "reset_sync_flops": len(reset_flops),
        "reset_sync_checks": sum(dropped[name] for name in reset_flops),
    }
    with open(args.counts, "w") as stream:
        stream.write(f"# written by tb/timed_hooks.py from {args.sdf}\n")
        for key, value in counts.items():
            stream.write(f"{key} {value}\n")
    print(f"timed_hooks: {len(buses)} bits of {len(buses) // args.width} buses, "
          f"{counts['first_stage_checks']} setup, hold, recovery and removal checks dropped on {len(first_stages)} synchronizer first-stage flops, "
          f"{counts['reset_sync_checks']} recovery and removal checks dropped on "
          f"{len(reset_flops)} reset synchronizer flops, "
          f"SRAM read delay {min(sram_delays.values()):.4f} to {max(sram_delays.values()):.4f} ns "
          f"on {len(sram_delays)} macros")
    domains = {}
    for name, port, resets in flops:
        if resets == "none":
            domains[port] = domains.get(port, 0) + 1
    print(f"timed_hooks: {len(flops)} flops, {sum(domains.values())} without reset by clock port: "
          + ", ".join(f"{port} {count}" for port, count in sorted(domains.items())))


if __name__ == "__main__":
    main()
