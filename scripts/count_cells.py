#!/usr/bin/env python3
"""Cell counts of a flat gate netlist: all, without buffers and ties, and by unit."""
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w.$\[\]]+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout", "endmodule", "reg"}


def unit_of(name):
    name = name.lstrip("\\")
    match = re.match(r"(u_[a-z_]+?)(?:_\d+)?[./]", name)
    return match.group(1) if match else "(top or unnamed)"


def main(path):
    text = open(path).read()
    cells = Counter()
    units = Counter()
    registers = Counter()
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        cells[master] += 1
        if re.match(r"sg13g2_(s?df|dl)", master):
            registers[unit_of(name)] += 1
    total = sum(cells.values())
    macros = sum(count for master, count in cells.items() if master.startswith("RM_IHPSG13"))
    buffers = sum(count for master, count in cells.items() if re.match(r"sg13g2_(buf|inv)_", master))
    ties = sum(count for master, count in cells.items() if re.match(r"sg13g2_tie", master))
    flops = sum(registers.values())
    print(f"cells {total}")
    print(f"cells without buffers, inverters and ties {total - buffers - ties}")
    print(f"buffers and inverters {buffers}")
    print(f"ties {ties}")
    print(f"registers {flops}")
    print(f"macros {macros}")
    print("registers by unit (gates of a flat netlist carry no unit name):")
    for unit, count in sorted(registers.items()):
        print(f"  {unit} {count}")


if __name__ == "__main__":
    main(sys.argv[1])
