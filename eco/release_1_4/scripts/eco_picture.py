#!/usr/bin/env python3
"""Draws the wires of a change's nets over a picture of the block's die area.

usage: eco_picture.py PICTURE.ppm LAYOUT.def NETS.txt OUT.png

The picture comes from scripts/eco_picture.tcl, which takes exactly the die
area, dimmed. Nets named eco_* are drawn in yellow, the other listed nets
(existing nets that the change reconnects) in white.
"""
import re
import sys

import numpy as np

from layout_picture import quantize, read_ppm, write_png

NEW = (255, 230, 0)
OLD = (255, 255, 255)


def die_and_routes(path, wanted):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    routes = {}
    for entry in nets.split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match or match.group(1).replace("\\", "") not in wanted:
            continue
        segments = []
        for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = []
            last = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
            segments.extend(zip(points, points[1:]))
        routes[match.group(1).replace("\\", "")] = segments
    return units, die, routes


def draw(image, die, segments, color):
    height, width = image.shape[:2]
    x0, y0, x1, y1 = die
    def pixel(point):
        return ((point[0] - x0) / (x1 - x0) * (width - 1), (y1 - point[1]) / (y1 - y0) * (height - 1))
    for a, b in segments:
        (ax, ay), (bx, by) = pixel(a), pixel(b)
        steps = int(max(abs(bx - ax), abs(by - ay))) + 1
        for t in np.linspace(0.0, 1.0, steps + 1):
            x = int(round(ax + (bx - ax) * t))
            y = int(round(ay + (by - ay) * t))
            image[max(y - 1, 0):y + 2, max(x - 1, 0):x + 2] = color


def main(picture, layout, net_list, target):
    wanted = {line.strip().replace("\\", "") for line in open(net_list) if line.strip()}
    image = (read_ppm(picture).astype(np.float32) * 0.4).astype(np.uint8)
    units, die, routes = die_and_routes(layout, wanted)
    missing = sorted(name for name in wanted if name not in routes and name.startswith("eco_"))
    if missing:
        raise SystemExit(f"no routed wires for {len(missing)} new nets, first {missing[0]}")
    for name, segments in routes.items():
        if not name.startswith("eco_"):
            draw(image, die, segments, OLD)
    for name, segments in routes.items():
        if name.startswith("eco_"):
            draw(image, die, segments, NEW)
    indices, palette = quantize(image)
    write_png(target, indices, palette)
    print(f"{len(routes)} nets drawn, {sum(name.startswith('eco_') for name in routes)} of them new")


if __name__ == "__main__":
    main(*sys.argv[1:5])
