#!/usr/bin/env python3
"""Takes the reset off one register of a gate-level netlist, in place, by
tying its reset input inactive."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("register", help="RTL name of the register, such as u_engine.rmd_req")
    arguments = parser.parse_args()

    path = Path(arguments.netlist)
    text = path.read_text()
    name = re.escape(arguments.register)
    instance = re.compile(r"^\s*\w+\s+\\" + name + r"(\$\S*)?\s+\((.*?)\);", re.M | re.S)
    found = list(instance.finditer(text))
    if len(found) != 1:
        sys.exit(f"{path}: {len(found)} registers named {arguments.register}")
    match = found[0]
    body, count = re.subn(r"\.RESET_B\(\s*[^()]*?\s*\)", ".RESET_B(1'b1)", match[2])
    if count != 1:
        sys.exit(f"{path}: {arguments.register} has no reset input")
    path.write_text(text[:match.start(2)] + body + text[match.end(2):])
    print(f"{arguments.register}: reset tied inactive")


if __name__ == "__main__":
    main()
