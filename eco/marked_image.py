#!/usr/bin/env python3
# ============================================================================
# marked_image.py  Layout picture with the ECO's cells marked
# ============================================================================

import argparse
import struct
import sys
import zlib
from pathlib import Path

import numpy

BACKGROUND = (0, 0, 0)
CELL = (70, 70, 70)
MACRO = (150, 190, 120)
MARK = (255, 40, 40)
DIE = (200, 200, 200)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                           chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes", help="cell boxes written by image.tcl")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--pixel", type=float, default=100.0, help="database units a pixel")
    parser.add_argument("--mark", type=int, default=6, help="half width of a mark in pixels")
    arguments = parser.parse_args()

    lines = Path(arguments.boxes).read_text().split("\n")
    kind, *die = lines[0].split()
    if kind != "die":
        sys.exit(f"{arguments.boxes}: first line is not the die")
    x0, y0, x1, y1 = map(int, die)
    width = int((x1 - x0) / arguments.pixel) + 1
    height = int((y1 - y0) / arguments.pixel) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = DIE

    def pixels(box):
        left, bottom, right, top = box
        return (int((left - x0) / arguments.pixel), height - 1 - int((top - y0) / arguments.pixel),
                int((right - x0) / arguments.pixel) + 1, height - int((bottom - y0) / arguments.pixel))

    marks = []
    for line in lines[1:]:
        if not line.strip():
            continue
        kind, *box = line.split()
        left, top, right, bottom = pixels(tuple(map(int, box)))
        if kind == "eco":
            marks.append(((left + right) // 2, (top + bottom) // 2))
        else:
            image[top:bottom, left:right] = MACRO if kind == "macro" else CELL
    if not marks:
        sys.exit(f"{arguments.boxes}: no cell of the ECO")

    # Marks go on last, so that no cell hides them
    size = arguments.mark
    for x, y in marks:
        image[max(y - size, 0):y + size + 1, max(x - size, 0):x + size + 1] = MARK
    write_png(arguments.picture, image)
    print(f"MARKED_IMAGE {len(marks)} cells of the ECO marked in {arguments.picture}")


if __name__ == "__main__":
    main()
