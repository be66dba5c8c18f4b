#!/usr/bin/env python3
"""Draws the block's boundary in the hand-off GDS as the L, so that it
leaves the notch to the FFT block; the flow draws the whole rectangle."""

import sys

import klayout.db as db

NOTCH_WIDTH = 0.4
NOTCH_HEIGHT = 0.5
BOUNDARY = (189, 4)


def main(source, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    shapes = top.shapes(layout.layer(*BOUNDARY))
    found = list(shapes.each())
    if len(found) != 1 or not found[0].is_box():
        sys.exit(f"shape_gds: expected one boundary rectangle on {BOUNDARY}, found {len(found)} shapes")
    outline = found[0].bbox()

    # notch corner on the database grid
    notch_x = outline.left + round((1.0 - NOTCH_WIDTH) * outline.width())
    notch_y = outline.bottom + round((1.0 - NOTCH_HEIGHT) * outline.height())
    corners = [
        (outline.left, outline.bottom),
        (outline.right, outline.bottom),
        (outline.right, notch_y),
        (notch_x, notch_y),
        (notch_x, outline.top),
        (outline.left, outline.top),
    ]
    shapes.clear()
    shapes.insert(db.Polygon([db.Point(x, y) for x, y in corners]))
    layout.write(target)
    print("boundary drawn as the L: " + ", ".join(f"({x * layout.dbu:.2f}, {y * layout.dbu:.2f})" for x, y in corners))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
