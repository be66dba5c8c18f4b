#!/usr/bin/env python3
"""Scan capture simulation of the final netlist: random loads of every
chain, one capture pulse of one clock, and an unload compared with the
netlist before scan insertion after one clock from the same state."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import gate_sim

FLOW = gate_sim.PROJECT / "build/flow"
FINAL_NETLIST = FLOW / "results/ihp-sg13g2/noise_mitigation/base/6_final.v"
REFERENCE_NETLIST = FLOW / "synth/noise_mitigation.v"
CHAIN_REPORT = FLOW / "reports/ihp-sg13g2/noise_mitigation/base/scan_chains.txt"

CLOCKS = ["clk", "ring_clk"]
RESETS = ["rst_n", "ring_rst_n"]
SCAN_PORTS = ["scan_en", "scan_mode", "scan_in", "scan_out"]

REGISTER = re.compile(r"sg13g2_s?df\w+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
MACRO = re.compile(r"RM_IHPSG13_\w+$")
TIES = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}

# pins whose cone decides a register's next state in capture
NEXT_STATE_PINS = ("D", "CLK", "RESET_B")

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
OUTPUT = re.compile(r"^\s*output\s+(?:wire\s+|reg\s+)?(?:\[\d+:\d+\]\s*)?(\w+)", re.M)


class Netlist:
    """One flat module: instances with their pins' nets, drivers by net."""

    def __init__(self, path, top, outputs):
        self.path = Path(path)
        self.instances = {}
        self.drivers = {}
        self.aliases = {}
        self.parse(top, outputs)

    def parse(self, top, outputs):
        text = self.path.read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
        if not start:
            raise SystemExit(f"CAPTURE FAIL: {self.path} has no module {top}")
        body = text[text.index(";", start.end()) + 1:text.index("endmodule", start.end())]
        tokens = [match[0] for match in TOKEN.finditer(body)]
        position = 0
        while position < len(tokens):
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if not statement or statement[0] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                continue
            if statement[0] == "assign":
                target, source = self.nets(statement[1:statement.index("=")]), self.nets(statement[statement.index("=") + 1:])
                if len(target) != 1 or len(source) != 1:
                    raise SystemExit(f"CAPTURE FAIL: {self.path}: assign of {len(target)} bits is not read")
                self.aliases[target[0]] = source[0]
                continue
            self.instance(statement, outputs)

    def nets(self, tokens):
        """Bits of an expression: a net, a bit of a vector, a constant or a concatenation."""
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in "{},":
                index += 1
                continue
            if re.match(r"\d+'[bB][01]$", token):
                bits.append(token[-1] == "1" and "1'b1" or "1'b0")
            elif index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
                bits.append(f"{token}[{tokens[index + 2]}]")
                index += 3
            else:
                bits.append(token)
            index += 1
        return bits

    def instance(self, statement, outputs):
        cell, name = statement[0], statement[1].lstrip("\\")
        if statement[2] != "(":
            raise SystemExit(f"CAPTURE FAIL: {self.path}: statement {' '.join(statement[:4])} is not read")
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == "." and statement[index + 2] == "(":
                depth = 1
                close = index + 3
                while depth:
                    depth += {"(": 1, ")": -1}.get(statement[close], 0)
                    close += 1
                pins[statement[index + 1]] = self.nets(statement[index + 3:close - 1])
                index = close
            else:
                index += 1
        if cell not in outputs:
            raise SystemExit(f"CAPTURE FAIL: {self.path}: no model of cell {cell} ({name})")
        self.instances[name] = (cell, pins)
        for pin in outputs[cell]:
            for net in pins.get(pin, []):
                self.drivers[net] = (name, pin)

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def driver(self, net):
        return self.drivers.get(self.resolve(net))

    def registers(self):
        latches = [name for name, (cell, _) in self.instances.items() if LATCH.match(cell)]
        if latches:
            raise SystemExit(f"CAPTURE FAIL: {self.path}: latches {' '.join(latches[:5])} are not scanned")
        return {name: cell for name, (cell, _) in self.instances.items() if REGISTER.match(cell)}

    def through_buffers(self, net):
        """Driver of a net behind buffers and inverters, with the inversion."""
        inverted = 0
        driver = self.driver(net)
        while driver and (BUFFER.match(self.instances[driver[0]][0]) or INVERTER.match(self.instances[driver[0]][0])):
            cell, pins = self.instances[driver[0]]
            inverted ^= bool(INVERTER.match(cell))
            net = pins["A"][0]
            driver = self.driver(net)
        return driver, self.resolve(net), inverted

    def clock_path(self, net, gates):
        """Clock gates between a clock pin and its port, nearest first, and the port."""
        path = []
        while True:
            driver, net, inverted = self.through_buffers(net)
            if inverted:
                raise SystemExit(f"CAPTURE FAIL: {self.path}: inverted clock at {net}")
            if driver is None:
                return path, net
            cell, pins = self.instances[driver[0]]
            if cell not in gates:
                raise SystemExit(f"CAPTURE FAIL: {self.path}: a clock runs through {cell} {driver[0]}")
            path.append(driver[0])
            net = pins["CLK"][0]

    def gated_registers(self, registers, gates):
        """Registers by the clock gate nearest to them."""
        groups = defaultdict(set)
        for name in registers:
            path, _ = self.clock_path(self.instances[name][1]["CLK"][0], gates)
            if path:
                groups[path[0]].add(name)
        return groups

    def constant(self, net):
        driver, net, inverted = self.through_buffers(net)
        if driver is None:
            return int(net[-1]) ^ inverted if net in ("1'b0", "1'b1") else None
        cell = self.instances[driver[0]][0]
        return TIES[cell] ^ inverted if cell in TIES else None

    def macro_cones(self, registers):
        """Macros reached by the next-state cone of each register."""
        macros = sorted(name for name, (cell, _) in self.instances.items() if MACRO.match(cell))
        reach = {}

        def cone(start):
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in reach:
                    continue
                driver = self.driver(net)
                if driver is None or driver[0] in registers:
                    reach[net] = 0
                    continue
                cell, pins = self.instances[driver[0]]
                if MACRO.match(cell):
                    reach[net] = 1 << macros.index(driver[0])
                    continue
                inputs = [self.resolve(bit) for pin, bits in pins.items() if pin != driver[1] for bit in bits]
                if expanded:
                    mask = 0
                    for bit in inputs:
                        mask |= reach.get(bit, 0)
                    reach[net] = mask
                else:
                    stack.append((net, True))
                    stack.extend((bit, False) for bit in inputs if bit not in reach)
            return reach[start]

        cones = {}
        for name in registers:
            pins = self.instances[name][1]
            mask = 0
            for pin in NEXT_STATE_PINS:
                for bit in pins.get(pin, []):
                    mask |= cone(self.resolve(bit))
            cones[name] = {macros[index] for index in range(len(macros)) if mask >> index & 1}
        return cones


def cell_outputs(work, netlists):
    """Output pins of every cell and macro model that the simulation reads."""
    outputs = {}
    models = [gate_sim.cell_models(work), gate_sim.CLOCK_GATE_MODELS]
    for netlist in netlists:
        models += gate_sim.sram_models(netlist)
    for path in models:
        for match in MODULE.finditer(Path(path).read_text()):
            outputs[match[1]] = OUTPUT.findall(match[3])
    return outputs


def gate_latches():
    """The reg that holds each clock gate's enable in its model."""
    latches = {}
    for match in MODULE.finditer(gate_sim.CLOCK_GATE_MODELS.read_text()):
        latch = re.search(r"^\s*reg\s+(\w+)\s*;", match[3], re.M)
        if latch:
            latches[match[1]] = latch[1]
    return latches


def spare_clocks(scan, reference, spares, gates):
    """For each spare flop, its clock port and the reference's clock gates
    that pass its clock. The spare has no partner, so each gate of the final
    netlist on its clock path is matched with the reference's gate that
    clocks the same registers."""
    scan_groups = scan.gated_registers(scan.registers(), gates)
    reference_groups = reference.gated_registers(reference.registers(), gates)
    by_registers = {frozenset(registers): gate for gate, registers in reference_groups.items()}
    clocks = {}
    for name in spares:
        path, port = scan.clock_path(scan.instances[name][1]["CLK"][0], gates)
        if port not in CLOCKS:
            raise SystemExit(f"CAPTURE FAIL: spare flop {name} is clocked from {port}")
        matched = []
        for gate in path:
            registers = frozenset(scan_groups[gate] - set(spares))
            if not registers or registers not in by_registers:
                raise SystemExit(f"CAPTURE FAIL: the clock gate of spare flop {name} has no partner in the reference")
            matched.append(by_registers[registers])
        clocks[name] = (port, matched)
    return clocks


def state_names(work):
    """The reg that holds each flop's state in the cell models (Q = IQ)."""
    names = {}
    for match in MODULE.finditer(gate_sim.cell_models(work).read_text()):
        state = re.search(r"assign\s+Q\s*=\s*(\w+)\s*;", match[3])
        if state and REGISTER.match(match[1]):
            names[match[1]] = state[1]
    return names


def trace_chains(netlist, report):
    """Each chain's registers from scan_in to scan_out, with the inversion
    counted from scan_in to each register and from the last one to scan_out."""
    rows = sorted((line.split("\t") for line in Path(report).read_text().splitlines() if line.strip()),
                  key=lambda row: int(row[0]))
    if [int(row[0]) for row in rows] != list(range(len(rows))):
        raise SystemExit(f"CAPTURE FAIL: {report} does not number its chains from 0")
    chains = []
    for row in rows:
        index, clock, length = int(row[0]), row[1], int(row[2])
        first, last = (field.replace("\\", "").strip() for field in row[3:5])
        driver, _, out_inverted = netlist.through_buffers(f"scan_out[{index}]")
        registers = []
        inversions = []
        while driver:
            name = driver[0]
            cell, pins = netlist.instances[name]
            if not REGISTER.match(cell) or driver[1] != "Q":
                raise SystemExit(f"CAPTURE FAIL: chain {index} runs through {cell} {name}")
            registers.append(name)
            if len(registers) > length:
                raise SystemExit(f"CAPTURE FAIL: chain {index} is longer than the {length} registers of the chain report")
            driver, net, inverted = netlist.through_buffers(pins["SCD"][0])
            inversions.append(inverted)
            if driver is None:
                if net != f"scan_in[{index}]":
                    raise SystemExit(f"CAPTURE FAIL: chain {index} starts at {net}, not scan_in[{index}]")
                break
        registers.reverse()
        inversions.reverse()
        if len(registers) != length or registers[0] != first or registers[-1] != last:
            raise SystemExit(f"CAPTURE FAIL: chain {index} traced as {len(registers)} registers from "
                             f"{registers[0] if registers else '-'} to {registers[-1] if registers else '-'}, "
                             f"the chain report gives {length} from {first} to {last}")
        cumulative = []
        parity = 0
        for inverted in inversions:
            parity ^= inverted
            cumulative.append(parity)
        chains.append({"index": index, "clock": clock, "registers": registers,
                       "inverted": cumulative, "out_inverted": out_inverted})
    return chains


def group_name(register):
    """RTL register of a bit: u_lane_0.read_word[3]$_DFF_P_ gives u_lane_0.read_word."""
    return re.sub(r"(\[\d+\])+$", "", register.split("$")[0])


def hierarchical(scope, instance, state):
    if re.fullmatch(r"[A-Za-z_]\w*", instance):
        return f"{scope}.{instance}.{state}"
    return f"{scope}.\\{instance} .{state}"


BENCH = """`timescale 1ns/1ps
module capture_tb;
  localparam int CHAINS = {chains};
  localparam int SHIFTS = {shifts};
  localparam int PATTERNS = {patterns};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit OUT_INVERTED [CHAINS] = '{{{out_inverted}}};
  localparam string CLOCK_NAME [2] = '{{"clk", "ring_clk"}};
  localparam int CHAIN_CLOCK [CHAINS] = '{{{chain_clocks}}};

  // register kinds: compared with the reference, SRAM read register, spare flop
  localparam byte COMPARED = 0;
  localparam byte MASKED = 1;
  localparam byte SPARE = 2;

{declarations}
  logic reference_clk = 1'b0;
  logic reference_ring_clk = 1'b0;

{instance}

{reference_instance}

  byte kind [CHAINS][SHIFTS];
  logic inverted [CHAINS][SHIFTS];
  logic tied [CHAINS][SHIFTS];
  int spare_clock [CHAINS][SHIFTS];
  logic spare_clocked [CHAINS][SHIFTS];
  string register_name [CHAINS][SHIFTS];

  logic [CHAINS-1:0] stream [SHIFTS];
  logic loaded [CHAINS][SHIFTS];
  logic held [CHAINS][SHIFTS];
  logic expected [CHAINS][SHIFTS];
  logic captured_from [CHAINS][SHIFTS];

  int compared [2] = '{{0, 0}};
  int compared_pulsed [2] = '{{0, 0}};
  int compared_spare [2] = '{{0, 0}};
  int spare_pulsed [2] = '{{0, 0}};
  int changed [2] = '{{0, 0}};
  int masked [2] = '{{0, 0}};
  int mismatches [2] = '{{0, 0}};
  int unknowns [2] = '{{0, 0}};
  int patterns_done [2] = '{{0, 0}};
  int reported = 0;
  string first_miss = "";
  bit failed = 1'b0;

  logic pending = 1'b0;
  int pending_clock;
  int pending_pattern;

  task automatic report_bit(string what, int chain, int position, logic seen);
    string line;
    line = $sformatf("%s %s expected %b, seen %b, %s pattern %0d", what, register_name[chain][position],
                     expected[chain][position], seen, CLOCK_NAME[pending_clock], pending_pattern);
    if (reported < 20)
      $display("%s", line);
    if (reported == 0)
      first_miss = line;
    reported++;
  endtask

  // scan_out shows the register at position LENGTH-1-shift before each shift edge
  task automatic unload_bits(int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position;
      logic seen;
      if (shift >= LENGTH[chain])
        continue;
      position = LENGTH[chain] - 1 - shift;
      seen = scan_out[chain] ^ OUT_INVERTED[chain];
      if (kind[chain][position] == MASKED) begin
        masked[pending_clock]++;
        continue;
      end
      compared[pending_clock]++;
      if (CHAIN_CLOCK[chain] == pending_clock)
        compared_pulsed[pending_clock]++;
      if (kind[chain][position] == SPARE)
        compared_spare[pending_clock]++;
      if (expected[chain][position] !== captured_from[chain][position])
        changed[pending_clock]++;
      if ($isunknown(seen) || $isunknown(expected[chain][position])) begin
        unknowns[pending_clock]++;
        report_bit("unknown", chain, position, seen);
      end else if (seen !== expected[chain][position]) begin
        mismatches[pending_clock]++;
        report_bit("mismatch", chain, position, seen);
      end
    end
  endtask

  task automatic shift_all();
    for (int shift = 0; shift < SHIFTS; shift++) begin
      #10;
      if (pending)
        unload_bits(shift);
      scan_in = stream[shift];
      #10;
      clk = 1'b1;
      ring_clk = 1'b1;
      #20;
      clk = 1'b0;
      ring_clk = 1'b0;
    end
    pending = 1'b0;
  endtask

  task automatic new_load();
    for (int shift = 0; shift < SHIFTS; shift++)
      stream[shift] = CHAINS'($urandom);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < LENGTH[chain]; position++)
        loaded[chain][position] = stream[SHIFTS - 1 - position][chain] ^ inverted[chain][position];
  endtask

  task automatic check_load(int clock, int pattern);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < LENGTH[chain]; position++)
        if (held[chain][position] !== loaded[chain][position]) begin
          $display("CAPTURE FAIL: chain %0d could not be loaded, %s holds %b after shifting in %b, %s pattern %0d",
                   chain, register_name[chain][position], held[chain][position], loaded[chain][position],
                   CLOCK_NAME[clock], pattern);
          $error("load failed");
          $finish;
        end
  endtask

{tasks}

  initial begin
    void'($urandom({seed}));
{tables}
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;

    for (int clock = 0; clock < 2; clock++) begin
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        new_load();
{inputs}
        shift_all();

        // capture: one pulse of one clock in both netlists
        #10;
        scan_en = 1'b0;
        read_scan_state();
        check_load(clock, pattern);
        deposit_reference();
        #10;
        read_spare_clocks();
        if (clock == 0) begin
          clk = 1'b1;
          reference_clk = 1'b1;
        end else begin
          ring_clk = 1'b1;
          reference_ring_clk = 1'b1;
        end
        #20;
        clk = 1'b0;
        ring_clk = 1'b0;
        reference_clk = 1'b0;
        reference_ring_clk = 1'b0;
        #5;
        read_reference();
        for (int chain = 0; chain < CHAINS; chain++)
          for (int position = 0; position < LENGTH[chain]; position++)
            if (kind[chain][position] == SPARE) begin
              if (spare_clock[chain][position] == clock && spare_clocked[chain][position]) begin
                expected[chain][position] = tied[chain][position];
                spare_pulsed[clock]++;
              end else begin
                expected[chain][position] = loaded[chain][position];
              end
            end
        captured_from = loaded;
        pending = 1'b1;
        pending_clock = clock;
        pending_pattern = pattern;
        patterns_done[clock]++;
        #5;
        scan_en = 1'b1;
      end
    end
    new_load();
    shift_all();

    for (int clock = 0; clock < 2; clock++) begin
      $display("%s: %0d patterns, %0d bits compared (%0d in the pulsed clock's chains, %0d changed by the capture, %0d of spare flops, %0d of them clocked), %0d masked (SRAM read registers), %0d mismatches, %0d unknowns",
               CLOCK_NAME[clock], patterns_done[clock], compared[clock], compared_pulsed[clock], changed[clock],
               compared_spare[clock], spare_pulsed[clock], masked[clock], mismatches[clock], unknowns[clock]);
      if (patterns_done[clock] < PATTERNS || compared[clock] == 0 || mismatches[clock] > 0 || unknowns[clock] > 0)
        failed = 1'b1;
    end
    if (!failed)
      $display("CAPTURE PASS: clk %0d patterns, %0d bits compared, %0d masked; ring_clk %0d patterns, %0d bits compared, %0d masked",
               patterns_done[0], compared[0], masked[0], patterns_done[1], compared[1], masked[1]);
    else begin
      $display("CAPTURE FAIL: clk %0d patterns, %0d bits compared, %0d masked, %0d mismatches, %0d unknowns; ring_clk %0d patterns, %0d bits compared, %0d masked, %0d mismatches, %0d unknowns%s",
               patterns_done[0], compared[0], masked[0], mismatches[0], unknowns[0],
               patterns_done[1], compared[1], masked[1], mismatches[1], unknowns[1],
               first_miss == "" ? "" : {{"; first ", first_miss}});
      $error("capture check failed");
    end
    $finish;
  end
endmodule
"""


def reference_instance(module, ports, shared):
    connections = []
    for name, (direction, width) in ports.items():
        if name == "clk":
            signal = "reference_clk"
        elif name == "ring_clk":
            signal = "reference_ring_clk"
        elif name == "scan_en":
            signal = "1'b0"
        elif direction == "output" or name == "scan_in":
            signal = ""
        elif name in shared:
            signal = name
        else:
            raise SystemExit(f"CAPTURE FAIL: the reference has a port {name} that the final netlist lacks")
        connections.append(f"    .{name}({signal})")
    return f"  {module} reference (\n" + ",\n".join(connections) + "\n  );"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=str(FINAL_NETLIST), help="final netlist with the scan chains")
    parser.add_argument("--reference", default=str(REFERENCE_NETLIST), help="netlist before scan insertion")
    parser.add_argument("--chains", default=str(CHAIN_REPORT), help="chain report of the stitch step")
    parser.add_argument("--top", default="noise_mitigation")
    parser.add_argument("--patterns", type=int, default=64, help="patterns for each clock")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=str(gate_sim.PROJECT / "build/capture"))
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.reference, arguments.chains):
        if not Path(path).exists():
            sys.exit(f"CAPTURE FAIL: no file {path}")
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # both netlists
    outputs = cell_outputs(work, [arguments.netlist, arguments.reference])
    scan = Netlist(arguments.netlist, arguments.top, outputs)
    reference_module = arguments.top + "_reference"
    reference_path = work / "reference.v"
    reference_text = re.sub(r"^(\s*module\s+)" + re.escape(arguments.top) + r"\b",
                            r"\g<1>" + reference_module, Path(arguments.reference).read_text(), count=1, flags=re.M)
    reference_path.write_text(reference_text)
    reference = Netlist(reference_path, reference_module, outputs)
    ports = gate_sim.top_ports(arguments.netlist, arguments.top)
    missing = [name for name in CLOCKS + RESETS + SCAN_PORTS if name not in ports]
    if missing:
        sys.exit(f"CAPTURE FAIL: {arguments.netlist} lacks the ports {' '.join(missing)}")
    reference_ports = gate_sim.top_ports(reference_path, reference_module)
    states = state_names(work)
    print(f"netlist {arguments.netlist}")
    print(f"reference {arguments.reference}")

    # registers by instance name
    scan_registers = scan.registers()
    reference_registers = reference.registers()
    scanned = [name for name in reference_registers if "SCE" in reference.instances[name][1]]
    if scanned:
        sys.exit(f"CAPTURE FAIL: the reference has {len(scanned)} scan flops, so it is not the netlist before scan insertion")
    unpartnered = sorted(set(reference_registers) - set(scan_registers))
    spares = {}
    for name in sorted(set(scan_registers) - set(reference_registers)):
        value = scan.constant(scan.instances[name][1]["D"][0])
        if value is None:
            unpartnered.append(name)
        else:
            spares[name] = value
    if unpartnered:
        sys.exit(f"CAPTURE FAIL: {len(unpartnered)} registers without a partner in the other netlist: "
                 + " ".join(unpartnered[:10]))
    gates = gate_latches()
    clocks_of_spares = spare_clocks(scan, reference, spares, gates)
    for name, cell in list(scan_registers.items()) + list(reference_registers.items()):
        if cell not in states:
            sys.exit(f"CAPTURE FAIL: no state reg in the model of {cell} ({name})")

    # chains
    chains = trace_chains(scan, arguments.chains)
    in_chains = {name for chain in chains for name in chain["registers"]}
    outside = sorted(set(scan_registers) - in_chains)
    if outside:
        sys.exit(f"CAPTURE FAIL: {len(outside)} registers in no chain: {' '.join(outside[:10])}")
    if len(in_chains) != sum(len(chain["registers"]) for chain in chains):
        sys.exit("CAPTURE FAIL: a register stands in two chains")
    clocks = sorted({chain["clock"] for chain in chains})
    if clocks != sorted(CLOCKS):
        sys.exit(f"CAPTURE FAIL: chains on clocks {' '.join(clocks)}, expected {' '.join(CLOCKS)}")
    print("chain lengths " + " ".join(str(len(chain["registers"])) for chain in chains))

    # SRAM read registers, from both netlists
    scan_cones = scan.macro_cones(scan_registers)
    reference_cones = reference.macro_cones(reference_registers)
    read_registers = {name for name, macros in scan_cones.items() if macros}
    reference_read = {name for name, macros in reference_cones.items() if macros}
    if read_registers != reference_read:
        print(f"note: {len(read_registers ^ reference_read)} registers reach a macro in one netlist only: "
              + " ".join(sorted(read_registers ^ reference_read)[:10]))
    masked = read_registers | reference_read
    masked -= set(spares)
    groups = Counter(group_name(name) for name in masked)
    by_macro = defaultdict(int)
    for name in masked:
        for macro in scan_cones.get(name, set()) | reference_cones.get(name, set()):
            by_macro[macro] += 1
    print(f"masked, SRAM read registers, which load the data of the last shift edge's access: "
          f"{len(masked)} bits in {len(groups)} registers")
    for group, count in sorted(groups.items()):
        print(f"  masked {group} {count}")
    for macro, count in sorted(by_macro.items()):
        print(f"  reached from {macro}: {count}")
    print(f"spare flops, compared with their tied data input where their clock pulses, else with the loaded value: "
          f"{len(spares)}")
    for name, value in sorted(spares.items()):
        port, path = clocks_of_spares[name]
        print(f"  spare {name} D tied {value}, clock {port}" + "".join(f" through {gate}" for gate in path))

    # testbench
    chain_count = len(chains)
    shifts = max(len(chain["registers"]) for chain in chains)
    tables = []
    read_scan = []
    deposit = []
    read_reference = []
    read_spares = []
    for chain in chains:
        index = chain["index"]
        for position, name in enumerate(chain["registers"]):
            kind = "SPARE" if name in spares else "MASKED" if name in masked else "COMPARED"
            tables.append(f'    kind[{index}][{position}] = {kind}; inverted[{index}][{position}] = '
                          f'{chain["inverted"][position]}; register_name[{index}][{position}] = "{name}";')
            if name in spares:
                port, path = clocks_of_spares[name]
                tables.append(f"    tied[{index}][{position}] = 1'b{spares[name]}; "
                              f"spare_clock[{index}][{position}] = {CLOCKS.index(port)};")
                enables = [hierarchical("reference", gate, gates[reference.instances[gate][0]]) for gate in path]
                enable = " & ".join(enables) or "1'b1"
                read_spares.append(f"    spare_clocked[{index}][{position}] = {enable};")
            read_scan.append(f"    held[{index}][{position}] = {hierarchical('dut', name, states[scan_registers[name]])};")
            if name in reference_registers:
                state = hierarchical("reference", name, states[reference_registers[name]])
                deposit.append(f"    {state} = loaded[{index}][{position}];")
                read_reference.append(f"    expected[{index}][{position}] = {state};")
    tasks = "\n".join([
        "  task automatic read_scan_state();", *read_scan, "  endtask", "",
        "  // deposited while the clocks are low, so that the clock gates' latches follow",
        "  task automatic deposit_reference();", *deposit, "  endtask", "",
        "  task automatic read_reference();", *read_reference, "  endtask", "",
        "  // a spare flop behind a clock gate takes its tied input only when the gate is open",
        "  task automatic read_spare_clocks();", *read_spares, "  endtask",
    ])
    functional = [name for name, (direction, _) in ports.items()
                  if direction == "input" and name not in CLOCKS + RESETS + SCAN_PORTS]
    inputs = "\n".join(f"        {name} = {width}'($urandom);" for name, (_, width) in ports.items() if name in functional)
    print("functional inputs " + " ".join(functional))

    bench = work / "capture_tb.sv"
    bench.write_text(BENCH.format(
        chains=chain_count,
        shifts=shifts,
        patterns=arguments.patterns,
        lengths=", ".join(str(len(chain["registers"])) for chain in chains),
        out_inverted=", ".join(str(chain["out_inverted"]) for chain in chains),
        chain_clocks=", ".join(str(CLOCKS.index(chain["clock"])) for chain in chains),
        declarations=gate_sim.port_declarations(ports),
        instance=gate_sim.instance(arguments.top, ports),
        reference_instance=reference_instance(reference_module, reference_ports, ports),
        tasks=tasks,
        tables="\n".join(tables),
        inputs=inputs,
        seed=arguments.seed,
    ))

    status = gate_sim.simulate(work, arguments.netlist, bench, "capture_tb", references=[reference_path])
    if status != 0:
        print(f"the simulator ended with status {status}")
    sys.exit(0 if status == 0 else 1)


if __name__ == "__main__":
    main()
