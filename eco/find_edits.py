#!/usr/bin/env python3
"""Find the netlist edits that make the status counters wrap.

Reads the release 1.0 netlist and the cells' Liberty functions, and for each
counter finds the gate input that carries its saturation term and the gate
that forms its top bit. Every candidate edit is simulated on the counter's
next-state logic, over all 256 counts and every value of the cone's other
inputs, before it is written out. Writes a Tcl edit list for the layout ECO
and a table for the run record.
"""

import argparse
import re
import sys

COUNTERS = [
    "u_lane_0.skipped",
    "u_lane_1.skipped",
    "u_lane_2.skipped",
    "lane_3.u_lane_3.skipped",
    "u_capture.miss_count[0]",
    "u_capture.miss_count[1]",
    "u_capture.miss_count[2]",
    "u_capture.miss_count[3]",
    "u_engine.framing",
]

WIDTH = 8
TOP = WIDTH - 1
CELL_OUTPUTS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
SUPPLIES = {"VDD", "VSS"}


def read_functions(liberty):
    text = open(liberty).read()
    functions = {}
    for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
        end = text.find("\n  cell", cell.end())
        body = text[cell.end():end if end > 0 else None]
        pin = re.search(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output"?\s*;[^{}]*?function\s*:\s*"([^"]+)"', body)
        if not pin:
            pin = re.search(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body)
        if pin:
            expression = pin.group(2)
            for old, new in (("!", " not "), ("*", " and "), ("+", " or "), ("^", " != ")):
                expression = expression.replace(old, new)
            functions[cell.group(1)] = (pin.group(1), compile(expression.strip(), cell.group(1), "eval"))
    return functions


def read_netlist(path):
    text = open(path).read()
    instances = {}
    drivers = {}
    loads = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin.group(1): pin.group(2).strip().lstrip("\\") for pin in pin_pattern.finditer(body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in CELL_OUTPUTS:
                drivers[net] = (name, pin)
            elif pin not in SUPPLIES:
                loads.setdefault(net, []).append((name, pin))
    return instances, drivers, loads


class Counter:
    def __init__(self, name, netlist, functions):
        self.name = name
        self.instances, self.drivers, self.loads = netlist
        self.functions = functions
        self.bits = [f"{name}[{bit}]" for bit in range(WIDTH)]
        missing = [net for net in self.bits if net not in self.drivers]
        if missing:
            sys.exit(f"find_edits: no register drives {missing[0]}")
        self.registers = [self.drivers[net][0] for net in self.bits]
        self.next_nets = [self.instances[register][1]["D"] for register in self.registers]
        self.gates = {}
        for net in self.next_nets:
            self.collect(net)
        self.inputs = sorted({net for instance in self.gates.values() for net in self.gate_inputs(instance).values()
                              if net not in self.gates and net not in self.bits})
        if len(self.inputs) > 6:
            sys.exit(f"find_edits: {name} has {len(self.inputs)} side inputs, too many to enumerate")

    def gate_inputs(self, instance):
        cell, pins = self.instances[instance]
        output = self.functions[cell][0]
        return {pin: net for pin, net in pins.items() if pin != output and pin not in SUPPLIES}

    def collect(self, net):
        """Gates between the counter's bits and its next state; other nets are side inputs."""
        if net in self.gates or net in self.bits or net not in self.drivers:
            return net in self.gates or net in self.bits
        instance = self.drivers[net][0]
        cell = self.instances[instance][0]
        if cell not in self.functions or "dfrbp" in cell or "tie" in cell:
            return False
        depends = False
        for source in self.gate_inputs(instance).values():
            depends = self.collect(source) or depends
        if depends:
            self.gates[net] = instance
        return depends

    def next_state(self, count, side, ties, extra_xor):
        values = dict(side)
        values.update({net: bool((count >> bit) & 1) for bit, net in enumerate(self.bits)})

        def value(net):
            if net in values:
                return values[net]
            instance = self.gates[net]
            cell = self.instances[instance][0]
            arguments = {pin: ties.get((instance, pin), None) for pin in self.gate_inputs(instance)}
            for pin, source in self.gate_inputs(instance).items():
                if arguments[pin] is None:
                    arguments[pin] = value(source)
            values[net] = bool(eval(self.functions[cell][1], {}, arguments))
            return values[net]

        result = 0
        for bit, net in enumerate(self.next_nets):
            level = value(net)
            if extra_xor and bit == TOP:
                level = level != values[self.bits[TOP]]
            result |= int(level) << bit
        return result

    def sides(self):
        for code in range(1 << len(self.inputs)):
            yield {net: bool((code >> index) & 1) for index, net in enumerate(self.inputs)}

    def behaves(self, ties, extra_xor, wrap, counts=range(1 << WIDTH)):
        """The count advances by one on an event, which the release logic shows at 254."""
        for side in self.sides():
            event = self.next_state(254, side, {}, False) == 255
            for count in counts:
                if event:
                    expected = (count + 1) % 256 if wrap else min(count + 1, 255)
                else:
                    expected = count
                if self.next_state(count, side, ties, extra_xor) != expected:
                    return False
        return True

    def candidates(self):
        for net, instance in sorted(self.gates.items()):
            for pin, source in sorted(self.gate_inputs(instance).items()):
                for level in (False, True):
                    yield instance, pin, source, level

    def find(self):
        if not self.behaves({}, False, wrap=False):
            sys.exit(f"find_edits: {self.name} does not saturate in the release netlist")
        if self.behaves({}, False, wrap=True):
            sys.exit(f"find_edits: {self.name} wraps already")

        # metal-only first: one input tied, nothing added
        for instance, pin, source, level in self.candidates():
            if self.behaves({(instance, pin): level}, False, wrap=True):
                return {"saturation": (instance, pin, source, level), "top": None}

        # the saturation input, with the gate that takes side inputs preferred
        top_gate = self.gates[self.next_nets[TOP]]
        found = []
        for instance, pin, source, level in self.candidates():
            for top_pin, top_source in sorted(self.gate_inputs(top_gate).items()):
                for top_level in (False, True):
                    ties = {(instance, pin): level, (top_gate, top_pin): top_level}
                    if (instance, pin) == (top_gate, top_pin):
                        continue
                    if self.behaves(ties, True, wrap=True, counts=(0, 1, 127, 128, 254, 255)) \
                            and self.behaves(ties, True, wrap=True):
                        found.append((instance, pin, source, level, top_pin, top_source, top_level))
        if not found:
            sys.exit(f"find_edits: no edit found for {self.name}")

        def rank(edit):
            instance, pin, source = edit[:3]
            takes_side = any(net in self.inputs for net in self.gate_inputs(instance).values())
            keeps_load = len(self.loads.get(source, [])) > 1
            return (not takes_side, not keeps_load, instance, pin)

        best = sorted(found, key=rank)[0]
        return {"saturation": best[:4], "top": (top_gate, best[4], best[5], best[6])}


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    netlist = read_netlist(arguments.netlist)
    rows = []
    lines = ["# written by eco/find_edits.py from the release 1.0 netlist", "set counter_edits {"]
    for name in COUNTERS:
        counter = Counter(name, netlist, functions)
        edit = counter.find()
        instance, pin, source, level = edit["saturation"]
        cell = counter.instances[instance][0]
        fields = [tcl_word(name), tcl_word(counter.registers[TOP]), tcl_word(counter.bits[TOP]),
                  tcl_word(instance), pin, str(int(level))]
        row = f"{name:26} saturation {cell}/{pin} ({source}) to tie-{'high' if level else 'low'}"
        if edit["top"]:
            top_gate, top_pin, top_source, top_level = edit["top"]
            top_cell = counter.instances[top_gate][0]
            fields += [tcl_word(top_gate), top_pin, str(int(top_level))]
            row += (f"; top bit {top_cell} {top_gate}/{top_pin} ({top_source}) to tie-{'high' if top_level else 'low'},"
                    f" new xor2 of its output and bit 7 into {counter.registers[TOP]}/D")
        else:
            row += "; metal-only"
        lines.append("  {" + " ".join(fields) + "}")
        rows.append(row)
        print(row)
    lines.append("}")
    open(arguments.tcl, "w").write("\n".join(lines) + "\n")
    open(arguments.table, "w").write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
