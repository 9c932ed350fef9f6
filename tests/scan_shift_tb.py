#!/usr/bin/env python3
# ==========================================================================
# scan_shift_tb.py : writes the scan shift testbench of a netlist
# ==========================================================================

import argparse
import re
import sys

PATTERN_BITS = 64
FLUSH = "0011" * 4
SHIFT_PERIOD_NS = 40.0


def read_chains(path):
    chains = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            words = line.split()
            if words[0] == "chain" and len(words) == 4:
                chains.append({"index": int(words[1]), "clock": words[2],
                               "length": int(words[3]), "flops": []})
            elif line[0].isspace() and len(words) == 1 and chains:
                # The database escapes the brackets of bus bits.
                chains[-1]["flops"].append(words[0].replace("\\[", "[").replace("\\]", "]"))
            else:
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops "
                     f"against a length of {chain['length']}")
    return chains


def read_netlist(path, top):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"{path}: no module {top}")
    body = module.group(1)

    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, high, low, names = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)

    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        master, name = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = master
    return ports, cells


def falling_edge(master):
    # sky130 flop names end in p for the rising and n for the falling edge.
    return re.search(r"__s?df\w*n_\d+$", master) is not None


def chain_latency(chain, cells):
    # Half cycles counted from the rising edge at which a bit is due, so that
    # the falling edge ahead of it is -1. Each flop takes the bit at the first
    # of its own edges after the flop before it, and the bit is seen at
    # scan_out before the next rising edge.
    capture = None
    for flop in chain["flops"]:
        falling = falling_edge(cells[flop])
        if capture is None:
            capture = -1 if falling else 0
        else:
            capture += 1
            if capture % 2 != int(falling):
                capture += 1
    return capture // 2 + 1


def pattern(chain_index):
    bits = [int(bit) for bit in FLUSH]
    state = ((0xACE1 ^ (chain_index * 0x1021)) & 0xFFFF) or 1
    while len(bits) < PATTERN_BITS:
        feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
        bits.append(state & 1)
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
        ports, cells = read_netlist(arguments.netlist, arguments.top)
    except OSError as error:
        sys.exit(f"{error.filename}: {error.strerror}")
    if not chains:
        sys.exit(f"{arguments.chains}: no chains")
    chains.sort(key=lambda chain: chain["index"])

    # Chain definition against the netlist
    problems = []
    for port in (arguments.scan_in, arguments.scan_out):
        if port not in ports:
            problems.append(f"the netlist has no port {port}")
    for chain in chains:
        if chain["clock"] not in ports:
            problems.append(f"chain {chain['index']}: no clock port {chain['clock']}")
        missing = [flop for flop in chain["flops"] if flop not in cells]
        if missing:
            problems.append(f"chain {chain['index']}: {len(missing)} flops not in the netlist, first {missing[0]}")
    indexes = [chain["index"] for chain in chains]
    if sorted(indexes) != list(range(len(chains))):
        problems.append(f"chain indexes {indexes} are not 0 to {len(chains) - 1}")
    elif ports.get(arguments.scan_in, ("", 0))[1] != len(chains):
        problems.append(f"{arguments.scan_in} is not {len(chains)} bits wide")
    if problems:
        sys.exit("\n".join(problems))

    holds = {}
    for hold in arguments.hold:
        name, value = hold.split("=")
        holds[name] = value
    strangers = [name for name in holds if ports.get(name, ("", 0))[0] != "input"]
    if strangers:
        sys.exit(f"held ports that are not inputs of {arguments.top}: {' '.join(strangers)}")
    clocks = {chain["clock"] for chain in chains}
    latencies = [chain_latency(chain, cells) for chain in chains]

    # Port connections
    connections = []
    for name, (direction, width) in ports.items():
        if name in clocks:
            source = "shift_clock"
        elif name == arguments.scan_in:
            source = "scan_in"
        elif name == arguments.scan_out:
            source = "scan_out"
        elif direction == "output":
            source = ""
        elif name in holds:
            source = "'1" if holds[name] == "1" else "'0" if holds[name] == "0" else holds[name]
        else:
            source = "'0"
        connections.append(f"    .{name} ({source})")

    count = len(chains)
    cycles = max(latencies) + PATTERN_BITS + 2
    patterns = ",\n    ".join(
        f"{PATTERN_BITS}'b" + "".join(str(bit) for bit in reversed(pattern(index))) for index in range(count))
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    latency_list = ", ".join(str(latency) for latency in latencies)
    connection_text = ",\n".join(connections)

    with open(arguments.out, "w") as stream:
        stream.write(f"""// ==========================================================================
// scan_shift_tb.sv : shift of a pattern through every scan chain
// ==========================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int          CHAINS        = {count};
  localparam int          PATTERN_BITS  = {PATTERN_BITS};
  localparam int          CYCLES        = {cycles};
  localparam real         PERIOD        = {SHIFT_PERIOD_NS};
  localparam int          LENGTH [{count}]  = '{{{lengths}}};
  localparam int          LATENCY [{count}] = '{{{latency_list}}};
  localparam logic [PATTERN_BITS-1:0] PATTERN [{count}] = '{{
    {patterns}}};

  logic              shift_clock = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int                mismatches [CHAINS];

  {arguments.top} dut (
{connection_text}
  );

  // The clock starts high and falls first, so that a chain that begins on a
  // falling-edge flop takes bit 0 as well.
  initial begin
    #(PERIOD / 4);
    forever begin
      shift_clock = 1'b0;
      #(PERIOD / 2);
      shift_clock = 1'b1;
      #(PERIOD / 2);
    end
  end

  // Bit k is driven ahead of the falling edge before rising edge k, and it is
  // due at scan_out ahead of rising edge k + LATENCY.
  initial begin
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      scan_in[chain] = PATTERN[chain][0];
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge shift_clock);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle + 1 < PATTERN_BITS ? PATTERN[chain][cycle + 1] : 1'b0;
      end
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index = cycle + 1 - LATENCY[chain];
        if (index >= 0 && index < PATTERN_BITS && scan_out[chain] !== PATTERN[chain][index]) begin
          if (mismatches[chain] == 0) begin
            $display("chain %0d: bit %0d out as %b, expected %b", chain, index, scan_out[chain], PATTERN[chain][index]);
          end
          mismatches[chain]++;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d shift cycles, %0d of %0d bits wrong",
               chain, LENGTH[chain], LATENCY[chain], mismatches[chain], PATTERN_BITS);
      if (mismatches[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "%0d of %0d chains do not shift their pattern", failed, CHAINS);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
""")


if __name__ == "__main__":
    main()
