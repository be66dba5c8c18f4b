#!/usr/bin/env python3
"""Gives the block's abstract its L shape: obstructions are clipped to the L,
so that the notch is free on every layer for the block that owns it, each
layer of the block is obstructed over the whole L inside the edge margin, so
that the chip routes over the block on TopMetal2 only, and an OVERLAP layer
gives the L to the chip's placer."""

import sys
from pathlib import Path

# the notch is the northeast 40% of the width by 50% of the height
NOTCH_WIDTH = 0.4
NOTCH_HEIGHT = 0.5

# the block's cells and wires keep this far from the die and notch edges
# (specification, Floorplan); only pins, their wires and the ends of a few
# supply straps lie in the margin, and those keep their own obstructions
MARGIN_X = 10.08
MARGIN_Y = 7.56

# the layers that the requirements give the block
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def clip_to_l(rect, notch_x, notch_y):
    left, bottom, right, top = rect
    pieces = []

    # west part, full height
    if left < notch_x:
        pieces.append((left, bottom, min(right, notch_x), top))

    # south part, under the notch
    if right > notch_x and bottom < notch_y:
        pieces.append((max(left, notch_x), bottom, right, min(top, notch_y)))
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main(path):
    lines = Path(path).read_text().splitlines()
    size = next(line.split() for line in lines if line.split()[:1] == ["SIZE"])
    width, height = float(size[1]), float(size[3])
    notch_x = round((1.0 - NOTCH_WIDTH) * width, 3)
    notch_y = round((1.0 - NOTCH_HEIGHT) * height, 3)

    start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")

    # the L inside the margin, as two rectangles
    interior = [
        (MARGIN_X, MARGIN_Y, notch_x - MARGIN_X, height - MARGIN_Y),
        (notch_x - MARGIN_X, MARGIN_Y, width - MARGIN_X, notch_y - MARGIN_Y),
    ]
    obstructions = ["  OBS"]
    for layer in BLOCK_LAYERS:
        obstructions.append(f"    LAYER {layer} ;")
        for piece in interior:
            obstructions.append("     RECT  " + " ".join(number(value) for value in piece) + " ;")
    kept = dropped = 0
    for line in lines[start + 1:end]:
        words = line.split()
        if words[0] == "LAYER":
            layer_line = line
            layer_written = False
        elif words[0] == "RECT":
            pieces = clip_to_l(tuple(float(value) for value in words[1:5]), notch_x, notch_y)
            if not pieces:
                dropped += 1
                continue
            if not layer_written:
                obstructions.append(layer_line)
                layer_written = True
            for piece in pieces:
                obstructions.append("     RECT  " + " ".join(number(value) for value in piece) + " ;")
                kept += 1
        else:
            sys.exit(f"shape_abstract: unexpected line in OBS: {line.strip()}")

    # the L for the chip's placer
    obstructions.append("    LAYER OVERLAP ;")
    obstructions.append(f"     RECT  0 0 {number(notch_x)} {number(height)} ;")
    obstructions.append(f"     RECT  {number(notch_x)} 0 {number(width)} {number(notch_y)} ;")

    lines[start:end] = obstructions
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"abstract clipped to the L: {kept} obstruction rectangles, {dropped} dropped in the notch, "
          f"and the L inside the margin obstructed on {', '.join(BLOCK_LAYERS)}")


if __name__ == "__main__":
    main(sys.argv[1])
