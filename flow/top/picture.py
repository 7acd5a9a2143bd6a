#!/usr/bin/env python3
"""Picture of a placed top from the outline dump of report.tcl: picture.py OUTLINES.tsv PICTURE.png [WIDTH]."""
import struct
import sys
import zlib

source, target = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

colours = {
    "die": (0, 0, 0),
    "lane": (70, 110, 190),
    "bank": (60, 150, 90),
    "blockage": (215, 215, 215),
    "region": (240, 170, 60),
    "cell": (200, 40, 40),
    "pin": (0, 0, 0),
}
shapes = []
with open(source) as lines:
    for line in lines:
        kind, *box = line.split()
        shapes.append((kind, [float(value) for value in box]))
die = next(box for kind, box in shapes if kind == "die")
scale = width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

def paint(box, colour, frame_only=False):
    x1, y1, x2, y2 = (int(round((value - origin) * scale)) for value, origin in zip(box, (die[0], die[1]) * 2))
    x1, x2 = max(0, min(x1, width - 1)), max(0, min(max(x2, x1 + 1), width))
    y1, y2 = max(0, min(y1, height - 1)), max(0, min(max(y2, y1 + 1), height))
    for y in range(y1, y2):
        row = pixels[height - 1 - y]
        for x in range(x1, x2):
            if not frame_only or y in (y1, y2 - 1) or x in (x1, x2 - 1):
                row[3 * x:3 * x + 3] = bytes(colour)

# Blockages and regions under the macros, cells and pins on top
for layer in ("blockage", "region", "lane", "bank", "cell", "pin", "die"):
    for kind, box in shapes:
        if kind == layer:
            paint(box, colours[kind], frame_only=kind in ("die", "region"))

def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xffffffff)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(target, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
