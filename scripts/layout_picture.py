#!/usr/bin/env python3
"""Turns the layout viewer's PPM into an indexed PNG small enough for the README."""
import struct
import sys
import zlib

import numpy as np

COLORS = 256


def read_ppm(path):
    data = open(path, "rb").read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    position += 1
    if fields[0] != b"P6" or int(fields[3]) != 255:
        raise SystemExit(f"{path}: not an 8-bit binary PPM")
    width, height = int(fields[1]), int(fields[2])
    pixels = np.frombuffer(data, dtype=np.uint8, count=width * height * 3, offset=position)
    return pixels.reshape(height, width, 3)


# The most frequent colors form the palette and every other pixel takes the
# nearest of them. Routing drawn over cells blends into thousands of shades,
# which a full-color PNG of the block cannot compress below about 900 KB.
def quantize(image):
    flat = image.reshape(-1, 3).astype(np.int32)
    keys = (flat[:, 0] << 16) | (flat[:, 1] << 8) | flat[:, 2]
    values, inverse, counts = np.unique(keys, return_inverse=True, return_counts=True)
    palette_keys = values[np.argsort(counts)[::-1][:COLORS]]
    palette = np.stack([(palette_keys >> 16) & 255, (palette_keys >> 8) & 255, palette_keys & 255], axis=1)
    unique_colors = np.stack([(values >> 16) & 255, (values >> 8) & 255, values & 255], axis=1)
    nearest = np.empty(len(values), dtype=np.uint8)
    for start in range(0, len(values), 4096):
        block = unique_colors[start:start + 4096, None, :] - palette[None, :, :]
        nearest[start:start + 4096] = np.argmin((block * block).sum(axis=2), axis=1)
    return nearest[inverse.reshape(-1)].reshape(image.shape[:2]), palette.astype(np.uint8)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def write_png(path, indices, palette):
    height, width = indices.shape
    rows = np.hstack([np.zeros((height, 1), dtype=np.uint8), indices.astype(np.uint8)])
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"PLTE", palette.tobytes()))
        out.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        out.write(chunk(b"IEND", b""))


def main(source, target):
    indices, palette = quantize(read_ppm(source))
    write_png(target, indices, palette)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
