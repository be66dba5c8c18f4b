#!/usr/bin/env python3
"""Takes clock pins off their nets in a DEF file, in place, as a register
that the clock tree left out would show."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("pattern", help="instance name; * and ? match any text, brackets stand for themselves")
    parser.add_argument("--pin", default="CLK")
    parser.add_argument("--count", type=int, default=1)
    arguments = parser.parse_args()

    path = Path(arguments.def_file)
    text = path.read_text()
    pattern = re.compile(fnmatch.translate(arguments.pattern.replace("[", "[[]")))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)

    # connections ( INSTANCE PIN ) in the NETS section only
    connection = re.compile(r"\( (\S+) " + re.escape(arguments.pin) + r" \)")
    detached = []

    def detach(match):
        name = match.group(1).replace("\\", "")
        if len(detached) < arguments.count and pattern.fullmatch(name):
            detached.append(name)
            return ""
        return match.group(0)

    nets = connection.sub(detach, text[start:end])
    if not detached:
        sys.exit(f"no {arguments.pin} connection of an instance matching {arguments.pattern}")
    path.write_text(text[:start] + nets + text[end:])
    for name in detached:
        print(f"detached {name}/{arguments.pin}")


if __name__ == "__main__":
    main()
