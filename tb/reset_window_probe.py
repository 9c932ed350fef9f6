#!/usr/bin/env python3
# ==========================================================================
# reset_window_probe.py : sweeps of the reset and ring timing probes
# ==========================================================================

import argparse
import math
import random
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

LANE_PERIOD = 16.0
RING_PERIOD = 40.0
GRADES = (("108 MHz", 9.259), ("125 MHz", 8.0))


class ProbeError(Exception):
    pass


def run(binary, arguments):
    command = [binary, "+verilator+seed+1"] + ["+%s=%s" % item for item in arguments.items()]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    for line in result.stdout.splitlines():
        if line.startswith("RESULT "):
            return line.split()[1:]
    raise ProbeError("no result from %s" % " ".join(command))


# --------------------------------------------------------------------------
# Lane entries around resets
# --------------------------------------------------------------------------

def lane_jobs(period):
    phases = (0.3, 2.1, 4.4, 6.2, 7.7)
    return [dict(mode=mode, core_period=period, core_phase=phase, event_time=2000.0 + 0.25 * step)
            for mode in ("lane", "core") for phase in phases for step in range(640)]


def lane_table(results):
    # Each result is the distance of the boundary entry from the reset edge.
    bounds = {}
    for fields in results:
        mode, period, distance = fields[0], float(fields[1]), float(fields[4])
        if int(fields[3]) <= 0:
            raise ProbeError("no entry counted in %s" % " ".join(fields))
        # lane: the last counted entry at distance, the next one dropped
        # core: the first counted entry at distance, the one before it lost
        row = bounds.setdefault((mode, period), [math.inf, -math.inf, -math.inf])
        row[0] = min(row[0], distance)
        row[1] = max(row[1], distance - LANE_PERIOD)
        row[2] = max(row[2], distance)
    return bounds


# --------------------------------------------------------------------------
# Ring
# --------------------------------------------------------------------------

def ring_jobs(period):
    draw = random.Random(period)
    jobs = []
    for _ in range(600):
        jobs.append(dict(mode="power", core_period=period, core_phase=draw.uniform(0.0, period),
                         time_a=draw.uniform(1000.0, 1400.0), time_b=draw.uniform(1000.0, 1400.0)))
    for _ in range(1500):
        start = draw.uniform(1200.0, 1600.0)
        jobs.append(dict(mode="core", core_period=period, core_phase=draw.uniform(0.0, period),
                         time_a=start, time_b=start + draw.uniform(-100.0, 500.0),
                         pulse=draw.choice((0.5, 1, 3, 6, 10, 20, 30, 45, 60, 80, 100, 150, 200, 500))))
    for _ in range(800):
        start = draw.uniform(1300.0, 1700.0)
        jobs.append(dict(mode="both", core_period=period, core_phase=draw.uniform(0.0, period),
                         time_a=start, time_b=start + draw.uniform(-150.0, 150.0),
                         pulse=draw.choice((0.5, 3, 10, 30, 60, 100, 200, 500))))
    for _ in range(400):
        jobs.append(dict(mode="status", core_period=period, core_phase=draw.uniform(0.0, period),
                         time_a=draw.uniform(1200.0, 1600.0)))
    return jobs


def ring_table(results):
    latest = {}
    cycles = {}
    for fields in results:
        mode, period = fields[0], float(fields[1])
        if mode == "status":
            cycles.setdefault(period, set()).add(int(fields[3]))
            continue
        later, taken = float(fields[2]), float(fields[3])
        if taken < 0.0:
            raise ProbeError("no set taken in %s" % " ".join(fields))
        key = (mode, period)
        latest[key] = max(latest.get(key, -math.inf), taken - later)
    return latest, cycles


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lane_binary")
    parser.add_argument("ring_binary")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    with ThreadPoolExecutor(options.threads) as pool:
        lane_results = list(pool.map(lambda job: run(options.lane_binary, job),
                                     [job for _, period in GRADES for job in lane_jobs(period)]))
        ring_results = list(pool.map(lambda job: run(options.ring_binary, job),
                                     [job for _, period in GRADES for job in ring_jobs(period)]))

    bounds = lane_table(lane_results)
    latest, cycles = ring_table(ring_results)

    print("Lane entries around resets, in ns from the sampling edge of the entry's last word")
    print("%-8s  %-44s  %-44s" % ("Grade", "fall of rst_laneK_n, before it", "rise of rst_core_n, after it"))
    for name, period in GRADES:
        lane = bounds[("lane", period)]
        core = bounds[("core", period)]
        print("%-8s  %-44s  %-44s" % (name,
              "nearest counted %.2f, farthest dropped %.2f" % (lane[0], lane[1]),
              "first taken %.2f to %.2f, latest lost %.2f" % (core[0], core[2], core[1])))
    print()
    print("Configuration taken after the later reset release, largest time in ns (ring_clk cycles)")
    for name, period in GRADES:
        row = "  ".join("%s %.1f (%.2f)" % (mode, latest[(mode, period)], latest[(mode, period)] / RING_PERIOD)
                        for mode in ("power", "core", "both"))
        print("%-8s  %s" % (name, row))
    print()
    print("Ring cycle of the status copy, counted from the cycle of record word 0")
    for name, period in GRADES:
        print("%-8s  %s" % (name, ", ".join(str(cycle) for cycle in sorted(cycles[period]))))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ProbeError, subprocess.TimeoutExpired, KeyError) as error:
        print("probe: FAIL, %s" % error)
        sys.exit(1)
