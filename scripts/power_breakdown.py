#!/usr/bin/env python3
"""Breakdown of the sign-off power figure by unit, kind, clock gate, register and SRAM state."""

import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

TOLERANCE = 0.001
# cells that the netlist may leave out, with no function
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")

LANE_UNITS = {"u_lane_0": "lane 0", "u_lane_1": "lane 1", "u_lane_2": "lane 2", "lane_3": "lane 3"}
NAMED_UNITS = {
    "u_cancel_sum": "cancel sum",
    "u_engine": "update engine",
    "u_whitener": "whitener",
    "u_tracker": "tracker",
    "u_config_regs": "configuration copy",
    "u_config_ring": "ring domain",
    "u_sample_input": "sample input",
}
# capture registers declared with one entry per buffer, indexed first by it
CAPTURE_BUFFER_REGISTERS = {"state", "owner", "start", "count", "write_address", "write_request", "read_pending", "read_word"}
CAPTURE_SRAM_BUFFER = {"u_sram_a": "0", "u_sram_b": "1"}
CLOCK_PORTS = ("clk", "ring_clk")

REPAIR_PREFIXES = ("rebuffer", "fanout", "load_slew", "split", "wire")
SCAN_PREFIXES = ("scan_en_", "port_buffer_scan")
CONNECTIVITY_PREFIXES = ("_", "remap", "eco_wrap_")

UNIT_ORDER = [
    "lane 0", "lane 1", "lane 2", "lane 3", "cancel sum",
    "capture buffer 0", "capture buffer 1", "capture shared",
    "update engine", "whitener", "tracker", "configuration copy", "ring domain", "sample input",
    "port buffers", "clock tree clk", "clock tree ring_clk",
    "SRAM lane 0", "SRAM lane 1", "SRAM lane 2", "SRAM lane 3",
    "SRAM capture a", "SRAM capture b", "SRAM whitener",
    "hold buffers", "repair buffers", "scan enable buffers", "other",
]


def fail(message):
    sys.exit(f"power_breakdown: error: {message}")


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty input {path}")
    return path


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = need(path).read_text()
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token.strip() and not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        name = token
        index += 1
        if index >= len(tokens):
            fail(f"{path}: truncated after {name}")
        if tokens[index] == ":":
            value = tokens[index + 1].strip('"')
            index += 2
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            stack[-1].attributes[name] = value
        elif tokens[index] == "(":
            close = tokens.index(")", index)
            args = [part.strip('"') for part in "".join(token if token != "," else "\0" for token in tokens[index + 1:close]).split("\0")]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(name, args)
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            fail(f"{path}: cannot parse near '{name} {tokens[index]}'")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if not libraries:
        fail(f"{path}: no library group")
    return libraries[0]


def numbers(values):
    return [float(value) for value in ",".join(values).replace("\\", "").split(",") if value.strip()]


class PowerTable:
    def __init__(self, group):
        self.index = numbers(group.attributes["index_1"]) if "index_1" in group.attributes else []
        self.values = numbers(group.attributes.get("values", ["0"]))
        self.size = len(self.index) * len(numbers(group.attributes["index_2"])) if "index_2" in group.attributes else len(self.index)

    def at(self, slew):
        if self.size != len(self.index) or self.index and len(self.values) != len(self.index):
            fail(f"power table with {self.size} entries and {len(self.values)} values where one slew index was expected")
        if not self.index:
            return self.values[0]
        position = min(max(bisect.bisect_left(self.index, slew), 1), len(self.index) - 1)
        low, high = self.index[position - 1], self.index[position]
        fraction = (slew - low) / (high - low)
        return self.values[position - 1] + fraction * (self.values[position] - self.values[position - 1])


class InternalPower:
    def __init__(self, group):
        self.when = group.attributes.get("when", "").strip()
        self.rise = PowerTable(group.find("rise_power")[0]) if group.find("rise_power") else None
        self.fall = PowerTable(group.find("fall_power")[0]) if group.find("fall_power") else None

    def energy(self, slew):
        """Energy of one transition, the mean of rise and fall as the power check takes it."""
        tables = [table for table in (self.rise, self.fall) if table]
        return sum(table.at(slew) for table in tables) / len(tables) if tables else 0.0

    def rise_energy(self, slew):
        return self.rise.at(slew) if self.rise else 0.0


def bus_bits(name, width_types, bus):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        return [f"{match.group(1)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    if bus is not None and name == bus.args[0]:
        low, high = width_types[bus.attributes["bus_type"]]
        return [f"{name}[{bit}]" for bit in range(low, high + 1)]
    return [name]


class Cell:
    def __init__(self, group, width_types):
        self.name = group.args[0]
        self.directions = {}
        self.functions = {}
        self.powers = defaultdict(list)
        self.memory = group.attributes.get("type") == "ram" or bool(group.find("memory"))
        entries = [(pin, None) for pin in group.find("pin")]
        for bus in group.find("bus"):
            entries.append((bus, bus))
            entries.extend((pin, bus) for pin in bus.find("pin"))
        for pin, bus in entries:
            direction = pin.attributes.get("direction", bus.attributes.get("direction") if bus else None)
            for bit in bus_bits(pin.args[0], width_types, bus):
                if direction:
                    self.directions[bit] = direction.strip('"')
                if "function" in pin.attributes:
                    self.functions[bit] = pin.attributes["function"]
                if pin is not bus:
                    self.powers[bit].extend(InternalPower(power) for power in pin.find("internal_power"))


def load_cells(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        width_types = {}
        for bus_type in library.find("type"):
            width_types[bus_type.args[0]] = sorted((int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])))
        for group in library.find("cell"):
            for bus_type in group.find("type"):
                width_types[bus_type.args[0]] = sorted((int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])))
            cells[group.args[0]] = Cell(group, width_types)
    return cells


# when conditions

WHEN_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[!'()*&|+^]|1|0)")


def parse_when(text):
    """A Liberty boolean expression as nested tuples."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = WHEN_TOKEN.match(text, position)
        if not match:
            fail(f"cannot parse the condition '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def parse_or():
        nonlocal index
        node = parse_and()
        while peek() in ("|", "+", "^"):
            operator = tokens[index]
            index += 1
            node = ("or" if operator != "^" else "xor", node, parse_and())
        return node

    def parse_and():
        nonlocal index
        node = parse_not()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("*", "&"):
                index += 1
            node = ("and", node, parse_not())
        return node

    def parse_not():
        nonlocal index
        if peek() == "!":
            index += 1
            return ("not", parse_not())
        token = peek()
        index += 1
        if token == "(":
            node = parse_or()
            if peek() != ")":
                fail(f"unbalanced condition '{text}'")
            index += 1
        elif token in ("1", "0"):
            node = ("const", token == "1")
        elif token is None:
            fail(f"truncated condition '{text}'")
        else:
            node = ("pin", token)
        while peek() == "'":
            index += 1
            node = ("not", node)
        return node

    tree = parse_or()
    if index != len(tokens):
        fail(f"cannot parse the condition '{text}'")
    return tree


def when_duty(tree, duty):
    """Probability of the condition from independent pin duties, as the power check takes it."""
    kind = tree[0]
    if kind == "pin":
        return duty(tree[1])
    if kind == "const":
        return 1.0 if tree[1] else 0.0
    if kind == "not":
        return 1.0 - when_duty(tree[1], duty)
    first, second = when_duty(tree[1], duty), when_duty(tree[2], duty)
    if kind == "and":
        return first * second
    if kind == "or":
        return first + second - first * second
    return first * (1 - second) + second * (1 - first)


def when_value(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not when_value(tree[1], values)
    first, second = when_value(tree[1], values), when_value(tree[2], values)
    return {"and": first and second, "or": first or second, "xor": first != second}[kind]


def when_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(when_pins(node) for node in tree[1:]))


# run inputs

def read_instances(path):
    rows = {}
    with need(path).open() as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power is not a number")
            if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-15:
                fail(f"{path}:{number}: the parts do not add up to the total")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path}: no instances")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with need(path).open() as file:
        for number, line in enumerate(file, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: density or duty is not a number")
    for port in CLOCK_PORTS:
        if port not in activity:
            fail(f"{path}: no activity of the clock port {port}")
    return activity


def power_libraries(run):
    script = need(run / "power/power.tcl").read_text()
    match = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not match:
        fail(f"{run / 'power/power.tcl'}: no list of libraries")
    return [Path(path) for path in re.findall(r'"([^"]+)"', match.group(1))]


STATE_LINE = re.compile(r"SRAM_STATE (\S+) A_MEN=([01]) A_WEN=([01]) A_REN=([01]) edges=(\d+)$")
UNKNOWN_LINE = re.compile(r"SRAM_STATE (\S+) unknown edges=(\d+)$")


WORKLOAD_LINE = re.compile(r"^INFO test \S+: (\d+) clock cycles, (\d+) advancing cycles", re.M)


def workload_cycles(path):
    text = need(path).read_text()
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"{path}: the workload run did not end in BENCH PASS")
    match = WORKLOAD_LINE.search(text)
    if not match:
        fail(f"{path}: no cycle count of the workload")
    return int(match.group(1)), int(match.group(2))


def read_states(path):
    states = defaultdict(dict)
    unknown = {}
    text = need(path).read_text()
    for line in text.splitlines():
        if not line.startswith("SRAM_STATE"):
            continue
        match = STATE_LINE.match(line) or UNKNOWN_LINE.match(line)
        if not match:
            fail(f"{path}: cannot parse '{line}'")
        scope = re.sub(r"\.u_state_probe(\.\w+)?$", "", match.group(1))
        if match.re is UNKNOWN_LINE:
            unknown[scope] = int(match.group(2))
        else:
            states[scope][tuple(int(bit) for bit in match.group(2, 3, 4))] = int(match.group(5))
    for scope, counts in states.items():
        if len(counts) != 8 or scope not in unknown:
            fail(f"{path}: incomplete states of {scope}")
    if not states:
        fail(f"{path}: no SRAM states")
    return states, unknown


# netlist

NETLIST_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
NETLIST_PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")
NETLIST_ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


class Netlist:
    def __init__(self, path, cells):
        text = need(path).read_text()
        modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if len(modules) != 1:
            fail(f"{path}: {len(modules)} modules, a flat netlist has one")
        alias = {}
        for left, right in NETLIST_ASSIGN.findall(text):
            alias[plain(left)] = plain(right)
        self.cell_of = {}
        self.pins = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        body = text[text.index(";", text.index("module")) + 1:]
        for cell_name, instance, connections in NETLIST_INSTANCE.findall(body):
            if cell_name in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            cell = cells.get(cell_name)
            if cell is None:
                fail(f"{path}: cell {cell_name} is in no Liberty")
            name = plain(instance)
            self.cell_of[name] = cell_name
            pins = {}
            for pin, net in NETLIST_PIN.findall(connections):
                if not net:
                    continue
                net = plain(net)
                while net in alias:
                    net = alias[net]
                direction = cell.directions.get(pin)
                if direction is None:
                    fail(f"{path}: {name} connects {pin}, which {cell_name} does not have")
                pins[pin] = net
                (self.drivers if direction == "output" else self.loads)[net].append((name, pin))
            self.pins[name] = pins
        if not self.cell_of:
            fail(f"{path}: no instances")


# unit of a named instance

REGISTER_SUFFIX = re.compile(r"\$_\w+_$")


def register_name(instance):
    """RTL register name with every index merged."""
    return re.sub(r"\[\d+\]", "[]", REGISTER_SUFFIX.sub("", instance))


def named_unit(instance):
    top = instance.split(".")[0]
    if top in LANE_UNITS:
        return LANE_UNITS[top]
    if top in NAMED_UNITS:
        return NAMED_UNITS[top]
    if top == "u_capture":
        rest = instance.split(".", 1)[1] if "." in instance else ""
        head = rest.split(".")[0]
        if head in CAPTURE_SRAM_BUFFER:
            return "capture buffer " + CAPTURE_SRAM_BUFFER[head]
        match = re.match(r"(\w+)\[(\d+)\]", REGISTER_SUFFIX.sub("", rest))
        if match and match.group(1) in CAPTURE_BUFFER_REGISTERS:
            return "capture buffer " + match.group(2)
        return "capture shared"
    return None


def sram_row(instance):
    top = instance.split(".")[0]
    if top in LANE_UNITS:
        return "SRAM " + LANE_UNITS[top]
    if top == "u_whitener":
        return "SRAM whitener"
    if top == "u_capture":
        return "SRAM capture " + instance.split(".")[1][-1]
    fail(f"SRAM {instance} belongs to no known unit")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder with power/ and activity/")
    parser.add_argument("--netlist", required=True, help="routed netlist of the run's layout")
    parser.add_argument("--sram-states", required=True, help="log of the workload run with the SRAM state probe")
    parser.add_argument("--liberty", help="cell Liberty; default: the one that the run's power script reads")
    parser.add_argument("--clock-slew", type=float, default=0.1, help="slew in ns at register clock pins for their energy")
    parser.add_argument("--output", help="reStructuredText tables; default: stdout")
    parser.add_argument("--csv", help="all table rows as CSV")
    args = parser.parse_args()

    run = Path(args.run)
    if not run.is_dir():
        fail(f"missing run folder {run}")
    libraries = power_libraries(run)
    cell_libraries = [path for path in libraries if "sg13g2_stdcell" in path.name]
    macro_libraries = [path for path in libraries if path not in cell_libraries]
    if args.liberty:
        cell_libraries = [Path(args.liberty)]
    if len(cell_libraries) != 1 or not macro_libraries:
        fail(f"cannot tell the cell Liberty from the SRAM Liberty in {libraries}")
    for path in libraries:
        need(path)

    cells = load_cells(cell_libraries + macro_libraries)
    instances = read_instances(run / "power/instances.tsv")
    activity = read_activity(run / "activity/activity.tcl")
    states, unknown = read_states(args.sram_states)
    probe_cycles = workload_cycles(args.sram_states)
    check_cycles = workload_cycles(run / "activity/run.log")
    netlist = Netlist(args.netlist, cells)

    total = sum(row[4] for row in instances.values())
    missing = [name for name in netlist.cell_of if name not in instances and not PHYSICAL.match(netlist.cell_of[name])]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, such as {missing[0]}")
    extra = [name for name, row in instances.items() if name not in netlist.cell_of and not PHYSICAL.match(row[0])]
    if extra:
        fail(f"{len(extra)} power rows are not in the netlist, such as {extra[0]}")

    def density(instance, pin):
        key = f"{instance}.{pin}"
        if key not in activity:
            fail(f"no activity for {key}")
        return activity[key]

    # kinds of instances
    registers = {name for name, cell in netlist.cell_of.items() if "sdfr" in cell or re.search(r"_df|_sdf", cell)}
    clock_gates = {name for name, cell in netlist.cell_of.items() if cell in ("sg13g2_slgcp_1", "sg13g2_lgcp_1")}
    macros = {name for name, cell in netlist.cell_of.items() if cells[cell].memory or cell.startswith("RM_IHPSG13")}
    if len(macros) != 7:
        fail(f"{len(macros)} SRAMs in the netlist, 7 expected")

    def is_buffer(cell):
        function = list(cells[cell].functions.values())
        return len(function) == 1 and len(cells[cell].directions) == 2 and re.fullmatch(r"!?\(?\w+\)?'?", function[0].replace(" ", "")) is not None

    # clock network from each clock port through buffers, inverters and gates
    clock_domain = {}
    register_domain = {}
    gate_sinks = defaultdict(lambda: {"registers": set(), "macros": set()})
    for port in CLOCK_PORTS:
        queue = deque((port, None) for _ in [0])
        seen = {port}
        while queue:
            net, gate = queue.popleft()
            for instance, pin in netlist.loads.get(net, []):
                cell = netlist.cell_of[instance]
                if instance in registers and pin == "CLK":
                    register_domain[instance] = port
                    if gate:
                        gate_sinks[gate]["registers"].add(instance)
                elif instance in macros and pin == "A_CLK":
                    register_domain[instance] = port
                    if gate:
                        gate_sinks[gate]["macros"].add(instance)
                elif instance in clock_gates and pin == "CLK" or is_buffer(cell):
                    clock_domain[instance] = port
                    output = next(net for pin, net in netlist.pins[instance].items() if cells[cell].directions[pin] == "output")
                    if output not in seen:
                        seen.add(output)
                        queue.append((output, instance if instance in clock_gates else gate))
    clock_cells = set(clock_domain)
    unclocked = [name for name in registers if name not in register_domain]
    if unclocked:
        fail(f"{len(unclocked)} registers are reached by no clock port, such as {unclocked[0]}")

    # units of named instances
    unit = {}
    rule = {}
    for name, cell in netlist.cell_of.items():
        if PHYSICAL.match(cell):
            unit[name], rule[name] = "other", "layout only"
        elif name in macros:
            unit[name] = sram_row(name)
            rule[name] = "SRAM"
        elif name in clock_cells and name not in clock_gates:
            unit[name] = "clock tree " + clock_domain[name]
            rule[name] = "clock tree"
        elif named_unit(name):
            unit[name] = named_unit(name)
            rule[name] = "name"
        elif name.startswith("hold"):
            unit[name], rule[name] = "hold buffers", "name"
        elif name.startswith(REPAIR_PREFIXES):
            unit[name], rule[name] = "repair buffers", "name"
        elif name.startswith(SCAN_PREFIXES):
            unit[name], rule[name] = "scan enable buffers", "name"
        elif re.match(r"(input|output)\d+$", name):
            unit[name], rule[name] = "port buffers", "name"
        elif name.startswith(CONNECTIVITY_PREFIXES):
            pass
        else:
            unit[name], rule[name] = "other", "name"

    # owners for the search: SRAMs count for the unit that uses them
    def owner(instance):
        if instance in macros:
            top = instance.split(".")[0]
            if top == "u_capture":
                return "capture buffer " + CAPTURE_SRAM_BUFFER[instance.split(".")[1]]
            return named_unit(instance)
        if instance in registers or instance in clock_gates:
            return unit.get(instance)
        return None

    def outputs(instance):
        cell = cells[netlist.cell_of[instance]]
        return [net for pin, net in netlist.pins[instance].items() if cell.directions[pin] == "output"]

    def inputs(instance):
        cell = cells[netlist.cell_of[instance]]
        return [net for pin, net in netlist.pins[instance].items() if cell.directions[pin] != "output"]

    def search(start, forward):
        """Units of the nearest registers, gates or SRAMs, breadth first through logic."""
        frontier = [start]
        seen = {start}
        while frontier:
            found = defaultdict(int)
            following = []
            for instance in frontier:
                nets = outputs(instance) if forward else inputs(instance)
                for net in nets:
                    neighbours = netlist.loads.get(net, []) if forward else netlist.drivers.get(net, [])
                    for other, pin in neighbours:
                        if other in seen:
                            continue
                        seen.add(other)
                        if pin in ("SCD", "SCE") or other in clock_cells and other not in clock_gates:
                            continue
                        found_unit = owner(other)
                        if found_unit:
                            found[found_unit] += 1
                        elif other not in registers and other not in macros and other not in clock_gates:
                            following.append(other)
            if found:
                return max(sorted(found), key=found.get)
            frontier = following
        return None

    for name, cell in netlist.cell_of.items():
        if name in unit:
            continue
        forward = search(name, True)
        if forward:
            unit[name], rule[name] = forward, "loads"
            continue
        backward = search(name, False)
        if backward:
            unit[name], rule[name] = backward, "drivers"
        else:
            unit[name], rule[name] = "other", "unreached"

    # table 1: by unit
    by_unit = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    rules_by_unit = defaultdict(lambda: defaultdict(int))
    for name, row in instances.items():
        if name not in netlist.cell_of:
            key = "other"
            rules_by_unit[key]["layout only"] += 1
        else:
            key = unit[name]
            rules_by_unit[key][rule[name]] += 1
        entry = by_unit[key]
        for position in range(4):
            entry[position] += row[position + 1]
        entry[4] += 1
    unknown_units = set(by_unit) - set(UNIT_ORDER)
    if unknown_units:
        fail(f"units without a row: {sorted(unknown_units)}")

    # register clock pins
    clock_pin_power = {}
    for name in registers:
        cell = cells[netlist.cell_of[name]]
        clock_density = density(name, "CLK")[0]
        energy = 0.0
        for power in cell.powers["CLK"]:
            duty = when_duty(parse_when(power.when), lambda pin: density(name, pin)[1]) if power.when else 1.0
            energy += power.energy(args.clock_slew) * duty
        # pJ per transition times transitions per second
        clock_pin_power[name] = energy * 1e-12 * clock_density

    # SRAM internal power split by the enable
    def enabled_somewhere(tree):
        others = sorted(when_pins(tree) - {"A_MEN"})
        for bits in range(1 << len(others)):
            values = {pin: bool(bits >> position & 1) for position, pin in enumerate(others)}
            values["A_MEN"] = True
            if when_value(tree, values):
                return True
        return False

    def sram_split(name):
        cell = cells[netlist.cell_of[name]]
        access = idle = 0.0
        for pin, powers in cell.powers.items():
            if cell.directions.get(pin) == "output":
                continue
            key = f"{name}.{pin}"
            if key not in activity or activity[key][0] == 0:
                continue
            pin_density = activity[key][0]
            for power in powers:
                tree = parse_when(power.when) if power.when else None
                duty = when_duty(tree, lambda other: density(name, other)[1]) if tree else 1.0
                part = power.energy(0.0) * duty * pin_density * 1e-12
                if tree and "A_MEN" in when_pins(tree) and not enabled_somewhere(tree):
                    idle += part
                else:
                    access += part
        return access, idle

    kinds = defaultdict(float)
    sram_recomputed = {}
    for name, row in instances.items():
        cell_name, internal, switching, leakage, _ = row
        kinds["leakage"] += leakage
        dynamic = internal + switching
        if name in macros:
            access, idle = sram_split(name)
            sram_recomputed[name] = (access, idle)
            share = access / (access + idle) if access + idle else 1.0
            kinds["SRAM access"] += internal * share + switching
            kinds["SRAM idle edges"] += internal * (1 - share)
        elif name in clock_cells:
            kinds["clock network"] += dynamic
        elif name in registers:
            kinds["register clock pins"] += clock_pin_power[name]
            kinds["register data"] += dynamic - clock_pin_power[name]
        else:
            kinds["combinational"] += dynamic

    # table 3: clock gates
    gate_rows = []
    for gate in sorted(clock_gates):
        gclk_density = density(gate, "GCLK")[0]
        root = activity[clock_domain[gate]][0]
        sinks = gate_sinks[gate]
        behind = sum(instances[name][4] for name in sinks["registers"] | sinks["macros"])
        gate_rows.append([gate, density(gate, "GATE")[1], gclk_density / root, len(sinks["registers"]),
                          len(sinks["macros"]), instances[gate][4] * 1e3, behind * 1e3])

    # table 4: registers by RTL name
    groups = defaultdict(lambda: {"count": 0, "clock": 0.0, "q": 0.0, "power": 0.0, "domain": set()})
    for name in registers:
        group = groups[register_name(name)]
        root = activity[register_domain[name]][0]
        group["count"] += 1
        group["clock"] += density(name, "CLK")[0] / root
        q_pin = "Q" if "Q" in netlist.pins[name] else next(iter(outputs(name)), None)
        group["q"] += 2 * density(name, q_pin)[0] / root if q_pin else 0.0
        group["power"] += instances[name][4]
        group["domain"].add(register_domain[name])

    # table 5: SRAM clock states
    sram_rows = []
    for name in sorted(macros, key=sram_row):
        cell = cells[netlist.cell_of[name]]
        scope = name.rsplit(".", 1)[0]
        match = [key for key in states if key.endswith("." + scope) or key == scope]
        if len(match) != 1:
            fail(f"the probe log has {len(match)} entries for {scope}")
        counts = states[match[0]]
        edges = sum(counts.values())
        if not edges:
            fail(f"no clock edges of {scope} in the probe log")
        check_energy = 0.0
        joint_energy = 0.0
        for power in cell.powers["A_CLK"]:
            tree = parse_when(power.when) if power.when else ("const", True)
            check_energy += power.rise_energy(0.0) * when_duty(tree, lambda pin: density(name, pin)[1])
            for state, count in counts.items():
                if when_value(tree, dict(zip(("A_MEN", "A_WEN", "A_REN"), (bool(bit) for bit in state)))):
                    joint_energy += power.rise_energy(0.0) * count / edges
        rate = density(name, "A_CLK")[0] / 2
        access_edges = sum(count for state, count in counts.items() if state[0])
        sram_rows.append([sram_row(name), density(name, "A_MEN")[1], density(name, "A_WEN")[1], density(name, "A_REN")[1],
                          access_edges / edges, edges, unknown[match[0]], check_energy, joint_energy,
                          check_energy * rate * 1e-9, joint_energy * rate * 1e-9])

    # sums
    unit_total = sum(entry[3] for entry in by_unit.values())
    kind_total = sum(kinds.values())
    for label, value in (("units", unit_total), ("kinds", kind_total)):
        if abs(value - total) > TOLERANCE * total:
            fail(f"the {label} sum to {value * 1e3:.4f} mW, the run to {total * 1e3:.4f} mW")

    output = []
    records = []

    def table(title, line, header, rows, formats):
        output.append(title)
        output.append("-" * len(title))
        output.append("")
        output.append(line)
        output.append("")
        output.append(".. list-table::")
        output.append("   :header-rows: 1")
        output.append("")
        texts = [[format_.format(value) if format_ else str(value) for value, format_ in zip(row, formats)] for row in rows]
        for row in [header] + texts:
            output.append("   * - " + row[0])
            output.extend("     - " + value for value in row[1:])
        output.append("")
        records.append(["table"] + header)
        for row in rows:
            records.append([title] + list(row))

    rules_text = lambda key: ", ".join(f"{count} by {name}" for name, count in sorted(rules_by_unit[key].items()))
    unit_rows = []
    for key in UNIT_ORDER:
        if key not in by_unit:
            continue
        internal, switching, leakage, _, count = by_unit[key]
        power = internal + switching + leakage
        unit_rows.append([key, count, internal * 1e3, switching * 1e3, leakage * 1e3, power * 1e3, 100 * power / total, rules_text(key)])
    unit_rows.append(["total", len(instances), sum(row[2] for row in unit_rows), sum(row[3] for row in unit_rows),
                      sum(row[4] for row in unit_rows), sum(row[5] for row in unit_rows), 100.0, ""])
    assigned = defaultdict(int)
    for name, how in rule.items():
        assigned[how] += 1
    table("Power by unit",
          f"Run total {total * 1e3:.4f} mW, residual {(unit_rows[-1][5] - total * 1e3) * 1e3:+.4f} uW; fillers count as other; "
          f"{assigned['loads']} logic cells were assigned by the registers they reach, {assigned['drivers']} by their drivers, "
          f"{assigned['unreached']} were reached by neither; clock gates stay in their unit.",
          ["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %", "cells by rule"],
          unit_rows, [None, "{}", "{:.4f}", "{:.4f}", "{:.4f}", "{:.4f}", "{:.1f}", None])

    kind_order = ["clock network", "register clock pins", "register data", "combinational", "SRAM access", "SRAM idle edges", "leakage"]
    kind_rows = [[key, kinds[key] * 1e3, 100 * kinds[key] / total] for key in kind_order]
    kind_rows.append(["total", kind_total * 1e3, 100 * kind_total / total])
    sram_check = sum(instances[name][1] for name in macros)
    sram_liberty = sum(sum(value) for value in sram_recomputed.values())
    table("Power by kind",
          f"Register clock pins at a clock slew of {args.clock_slew} ns, leakage apart; the SRAM internal power recomputed "
          f"from the Liberty is {sram_liberty * 1e3:.4f} mW against the check's {sram_check * 1e3:.4f} mW, and only its split is used.",
          ["kind", "mW", "share %"], kind_rows, [None, "{:.4f}", "{:.1f}"])

    table("Clock gates",
          "Enable duty at the GATE pin, gated clock edges per clock edge, and what is behind each gate through buffers.",
          ["gate", "enable duty", "GCLK / clock", "registers", "SRAMs", "gate mW", "behind mW"],
          gate_rows, [None, "{:.4f}", "{:.4f}", "{}", "{}", "{:.4f}", "{:.4f}"])

    register_rows = []
    for key, group in sorted(groups.items(), key=lambda item: -item[1]["power"]):
        register_rows.append([key, group["count"], "/".join(sorted(group["domain"])), group["clock"] / group["count"],
                              group["q"] / group["count"], group["power"] * 1e3])
    table("Registers",
          "Clock-pin edges per clock edge and Q toggles per clock cycle, averaged over the bits; power is the registers' total.",
          ["register", "bits", "clock", "clock pin rate", "Q toggle rate", "mW"],
          register_rows, [None, "{}", None, "{:.3f}", "{:.4f}", "{:.4f}"])

    table("SRAM clock states",
          "Energy per A_CLK rising edge from the Liberty states, weighted by independent time duties as the check does, and by "
          f"the joint states at each edge of the workload on the RTL ({probe_cycles[1]} of {probe_cycles[0]} cycles advancing, "
          f"the check's netlist run {check_cycles[1]} of {check_cycles[0]}); a gated macro clock makes the time duty of A_MEN "
          "undercount its enabled edges.",
          ["SRAM", "A_MEN duty", "A_WEN duty", "A_REN duty", "enabled edges", "edges", "unknown", "check pJ", "joint pJ",
           "check mW", "joint mW"],
          sram_rows, [None, "{:.4f}", "{:.4f}", "{:.4f}", "{:.4f}", "{}", "{}", "{:.2f}", "{:.2f}", "{:.4f}", "{:.4f}"])

    text = "\n".join(output)
    if args.output:
        Path(args.output).write_text(text)
    else:
        print(text)
    if args.csv:
        with open(args.csv, "w", newline="") as file:
            csv.writer(file).writerows(records)


if __name__ == "__main__":
    main()
