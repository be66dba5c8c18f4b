#!/usr/bin/env python3
"""Cuts the functional input of one register of a gate-level netlist, in
place, by tying its data pin D to a constant. The scan input stays, so the
chain still shifts."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("register", help="RTL name of the register, such as u_sample_input.stall_en_input")
    parser.add_argument("value", type=int, choices=(0, 1))
    arguments = parser.parse_args()

    path = Path(arguments.netlist)
    text = path.read_text()
    name = re.escape(arguments.register)
    instance = re.compile(r"^\s*\w+\s+\\" + name + r"(\$\S*)?\s+\((.*?)\);", re.M | re.S)
    found = list(instance.finditer(text))
    if len(found) != 1:
        sys.exit(f"{path}: {len(found)} registers named {arguments.register}")
    match = found[0]
    body, count = re.subn(r"\.D\(\s*[^()]*?\s*\)", f".D(1'b{arguments.value})", match[2])
    if count != 1:
        sys.exit(f"{path}: {arguments.register} has no data input D")
    path.write_text(text[:match.start(2)] + body + text[match.end(2):])
    print(f"{arguments.register}: data input tied to {arguments.value}")


if __name__ == "__main__":
    main()
