#!/usr/bin/env python3
"""Multiplies the wire resistance of nets in a SPEF file, in place, as a
late clock leaf or a slow broadcast wire would show after a bad route."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("pattern", help="net name; * and ? match any text, brackets stand for themselves")
    parser.add_argument("factor", type=float)
    parser.add_argument("--count", type=int, help="only the first nets that match, in the file's order")
    arguments = parser.parse_args()

    path = Path(arguments.spef)
    lines = path.read_text().splitlines(keepends=True)
    pattern = re.compile(fnmatch.translate(arguments.pattern.replace("[", "[[]")))

    # name map, with the escapes of the file removed
    names = {}
    start = next((number for number, line in enumerate(lines) if line.startswith("*NAME_MAP")), None)
    for line in lines[start + 1 if start is not None else len(lines):]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[0][1:].isdigit():
            break
        names[fields[0]] = fields[1].replace("\\", "")
    wanted = {index for index, name in names.items() if pattern.fullmatch(name)}

    taken = []
    net = None
    section = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET "):
            index = line.split()[1]
            room = arguments.count is None or len(taken) < arguments.count
            net = index if index in wanted and room else None
            if net:
                taken.append(net)
            section = None
        elif net is None:
            continue
        elif line.startswith("*END"):
            net = None
        elif line.startswith("*"):
            section = line.split()[0]
        elif section == "*RES" and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * arguments.factor:g}"
            lines[number] = " ".join(fields) + "\n"

    if not taken:
        sys.exit(f"{path}: no net with parasitics matches {arguments.pattern}")
    path.write_text("".join(lines))
    for index in taken:
        print(f"{names[index]}: wire resistance times {arguments.factor:g}")


if __name__ == "__main__":
    main()
