#!/usr/bin/env python3
# ===========================================================================
# unknown_inject.py : registers disturbed by a reset assertion
# ===========================================================================

import argparse
import collections
import json
import re
import sys

ASYNC_FLOPS = {"$adff", "$aldff"}
PLAIN_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
MEMORIES = {"$mem", "$mem_v2"}
OUTPUT_PINS = {"Q", "Y", "RD_DATA"}
WRITE_PINS = ("WR_EN", "WR_ADDR", "WR_DATA")
BITWISE = {"$buf", "$pos", "$not", "$and", "$or", "$xor", "$xnor"}
EDGES = 2

# The decoder's entry valid has no reset, because the elastic buffer keeps
# its write pointer through a lane reset. Each is forced to 0 in one run and
# to 1 in the other instead of 'x, because an unknown here would leave the
# write pointer unknown for good, which a flop holding 0 or 1 cannot do.
TWO_VALUED = [
    "u_lane0.u_decode.entry_valid",
    "u_lane1.u_decode.entry_valid",
    "u_lane2.u_decode.entry_valid",
    "u_lane3.u_decode.entry_valid",
]


def fail(message):
    print(f"unknown_inject: {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    generate = commands.add_parser("generate", help="write the injection module")
    generate.add_argument("--netlist", required=True, help="flattened JSON written after proc")
    generate.add_argument("--top", required=True)
    generate.add_argument("--scope", required=True, help="bench instance of the design")
    generate.add_argument("--pin", action="append", required=True, help="reset pin that injects")
    generate.add_argument("--tie", action="append", default=[], metavar="PORT=VALUE",
                          help="port held in functional mode")
    generate.add_argument("--module", default="unknown_inject")
    generate.add_argument("--out", required=True)
    generate.add_argument("--plan", required=True, help="clocks, registers and bits injected per pin")
    generate.add_argument("--list", help="every register without reset with the pins that disturb it")

    values = commands.add_parser("values", help="values of the two-valued registers to run a case with")
    values.add_argument("--plan", required=True)
    values.add_argument("--resets", required=True, help="resets.txt of the case")

    check = commands.add_parser("check", help="match a run's injections to its reset falls")
    check.add_argument("--plan", required=True)
    check.add_argument("--resets", required=True)
    check.add_argument("--log", required=True)
    check.add_argument("--value", required=True, help="two-valued registers' value, or -")
    return parser.parse_args()


def number(value):
    return int(value, 2) if isinstance(value, str) else value


def is_blackbox(cell):
    return not cell["type"].startswith("$")


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, top):
        with open(path) as stream:
            design = json.load(stream)
        if top not in design["modules"]:
            fail(f"no module {top} in {path}")
        module = design["modules"][top]
        self.top = top
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.memory_widths = {}

        self.input_bits = {}
        self.port_bits = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                self.port_bits[name] = port["bits"]
                for bit in port["bits"]:
                    self.input_bits[bit] = name

        self.scopes = {}
        for cell in self.cells.values():
            if cell["type"] == "$scopeinfo":
                self.scopes[cell["attributes"]["hdlname"].replace(" ", ".")] = \
                    cell["attributes"]["module"].split("$")[0]

        # Driver of every bit
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction != "output":
                    continue
                for index, bit in enumerate(cell["connections"][pin]):
                    if isinstance(bit, int):
                        self.driver[bit] = (name, pin, index)

        # Bits read by a cell or an output port
        self.read_bits = set()
        for name in self.cells:
            self.read_bits.update(self.input_bits_of(name))
        for port in module["ports"].values():
            if port["direction"] != "input":
                self.read_bits.update(bit for bit in port["bits"] if isinstance(bit, int))

        # Bit positions within each variable
        self.position = {}
        for name, net in self.netnames.items():
            self.position[name] = {bit: index for index, bit in enumerate(net["bits"]) if isinstance(bit, int)}

    def input_bits_of(self, name):
        cell = self.cells[name]
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "input":
                for bit in cell["connections"][pin]:
                    if isinstance(bit, int):
                        yield bit

    # Input bits that one output bit of a logic cell depends on
    def dependencies(self, name, pin, index):
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind in BITWISE:
            found = []
            for side in ("A", "B"):
                bits = connections.get(side, [])
                if index < len(bits):
                    found.append(bits[index])
                elif bits and number(cell["parameters"].get(f"{side}_SIGNED", 0)):
                    found.append(bits[-1])
            return [bit for bit in found if isinstance(bit, int)]
        if kind == "$mux":
            found = [connections["A"][index], connections["B"][index]] + connections["S"]
            return [bit for bit in found if isinstance(bit, int)]
        if kind == "$pmux":
            width = len(connections["A"])
            found = [connections["A"][index]] + connections["B"][index::width] + connections["S"]
            return [bit for bit in found if isinstance(bit, int)]
        return list(self.input_bits_of(name))


# ---------------------------------------------------------------------------
# Storage elements
# ---------------------------------------------------------------------------

Element = collections.namedtuple("Element", "cell kind variable bits module clock")


def variable_of(netlist, name, cell, bits):
    # Each register is named $flatten\SCOPE.$driver$NAME, where NAME may end
    # in packed selects or struct members below the variable itself.
    match = re.search(r"\$driver\$(.*)$", name)
    if not match:
        fail(f"register {name} has no variable name")
    scope = cell["attributes"].get("scopename", "").replace(" ", ".")
    candidate = f"{scope}.{match.group(1)}" if scope else match.group(1)
    while candidate not in netlist.netnames:
        shorter = re.sub(r"(\[[^\]]*\]|\.[^.\[\]]+)$", "", candidate)
        if shorter == candidate:
            fail(f"register {name} matches no variable")
        candidate = shorter
    positions = netlist.position[candidate]
    if not all(bit in positions for bit in bits):
        fail(f"register {name} is not within {candidate}")
    return candidate, [positions[bit] for bit in bits]


def module_of(netlist, variable):
    scope = variable
    while scope:
        scope = scope.rsplit(".", 1)[0] if "." in scope else ""
        if scope in netlist.scopes:
            return netlist.scopes[scope]
    return netlist.top


# Registers that nothing reads are left out. They are the static variables
# of unnamed blocks that an always_ff assigns before it reads them.
def find_elements(netlist):
    elements = []
    unread = []
    for name, cell in sorted(netlist.cells.items()):
        kind = cell["type"]
        if kind in ASYNC_FLOPS | PLAIN_FLOPS:
            bits = cell["connections"]["Q"]
            if not any(bit in netlist.read_bits for bit in bits):
                unread.append(name)
                continue
            variable, positions = variable_of(netlist, name, cell, bits)
            elements.append(Element(name, "flop", variable, positions, module_of(netlist, variable),
                                    cell["connections"]["CLK"][0]))
        elif kind in MEMORIES:
            variable = cell["parameters"]["MEMID"].lstrip("\\")
            clocks = [bit for bit in cell["connections"].get("WR_CLK", []) if isinstance(bit, int)]
            if not clocks:
                fail(f"memory {variable} has no write clock")
            netlist.memory_widths[variable] = number(cell["parameters"]["WIDTH"])
            size = number(cell["parameters"]["SIZE"])
            offset = number(cell["parameters"]["OFFSET"])
            elements.append(Element(name, "memory", variable, list(range(offset, offset + size)),
                                    module_of(netlist, variable), clocks[0]))
        elif re.search(r"^\$(.*dff.*|.*latch.*|sr|fsm|mem.*)$", kind):
            fail(f"storage cell {name} of type {kind} is not handled")
    return elements, unread


# ---------------------------------------------------------------------------
# Clock domains
# ---------------------------------------------------------------------------

# A clock is followed back through buffers and through the CLK pin of each
# clock gate cell to an input port. The gates' enable inputs are collected on
# the way, because they act as the register's enable.
def clock_path(netlist, bit):
    enables = []
    seen = set()
    while isinstance(bit, int):
        if bit in netlist.input_bits:
            return netlist.input_bits[bit], enables
        if bit in seen or bit not in netlist.driver:
            break
        seen.add(bit)
        name, pin, index = netlist.driver[bit]
        cell = netlist.cells[name]
        if cell["type"] == "$buf":
            bit = cell["connections"]["A"][index]
        elif is_blackbox(cell) and "CLK" in cell["connections"] and "GATE" in cell["connections"]:
            enables += [bit for bit in cell["connections"]["GATE"] if isinstance(bit, int)]
            bit = cell["connections"]["CLK"][0]
        else:
            break
    return None, enables


# ---------------------------------------------------------------------------
# Cones of logic
# ---------------------------------------------------------------------------

# Bit masks of the sources that each bit's combinational cone reaches. A cone
# stops at storage cells, input ports and macro outputs. Bitwise cells and
# multiplexers are followed bit by bit, other cells take all their inputs.
class Cones:
    def __init__(self, netlist, storage_bits, masks):
        self.netlist = netlist
        self.storage_bits = storage_bits
        self.masks = masks
        self.memo = {}

    def stop(self, bit):
        if bit in self.storage_bits:
            return self.masks.get(self.storage_bits[bit], 0)
        if bit in self.netlist.input_bits:
            return self.masks.get(self.netlist.input_bits[bit], 0)
        if bit not in self.netlist.driver:
            return 0
        name = self.netlist.driver[bit][0]
        if is_blackbox(self.netlist.cells[name]):
            return self.masks.get(name, 0)
        return None

    def mask(self, root):
        if not isinstance(root, int):
            return 0
        stack = [root]
        active = set()
        while stack:
            bit = stack[-1]
            if bit in self.memo:
                stack.pop()
                continue
            stop = self.stop(bit)
            if stop is not None:
                self.memo[bit] = stop
                stack.pop()
                continue
            inputs = self.netlist.dependencies(*self.netlist.driver[bit])
            if bit not in active:
                active.add(bit)
                stack += [other for other in inputs if other not in self.memo and other not in active]
                continue
            found = 0
            for other in inputs:
                found |= self.memo.get(other, 0)
            self.memo[bit] = found
            active.discard(bit)
            stack.pop()
        return self.memo[root]


# ---------------------------------------------------------------------------
# Registers cleared by a pin
# ---------------------------------------------------------------------------

# Values 0, 1 and None (not known) of the logic in front of the reset inputs
def evaluate(netlist, bit, known, memo):
    if isinstance(bit, str):
        return {"0": 0, "1": 1}.get(bit)
    if bit in known:
        return known[bit]
    if bit in memo:
        return memo[bit]
    memo[bit] = None
    if bit not in netlist.driver:
        return None
    name, pin, index = netlist.driver[bit]
    cell = netlist.cells[name]
    kind = cell["type"]
    connections = cell["connections"]

    def value(side, position=0):
        bits = connections[side]
        return evaluate(netlist, bits[position], known, memo) if position < len(bits) else 0

    def every(side):
        return [evaluate(netlist, other, known, memo) for other in connections[side]]

    def reduce_or(values):
        return 1 if 1 in values else None if None in values else 0

    def reduce_and(values):
        return 0 if 0 in values else None if None in values else 1

    def invert(result):
        return None if result is None else 1 - result

    result = None
    if kind in ("$buf", "$pos"):
        result = value("A", index)
    elif kind == "$not":
        result = invert(value("A", index))
    elif kind == "$and":
        result = reduce_and([value("A", index), value("B", index)])
    elif kind == "$or":
        result = reduce_or([value("A", index), value("B", index)])
    elif kind in ("$reduce_or", "$reduce_bool"):
        result = reduce_or(every("A")) if index == 0 else 0
    elif kind == "$reduce_and":
        result = reduce_and(every("A")) if index == 0 else 0
    elif kind == "$logic_not":
        result = invert(reduce_or(every("A"))) if index == 0 else 0
    elif kind == "$logic_and":
        result = reduce_and([reduce_or(every("A")), reduce_or(every("B"))]) if index == 0 else 0
    elif kind == "$logic_or":
        result = reduce_or([reduce_or(every("A")), reduce_or(every("B"))]) if index == 0 else 0
    elif kind == "$mux":
        select = value("S")
        low, high = value("A", index), value("B", index)
        result = high if select == 1 else low if select == 0 else low if low == high else None
    memo[bit] = result
    return result


# Whether a bit's cone reaches the pin past multiplexers whose select is
# known, which leaves out the scan bypass of the other domains' resets.
def reaches(netlist, bit, pin_bits, known, memo):
    if not isinstance(bit, int) or bit in known and bit not in pin_bits:
        return bit in pin_bits
    if bit in pin_bits:
        return True
    if bit in memo:
        return memo[bit]
    memo[bit] = False
    if bit not in netlist.driver or bit in netlist.input_bits:
        return False
    name, pin, index = netlist.driver[bit]
    cell = netlist.cells[name]
    if cell["type"] in ASYNC_FLOPS | PLAIN_FLOPS | MEMORIES or is_blackbox(cell):
        return False
    inputs = netlist.dependencies(name, pin, index)
    if cell["type"] == "$mux":
        select = evaluate(netlist, cell["connections"]["S"][0], known, {})
        if select is not None:
            inputs = [cell["connections"]["B" if select else "A"][index]]
    memo[bit] = any(reaches(netlist, other, pin_bits, known, memo) for other in inputs)
    return memo[bit]


def reset_input(cell):
    if cell["type"] == "$aldff":
        return cell["connections"]["ALOAD"][0], number(cell["parameters"]["ALOAD_POLARITY"]), \
            cell["connections"]["AD"]
    width = len(cell["connections"]["Q"])
    value = cell["parameters"]["ARST_VALUE"]
    return cell["connections"]["ARST"][0], number(cell["parameters"]["ARST_POLARITY"]), \
        [value[-1 - index] if isinstance(value, str) else "x" for index in range(width)]


# The pin is taken low with every other reset pin high and the tied ports at
# their values. A register whose reset input is then active is cleared and
# holds its reset value, which may clear others behind it in turn.
def cleared_by(netlist, asynchronous, pin, reset_ports, ties):
    known = {}
    for port in reset_ports:
        for bit in netlist.port_bits[port]:
            known[bit] = 0 if port == pin else 1
    for port, value in ties.items():
        for index, bit in enumerate(netlist.port_bits[port]):
            known[bit] = (value >> index) & 1
    cleared = set()
    while True:
        memo = {}
        added = []
        for name in asynchronous:
            if name in cleared:
                continue
            control, polarity, _ = reset_input(netlist.cells[name])
            if evaluate(netlist, control, known, memo) == polarity:
                added.append(name)
        if not added:
            break
        for name in added:
            cleared.add(name)
            _, _, value = reset_input(netlist.cells[name])
            for bit, level in zip(netlist.cells[name]["connections"]["Q"], value):
                known[bit] = {"0": 0, "1": 1}.get(level)
    return cleared, known


# ---------------------------------------------------------------------------
# Disturbed registers
# ---------------------------------------------------------------------------

def analyse(netlist, elements, pins, ties):
    storage_bits = {}
    for name, cell in netlist.cells.items():
        if cell["type"] in ASYNC_FLOPS | PLAIN_FLOPS | MEMORIES:
            for pin in OUTPUT_PINS & cell["connections"].keys():
                for bit in cell["connections"][pin]:
                    storage_bits[bit] = name

    domains = {}
    enables = {}
    for element in elements:
        domain, gates = clock_path(netlist, element.clock)
        if domain is None:
            fail(f"{element.variable}: the clock of {element.cell} reaches no input port")
        domains[element.cell] = domain
        enables[element.cell] = gates

    # Reset pins are the input ports that reach an asynchronous reset input
    asynchronous = [element.cell for element in elements if netlist.cells[element.cell]["type"] in ASYNC_FLOPS]
    ports = sorted(netlist.port_bits)
    port_cones = Cones(netlist, storage_bits, {port: 1 << index for index, port in enumerate(ports)})
    reached = 0
    for name in asynchronous:
        reached |= port_cones.mask(reset_input(netlist.cells[name])[0])
    reset_ports = [port for index, port in enumerate(ports) if reached >> index & 1 and port not in ties]
    for pin in pins:
        if pin not in reset_ports:
            fail(f"{pin} reaches no asynchronous reset")

    # Registers cleared by each pin
    cleared = {}
    masks = collections.defaultdict(int)
    for index, pin in enumerate(pins):
        cleared[pin], known = cleared_by(netlist, asynchronous, pin, reset_ports, ties)
        masks[pin] |= 1 << index
        for name in cleared[pin]:
            masks[name] |= 1 << index
        pin_bits = set(netlist.port_bits[pin])
        for name in asynchronous:
            control = reset_input(netlist.cells[name])[0]
            if name not in cleared[pin] and evaluate(netlist, control, known, {}) is None and \
                    reaches(netlist, control, pin_bits, known, {}):
                fail(f"cannot tell whether {pin} clears {name}")

    # Bits of each register without reset whose D or enable cone reaches a
    # register cleared by the pin, or the pin itself
    cones = Cones(netlist, storage_bits, masks)
    without_reset = [element for element in elements if element.cell not in asynchronous]
    disturbed = {}
    for element in without_reset:
        cell = netlist.cells[element.cell]
        common = 0
        for bit in enables[element.cell]:
            common |= cones.mask(bit)
        if element.kind == "memory":
            for pin in WRITE_PINS:
                for bit in cell["connections"].get(pin, []):
                    common |= cones.mask(bit)
            disturbed[element.cell] = [common] * len(element.bits)
            continue
        for pin in ("EN", "SRST"):
            for bit in cell["connections"].get(pin, []):
                common |= cones.mask(bit)
        disturbed[element.cell] = [common | cones.mask(bit) for bit in cell["connections"]["D"]]
    return domains, cleared, without_reset, disturbed


# ---------------------------------------------------------------------------
# Injection module
# ---------------------------------------------------------------------------

def runs_of(positions):
    runs = []
    for position in sorted(positions):
        if runs and runs[-1][1] == position - 1:
            runs[-1][1] = position
        else:
            runs.append([position, position])
    return runs


# The injection waits 1 ps after the edge, so that it follows the register's
# own update at that edge. Nothing is set at the fall itself, because a
# register's output cannot move before its next clock edge.
def injection_block(number, pin, clock, scope, netlist, members, two_valued):
    variables = collections.OrderedDict()
    for element, positions in members:
        variables.setdefault(element.variable, []).append((element, positions))
    forces = []
    checks = []
    holds = []
    total = 0
    for variable, group in variables.items():
        reference = f"{scope}.{variable}"
        if variable in two_valued:
            forces.append(f"        force {reference} = two_valued_bit;")
            forces.append(f"        release {reference};")
            checks.append(f"        forced_{number} += ({reference} === two_valued_bit);")
            continue
        if any(element.kind == "memory" for element, _ in group):
            for element, positions in group:
                for index in positions:
                    forces.append(f"        force {reference}[{index}] = 'x;")
                    forces.append(f"        release {reference}[{index}];")
                    checks.append(f"        unknown_{number} += $countbits({reference}[{index}], 1'bx);")
                    total += netlist.memory_widths[variable]
            continue
        positions = sorted({position for _, selected in group for position in selected})
        width = len(netlist.netnames[variable]["bits"])
        total += len(positions)
        if len(positions) == width:
            forces.append(f"        force {reference} = 'x;")
            checks.append(f"        unknown_{number} += $countbits({reference}, 1'bx);")
        else:
            hold = f"hold_{number}_{len(holds)}"
            holds.append(f"  logic [{width - 1}:0] {hold};")
            forces.append(f"        {hold} = {reference};")
            for low, high in runs_of(positions):
                forces.append(f"        {hold}[{high}:{low}] = 'x;")
            forces.append(f"        force {reference} = {hold};")
            checks.append(f"        {hold} = {reference};")
            for low, high in runs_of(positions):
                checks.append(f"        unknown_{number} += $countbits({hold}[{high}:{low}], 1'bx);")
        forces.append(f"        release {reference};")
    count = sum(1 for variable in variables if variable in two_valued)
    holds += [f"  int unknown_{number};", f"  int forced_{number};", f"  realtime fall_{number};"]
    block = [
        f"  // {pin} at {clock}: {len(members)} registers, {total} bits unknown, {count} two-valued",
        f"  always @(negedge {scope}.{pin}) begin",
        "    if ($realtime > 0) begin",
        f"      fall_{number} = $realtime;",
        f"      for (int edge_number = 1; edge_number <= {EDGES}; edge_number++) begin",
        f"        @(posedge {scope}.{clock});",
        "",
        "        // after the edge's own updates",
        "        #0.001;",
    ] + forces + [
        "",
        "        // bits that read unknown after the release",
        f"        unknown_{number} = 0;",
        f"        forced_{number} = 0;",
    ] + checks + [
        f"        $display(\"unknown_inject: %0d ps {pin} edge %0d at %0d ps {clock}: %0d of {total} bits unknown, "
        f"%0d of {count} two-valued at %0d\",",
        f"                 longint'(fall_{number} * 1000.0), edge_number, longint'($realtime * 1000.0), "
        f"unknown_{number}, forced_{number}, two_valued);",
        "      end",
        "    end",
        "  end",
        "",
    ]
    return holds, block, total, count


def write_module(path, module, scope, netlist, plan, two_valued):
    holds = ["  int   two_valued;", "  logic two_valued_bit;", ""]
    blocks = [
        "  // Two-valued registers, -1 when the run gives no value",
        "  initial begin",
        "    if (!$value$plusargs(\"two_valued=%d\", two_valued)) begin",
        "      two_valued = -1;",
        "    end",
        "    two_valued_bit = two_valued == 0 ? 1'b0 : two_valued == 1 ? 1'b1 : 1'bx;",
        "  end",
        "",
    ]
    for number, (pin, clock, members) in enumerate(plan):
        block_holds, block, _, _ = injection_block(number, pin, clock, scope, netlist, members, two_valued)
        holds += block_holds
        blocks += block
    lines = [
        "// " + "=" * 74,
        f"// {path.rsplit('/', 1)[-1]} : unknowns after a reset assertion",
        "// " + "=" * 74,
        "",
        f"module {module};",
        "",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
    ] + holds + [""] + blocks + ["endmodule"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Generate
# ---------------------------------------------------------------------------

def generate(arguments):
    netlist = Netlist(arguments.netlist, arguments.top)
    for pin in arguments.pin:
        if pin not in netlist.port_bits:
            fail(f"{pin} is no input port of {arguments.top}")
    ties = {}
    for tie in arguments.tie:
        port, _, value = tie.partition("=")
        if port not in netlist.port_bits or not value.isdigit():
            fail(f"--tie {tie} does not give an input port of {arguments.top} a value")
        ties[port] = int(value)

    elements, unread = find_elements(netlist)
    if not elements:
        fail("no storage elements found")
    domains, cleared, without_reset, disturbed = analyse(netlist, elements, arguments.pin, ties)

    # Two-valued registers
    flops = {element.variable: element for element in without_reset if element.kind == "flop"}
    for variable in TWO_VALUED:
        if variable not in flops:
            fail(f"two-valued register {variable} is not a register without reset")
        element = flops[variable]
        if len(element.bits) != 1 or len(netlist.netnames[variable]["bits"]) != 1:
            fail(f"two-valued register {variable} is not a single bit")
        if not any(disturbed[element.cell]):
            fail(f"two-valued register {variable} is disturbed by no pin")

    # Counts
    macros = sorted({cell["type"] for cell in netlist.cells.values()
                     if is_blackbox(cell) and "GATE" not in cell["connections"]})
    print(f"unknown_inject: {len(elements)} storage elements, {len(elements) - len(without_reset)} "
          f"with asynchronous reset, {len(without_reset)} without")
    print(f"unknown_inject: {len(unread)} registers that nothing reads left out")
    print(f"unknown_inject: macros left out, their contents are not flops: {' '.join(macros) or 'none'}")
    for pin in arguments.pin:
        print(f"unknown_inject: {pin} clears {len(cleared[pin])} registers")

    plan = []
    for index, pin in enumerate(arguments.pin):
        table = collections.Counter()
        hit = collections.Counter()
        bits = collections.Counter()
        groups = collections.defaultdict(list)
        for element in without_reset:
            key = (domains[element.cell], element.module)
            table[key] += 1
            positions = [position for position, mask in zip(element.bits, disturbed[element.cell])
                         if mask >> index & 1]
            if not positions:
                continue
            hit[key] += 1
            bits[key] += len(positions) * netlist.memory_widths.get(element.variable, 1) \
                if element.kind == "memory" else len(positions)
            groups[domains[element.cell]].append((element, positions))
        print()
        print(f"{pin:<12} {'domain':<10} {'module':<18} {'no reset':>8} {'disturbed':>9} {'bits':>6}")
        for key in sorted(table):
            if hit[key]:
                print(f"{pin:<12} {key[0]:<10} {key[1]:<18} {table[key]:>8} {hit[key]:>9} {bits[key]:>6}")
        print(f"{pin:<12} {'all':<10} {'':<18} {sum(table.values()):>8} {sum(hit.values()):>9} "
              f"{sum(bits.values()):>6}")
        quiet = collections.Counter()
        for key in table:
            quiet[key[0]] += table[key] - hit[key]
        print(f"unknown_inject: {sum(quiet.values())} registers without reset are not disturbed by {pin} "
              f"and not injected (" + ", ".join(f"{domain} {quiet[domain]}" for domain in sorted(quiet)) + ")")
        for clock in sorted(groups):
            plan.append((pin, clock, groups[clock]))

    write_module(arguments.out, arguments.module, arguments.scope, netlist, plan, set(TWO_VALUED))
    with open(arguments.plan, "w") as stream:
        for pin, clock, members in plan:
            _, _, total, count = injection_block(0, pin, clock, arguments.scope, netlist, members,
                                                 set(TWO_VALUED))
            stream.write(f"{pin} {clock} {len(members)} {total} {count}\n")

    if arguments.list:
        with open(arguments.list, "w") as stream:
            for element in sorted(without_reset, key=lambda item: item.variable):
                pins = []
                for index, pin in enumerate(arguments.pin):
                    positions = [position for position, mask in zip(element.bits, disturbed[element.cell])
                                 if mask >> index & 1]
                    if positions:
                        pins.append(pin + "".join(f"[{high}:{low}]" for low, high in runs_of(positions)))
                selects = "".join(f"[{high}:{low}]" for low, high in runs_of(element.bits))
                stream.write(f"{domains[element.cell]:<10} {element.module:<18} {element.variable}{selects} "
                             f"{' '.join(pins) or 'not disturbed'}\n")


# ---------------------------------------------------------------------------
# Check of a run
# ---------------------------------------------------------------------------

def read_plan(path):
    plan = collections.defaultdict(dict)
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 5:
                fail(f"{path}: line '{line.strip()}' is not PIN CLOCK REGISTERS BITS TWO_VALUED")
            plan[fields[0]][fields[1]] = (int(fields[3]), int(fields[4]))
    return plan


def reset_falls(path, pins):
    falls = []
    level = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("//") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}: line '{line.strip()}' is not TIME PIN VALUE")
            time, pin, value = int(fields[0]), fields[1], int(fields[2])
            if pin in pins and time > 0 and value == 0 and level.get(pin) == 1:
                falls.append((time, pin))
            level[pin] = value
    return falls


def values(arguments):
    plan = read_plan(arguments.plan)
    falls = reset_falls(arguments.resets, plan)
    if any(count for _, pin in falls for _, count in plan[pin].values()):
        print("0 1")
    else:
        print("-")


LOG_LINE = re.compile(r"^unknown_inject: (\d+) ps (\S+) edge (\d+) at (\d+) ps (\S+): (\d+) of (\d+) bits unknown, "
                      r"(\d+) of (\d+) two-valued at (-?\d+)$")


def check(arguments):
    plan = read_plan(arguments.plan)
    expected = collections.Counter()
    for time, pin in reset_falls(arguments.resets, plan):
        for clock in plan[pin]:
            for edge in range(1, EDGES + 1):
                expected[(time, pin, clock, edge)] += 1

    found = collections.Counter()
    status = 0
    with open(arguments.log) as stream:
        for line in stream:
            if not line.startswith("unknown_inject:"):
                continue
            match = LOG_LINE.match(line.strip())
            if not match:
                fail(f"{arguments.log}: cannot read '{line.strip()}'")
            time, pin, edge, clock = int(match.group(1)), match.group(2), int(match.group(3)), match.group(5)
            unknown, total = int(match.group(6)), int(match.group(7))
            forced, count, value = int(match.group(8)), int(match.group(9)), match.group(10)
            found[(time, pin, clock, edge)] += 1
            if pin not in plan or clock not in plan[pin] or plan[pin][clock] != (total, count):
                print(f"unknown_inject: {pin} at {time} ps injects {total} bits and {count} two-valued "
                      f"at {clock}, which the plan does not give")
                status = 1
            if unknown != total:
                print(f"unknown_inject: {pin} at {time} ps edge {edge} left {total - unknown} of {total} bits "
                      f"known at {clock}")
                status = 1
            if count and (value != arguments.value or forced != count):
                print(f"unknown_inject: {pin} at {time} ps edge {edge} set {forced} of {count} two-valued "
                      f"registers at {clock} to {value}, not {arguments.value}")
                status = 1

    for key in sorted(expected - found):
        print(f"unknown_inject: no injection at edge {key[3]} after the fall of {key[1]} at {key[0]} ps "
              f"at {key[2]}")
        status = 1
    for key in sorted(found - expected):
        print(f"unknown_inject: injection at edge {key[3]} after {key[1]} at {key[0]} ps at {key[2]}, "
              f"which resets.txt does not lower then")
        status = 1
    falls = collections.Counter(pin for _, pin in reset_falls(arguments.resets, plan))
    listed = ", ".join(f"{pin} {falls[pin]}" for pin in plan if falls[pin])
    print(f"unknown_inject: {sum(found.values())} injections for {sum(falls.values())} reset falls after time 0"
          + (f" ({listed})" if listed else "") + f", two-valued {arguments.value}")
    return status


def main():
    arguments = parse_arguments()
    if arguments.command == "generate":
        generate(arguments)
    elif arguments.command == "values":
        values(arguments)
    else:
        sys.exit(check(arguments))


if __name__ == "__main__":
    main()
