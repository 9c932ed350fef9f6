#!/usr/bin/env python3
# ===========================================================================
# port_duty.py : duty of every SRAM port on the power workload
# ===========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Duty of every SRAM port from the power run's activity.")
parser.add_argument("--activity", required=True, help="activity.tcl of the sign-off power run")
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--energy-pj", type=float, default=13.81, help="clock-pin energy of one edge")
parser.add_argument("--period-ns", type=float, required=True, help="core period of the grade")
args = parser.parse_args()

try:
    lines = open(args.activity).readlines()
except OSError as error:
    sys.exit(f"port_duty: cannot read {args.activity}: {error.strerror}")

activity = {}
pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
for line in lines:
    match = pattern.match(line)
    if match:
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))

if args.clock not in activity:
    sys.exit(f"port_duty: no activity of {args.clock} in {args.activity}")
clock_toggles = activity[args.clock][0]

# The power run clocks the core at its case's period, which is within 1% of
# the grade's. A run of the other grade is refused.
frequency = clock_toggles / 2.0
if abs(frequency * args.period_ns * 1e-9 - 1.0) > 0.01:
    sys.exit(f"port_duty: {args.clock} runs at {frequency / 1e6:.1f} MHz in {args.activity}, "
             f"not at the grade's {1e3 / args.period_ns:.1f} MHz ({args.period_ns} ns)")

# A gated port pin toggles twice in each enabled cycle, so its duty is its
# toggle rate over the clock's.
macros = sorted({name[: -len(".clk0")] for name in activity if re.search(r"\.u_macro\.clk0$", name)})
if len(macros) != 10:
    sys.exit(f"port_duty: {len(macros)} macros with clk0 activity, expected 10")

groups = {}
print(f"{'Macro':32s} {'Port 0':>7s} {'Port 1':>7s}")
for macro in macros:
    duties = []
    for port in ("clk0", "clk1"):
        name = f"{macro}.{port}"
        if name not in activity:
            sys.exit(f"port_duty: no activity of {name}")
        duties.append(activity[name][0] / clock_toggles)
    kind = "waveform" if ".u_wave" in macro else "bank"
    for port, duty in enumerate(duties):
        groups.setdefault((kind, port), []).append(duty)
    print(f"{macro.replace('.u_macro', ''):32s} {duties[0]:7.3f} {duties[1]:7.3f}")

print()
print(f"{'Port group':18s} {'Ports':>5s} {'Mean duty':>10s}")
total = 0.0
for (kind, port), duties in sorted(groups.items()):
    total += sum(duties)
    print(f"{kind + ', port ' + str(port):18s} {len(duties):5d} {sum(duties) / len(duties):10.3f}")

power_mw = total * 2 * args.energy_pj * 1e-12 * frequency * 1e3
print()
print(f"Fully clocked port equivalents  {total:.2f} of 20")
print(f"Clock-pin power at {frequency / 1e6:.1f} MHz  {power_mw:.2f} mW")
