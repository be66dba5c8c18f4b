#!/usr/bin/env python3
"""Holds the testbench's throughput and latency figures to the goals of the
limits file. The figures come from a sign-off run's report.json or from the
FIGURE lines of a testbench log; every figure must be there."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
LIMITS = PROJECT / "signoff/noise_mitigation.limits.toml"
NAMES = ["symbol_cycles", "sample_latency", "tone_latency"]
FIGURE_LINE = re.compile(r"FIGURE\s+(\w+)\s+(-?\d+(?:\.\d+)?)")


def from_report(path):
    report = json.loads(path.read_text())
    status = report.get("checks", {}).get("bench", {}).get("status")
    if status != "pass":
        sys.exit(f"{path}: the bench check is {status or 'not in the report'}, so its figures do not count")
    figures = report.get("figures", {})
    values = {}
    for name in NAMES:
        keys = [f"bench_{name}", f"bench_min_{name}", f"bench_max_{name}"]
        found = [float(figures[key]) for key in keys if key in figures]
        if found:
            values[name] = found
    return values


def from_log(path):
    values = {}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE_LINE.fullmatch(line.strip())
        if not match:
            sys.exit(f"{path}:{number}: unreadable figure line: {line.strip()}")
        values.setdefault(match[1], []).append(float(match[2]))
    return values


def goals():
    bounds = {}
    for goal in tomllib.loads(LIMITS.read_text()).get("goal", []):
        name = goal.get("figure", "").removeprefix("bench_")
        if name in NAMES:
            bounds[name] = (goal.get("min"), goal.get("max"))
    missing = [name for name in NAMES if name not in bounds]
    if missing:
        sys.exit(f"{LIMITS}: no goal for {', '.join(missing)}")
    return bounds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="report.json of a sign-off run, or a testbench log")
    arguments = parser.parse_args()

    source = Path(arguments.source)
    if not source.is_file():
        sys.exit(f"no file {source}")
    values = from_report(source) if source.suffix == ".json" else from_log(source)
    bounds = goals()

    failures = []
    shown = []
    for name in NAMES:
        low, high = bounds[name]
        if name not in values:
            print(f"{name}: no figure in {source}")
            failures.append(f"no {name}")
            continue
        seen = sorted(set(values[name]))
        wrong = [value for value in seen if (low is not None and value < low) or (high is not None and value > high)]
        text = f"{seen[0]:g}" if len(seen) == 1 else f"{seen[0]:g} to {seen[-1]:g}"
        print(f"{name}: {text}, goal {low if low is not None else '-'} to {high if high is not None else '-'}"
              + (f", FAIL at {', '.join(f'{value:g}' for value in wrong)}" if wrong else ""))
        if wrong:
            failures.append(f"{name} {text}")
        shown.append(f"{name.replace('_', ' ')} {text}")

    if failures:
        print(f"BENCH FIGURES FAIL: {', '.join(failures)}")
        sys.exit(1)
    print(f"BENCH FIGURES PASS: {', '.join(shown)}")


if __name__ == "__main__":
    main()
