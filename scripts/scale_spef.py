#!/usr/bin/env python3
"""Writes a copy of a SPEF file with every capacitance, ground and
coupling, multiplied by one factor and the resistances kept."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float)
    arguments = parser.parse_args()

    section = None
    nets = 0
    capacitors = 0
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        for line in source:
            fields = line.split()
            if fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
                section = fields[0]
                if section == "*D_NET":
                    if len(fields) != 3:
                        sys.exit(f"unexpected net line: {line.rstrip()}")
                    fields[2] = f"{float(fields[2]) * arguments.factor:.6g}"
                    line = " ".join(fields) + "\n"
                    nets += 1
            elif section == "*CAP" and fields:
                if len(fields) not in (3, 4):
                    sys.exit(f"unexpected capacitor line: {line.rstrip()}")
                fields[-1] = f"{float(fields[-1]) * arguments.factor:.6g}"
                line = " ".join(fields) + "\n"
                capacitors += 1
            target.write(line)
    if not nets or not capacitors:
        sys.exit(f"no nets or capacitors scaled in {arguments.source}")
    print(f"{nets} nets, {capacitors} capacitors scaled by {arguments.factor}")


if __name__ == "__main__":
    main()
