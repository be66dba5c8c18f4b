#!/usr/bin/env python3
"""Cuts one scan chain of a gate-level netlist, in place: the scan data
input of the flop halfway along the chain is tied low."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain report of the stitch step")
    parser.add_argument("chain", type=int)
    arguments = parser.parse_args()

    path = Path(arguments.netlist)
    text = path.read_text()
    row = next((line.split("\t") for line in Path(arguments.chains).read_text().splitlines()
                if line.split("\t")[0] == str(arguments.chain)), None)
    if row is None:
        sys.exit(f"no chain {arguments.chain} in {arguments.chains}")
    length = int(row[2])
    last = row[4].replace("\\", "").strip()

    # drivers by net, and each instance's place in the text
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match[1], match[2].strip().lstrip("\\"), match[3]
        pins = dict(CONNECTION.findall(body))
        instances[name] = (cell, pins, match)
        for pin in ("Q", "X", "Y"):
            if pin in pins:
                drivers[pins[pin]] = name
    if last not in instances:
        sys.exit(f"{path}: no flop {last}")

    # walk back from the chain's end through buffers to the middle flop
    flop = last
    for _ in range(length // 2):
        net = instances[flop][1].get("SCD")
        driver = drivers.get(net)
        while driver and not instances[driver][0].startswith("sg13g2_sdf"):
            driver = drivers.get(instances[driver][1].get("A"))
        if driver is None:
            sys.exit(f"{path}: the chain stops at {flop}")
        flop = driver

    cell, pins, match = instances[flop]
    body = re.sub(r"\.SCD\(\s*[^()]*?\s*\)", ".SCD(1'b0)", match[3], count=1)
    path.write_text(text[:match.start(3)] + body + text[match.end(3):])
    print(f"chain {arguments.chain}: scan data of {flop} ({length // 2} flops from the end) tied low")


if __name__ == "__main__":
    main()
