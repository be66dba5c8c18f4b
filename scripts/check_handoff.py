#!/usr/bin/env python3
"""Checks the hand-off views: every file present and non-empty, the L in the abstract, every layer of the block
obstructed over the L inside the edge margin, and each pin on its edge."""
import fnmatch
import sys
from collections import Counter
from pathlib import Path

VIEWS = [
    "noise_mitigation.gds",
    "noise_mitigation.lef",
    "noise_mitigation_slow.lib",
    "noise_mitigation_fast.lib",
    "noise_mitigation.v",
    "noise_mitigation_pg.v",
    "noise_mitigation.spef",
    "noise_mitigation.sdc",
]

# the FFT notch is the northeast 40% of the width by 50% of the height
NOTCH_WIDTH = 0.4
NOTCH_HEIGHT = 0.5

# the block's cells and wires keep this far from the die and notch edges
# (specification, Floorplan), and the layers that the requirements give it
MARGIN_X = 10.08
MARGIN_Y = 7.56
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# Pins stand on the track just inside the outline, up to one track pitch
# (0.42 um on Metal2) from the edge.
EDGE_TOLERANCE = 0.5

SIDES = [
    ("afe_*", "west"), ("mains_zc", "west"), ("clk", "west"), ("rst_n", "west"),
    ("cln_*", "notch vertical"),
    ("tone_*", "notch horizontal"),
    ("*", "south"),
]


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obstruction = False
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "OBS":
            pin = None
            in_obstruction = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obstruction:
                obstructions.setdefault(layer, []).append(rect)
            elif pin:
                pins[pin].append((layer, rect))
    return size, pins, obstructions


def uncovered(rects, box, step=5.0):
    """The first point of a grid over box that no rectangle holds, or None."""
    left, bottom, right, top = box
    near = [r for r in rects if r[0] < right and r[2] > left and r[1] < top and r[3] > bottom]
    near.sort(key=lambda r: (r[2] - r[0]) * (r[3] - r[1]), reverse=True)
    y = bottom + step / 2
    while y < top:
        x = left + step / 2
        while x < right:
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in near):
                return (round(x, 2), round(y, 2))
            x += step
        y += step
    return None


def side_of(rect, width, height, notch_x, notch_y):
    left, bottom, right, top = rect
    if left <= EDGE_TOLERANCE:
        return "west"
    if bottom <= EDGE_TOLERANCE:
        return "south"
    if abs(right - notch_x) <= EDGE_TOLERANCE and bottom >= notch_y - EDGE_TOLERANCE:
        return "notch vertical"
    if abs(top - notch_y) <= EDGE_TOLERANCE and left >= notch_x - EDGE_TOLERANCE:
        return "notch horizontal"
    if top >= height - EDGE_TOLERANCE:
        return "north"
    if right >= width - EDGE_TOLERANCE:
        return "east"
    return "inside"


def main(folder):
    failures = []
    for name in VIEWS:
        path = Path(folder) / name
        size = path.stat().st_size if path.exists() else 0
        print(f"{name:30s} {size:>12,d} bytes")
        if not size:
            failures.append(f"{name} missing or empty")

    lef = Path(folder) / "noise_mitigation.lef"
    if lef.exists():
        (width, height), pins, obstructions = read_lef(lef)
        notch_x = (1.0 - NOTCH_WIDTH) * width
        notch_y = (1.0 - NOTCH_HEIGHT) * height
        notch = (notch_x, notch_y, width, height)
        print(f"outline {width:g} x {height:g} um, notch x >= {notch_x:g}, y >= {notch_y:g}")
        inside = [
            (layer, rect) for layer, rects in obstructions.items() if layer != "OVERLAP" for rect in rects
            if rect[2] > notch_x + EDGE_TOLERANCE and rect[3] > notch_y + EDGE_TOLERANCE
        ]
        for layer, rect in inside[:5]:
            failures.append(f"obstruction on {layer} in the notch at {rect}")
        print(f"{len(inside)} obstructions in the notch, on layers " + ", ".join(sorted(layer for layer in obstructions if layer != "OVERLAP")))
        overlap = sorted(obstructions.get("OVERLAP", []))
        expected_l = sorted([(0.0, 0.0, notch_x, height), (notch_x, 0.0, width, notch_y)])
        if len(overlap) != 2 or any(abs(a - b) > 0.01 for got, want in zip(overlap, expected_l) for a, b in zip(got, want)):
            failures.append(f"OVERLAP is {overlap}, not the L {expected_l}")
        else:
            print("OVERLAP gives the L")

        interior = [
            (MARGIN_X, MARGIN_Y, notch_x - MARGIN_X, height - MARGIN_Y),
            (notch_x - MARGIN_X, MARGIN_Y, width - MARGIN_X, notch_y - MARGIN_Y),
        ]
        for layer in BLOCK_LAYERS:
            holes = [point for box in interior for point in [uncovered(obstructions.get(layer, []), box)] if point]
            if holes:
                failures.append(f"{layer} not obstructed over the L inside the margin, first at {holes[0]}")
            else:
                print(f"{layer} obstructed over the L inside the margin")

        sides = Counter()
        for pin, shapes in sorted(pins.items()):
            if pin in ("VDD", "VSS"):
                continue
            expected = next(side for pattern, side in SIDES if fnmatch.fnmatch(pin, pattern))
            side = side_of(shapes[0][1], width, height, notch_x, notch_y)
            sides[side, shapes[0][0]] += 1
            if side != expected:
                failures.append(f"pin {pin} on {side}, planned {expected}")
        for (side, layer), count in sorted(sides.items()):
            print(f"{count:4d} pins on the {side} edge, {layer}")
        for supply in ("VDD", "VSS"):
            layers = Counter(layer for layer, _ in pins.get(supply, []))
            print(f"{supply}: " + ", ".join(f"{count} {layer} shapes" for layer, count in layers.items()))
            if not layers:
                failures.append(f"no {supply} pin")

    for failure in failures:
        print(f"handoff: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else "build/handoff"))
