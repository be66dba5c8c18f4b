#!/usr/bin/env python3
"""Share of the registers of each unit behind a clock gate, from the final
netlist, with their power and the clock network's from the workload's power
run of the sign-off command."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
REGISTER = re.compile(r"sg13g2_s?df")
CLOCK_PINS = ("CLK", "A_CLK")
RING_UNIT = "u_config_ring"


def read_netlist(path):
    cells = []
    for match in INSTANCE.finditer(Path(path).read_text()):
        pins = dict(CONNECTION.findall(match.group(3)))
        cells.append((match.group(1), match.group(2).replace("\\", ""), pins))
    return cells


def unit_of(name):
    parts = name.split(".")
    unit = next((part for part in parts[:-1] if part.startswith("u_")), parts[0])
    return re.sub(r"\[.*", "", unit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("power_report", help="report.json of the sign-off run")
    parser.add_argument("instances", help="power by instance of the same run")
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist)
    if not cells:
        sys.exit(f"no cells read from {arguments.netlist}")
    drivers = {}
    for cell, name, pins in cells:
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (cell, name, pins)

    # trace a clock pin back through buffers and inverters
    def behind_gate(net):
        for _ in range(100):
            driver = drivers.get(net)
            if driver is None:
                return False
            cell, name, pins = driver
            if "lgcp" in cell:
                return True
            if not re.match(r"sg13g2_(buf|inv)", cell) or "A" not in pins:
                return False
            net = pins["A"]
        sys.exit(f"clock trace too deep at {net}")

    sinks = {}
    for cell, name, pins in cells:
        if not (REGISTER.match(cell) or cell.startswith("RM_")):
            continue
        clock = next((pins[pin] for pin in CLOCK_PINS if pin in pins), None)
        if clock is None:
            sys.exit(f"no clock pin on {name} ({cell})")
        sinks[name] = (unit_of(name), cell.startswith("RM_"), behind_gate(clock))
    if not sinks:
        sys.exit("no register or SRAM found")

    power = collections.Counter()
    gate_power = 0.0
    rows = 0
    with open(arguments.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            sys.exit(f"unexpected header in {arguments.instances}: {header}")
        total_column = header.index("total_w")
        cell_column = header.index("cell")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            name = fields[0].replace("\\", "")
            rows += 1
            if name in sinks:
                unit, macro, gated = sinks[name]
                if not macro:
                    power[(unit, gated)] += float(fields[total_column])
            elif "lgcp" in fields[cell_column]:
                gate_power += float(fields[total_column])
    if not rows:
        sys.exit(f"no instance read from {arguments.instances}")

    figures = json.load(open(arguments.power_report)).get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw"):
        if key not in figures:
            sys.exit(f"{key} missing from {arguments.power_report}")

    counts = collections.defaultdict(collections.Counter)
    for unit, macro, gated in sinks.values():
        counts[unit][("sram" if macro else "register", gated)] += 1

    print(f"{'unit':<20}{'registers':>10}{'gated':>8}{'share':>8}{'SRAMs gated':>13}"
          f"{'gated mW':>10}{'ungated mW':>12}")
    main_total = main_gated = 0
    for unit in sorted(counts):
        count = counts[unit]
        registers = count[("register", True)] + count[("register", False)]
        gated = count[("register", True)]
        srams = count[("sram", True)] + count[("sram", False)]
        share = 100.0 * gated / registers if registers else 0.0
        sram_text = f"{count[('sram', True)]} of {srams}" if srams else "-"
        print(f"{unit:<20}{registers:>10}{gated:>8}{share:>7.1f}%{sram_text:>13}"
              f"{power[(unit, True)] * 1e3:>10.3f}{power[(unit, False)] * 1e3:>12.3f}")
        if unit != RING_UNIT:
            main_total += registers
            main_gated += gated
    print(f"clk registers behind a clock gate: {main_gated} of {main_total}, "
          f"{100.0 * main_gated / main_total:.1f}%")
    print(f"power {figures['power_mw']:.3f} mW, clock network {figures['clock_power_mw']:.3f} mW, "
          f"sequential {figures['sequential_power_mw']:.3f} mW, clock gates {gate_power * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
