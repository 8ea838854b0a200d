#!/usr/bin/env python3
"""Picture of the global router's overflow over the die, the macros and the pins."""

import argparse
import re
import struct
import sys
import zlib

import numpy

ITEM = re.compile(r"violation type: (\w+) congestion\n\s*srcs:[^\n]*\n\s*comment: capacity:(\d+) usage:(\d+) "
                  r"congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
MACRO = re.compile(r"^\s*- (\S+) (sky130_sram_\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+) ;", re.M)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the SRAM sizes")
    parser.add_argument("--report", required=True, help="congestion report of global routing")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    text = open(args.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    sizes = {}
    for lef in args.lef:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(),
                                              re.S | re.M):
            sizes[name] = (float(width), float(height))

    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)

    def box(x0, y0, x1, y1, colour, fill=False):
        left, right = int(x0 * scale), max(int(x0 * scale) + 1, int(x1 * scale))
        top, bottom = height - int(y1 * scale), height - int(y0 * scale)
        left, right = max(left, 0), min(right, args.width - 1)
        top, bottom = max(top, 0), min(bottom, height - 1)
        if fill:
            image[top:bottom + 1, left:right + 1] = colour
        else:
            image[top:bottom + 1, [left, right]] = colour
            image[[top, bottom], left:right + 1] = colour

    # Macros in grey
    for _, master, x, y, orient in MACRO.findall(text):
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        x, y = int(x) / dbu, int(y) / dbu
        box(x, y, x + width, y + tall, (60, 60, 60), fill=True)
        box(x, y, x + width, y + tall, (150, 150, 150))
    box(*die, (200, 200, 200))

    # Overflowing gcells, from yellow at one track to red at three and more
    items = ITEM.findall(open(args.report).read())
    for kind, capacity, usage, congestion, x0, y0, x1, y1 in items:
        level = min(int(congestion), 3)
        colour = {1: (255, 230, 0), 2: (255, 140, 0), 3: (255, 0, 0)}.get(level, (255, 230, 0))
        # A gcell is under three pixels wide, so each is drawn a little larger.
        pad = 4 / scale
        box(float(x0) - pad, float(y0) - pad, float(x1) + pad, float(y1) + pad, colour, fill=True)
    write_png(args.out, image)
    print(f"{len(items)} overflowing gcell edges drawn in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
