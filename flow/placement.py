#!/usr/bin/env python3
# ============================================================================
# placement.py
# Placement picture from the routed nextpnr JSON
# ============================================================================
"""Draws one pixel block per placed cell, coloured by its top-level instance,
and writes a PNG without any plotting package. The legend is printed."""

import json
import re
import struct
import sys
import zlib
from collections import Counter

SCALE = 5
COLOURS = [
    (230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180),
    (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128),
    (220, 190, 255), (170, 110, 40), (128, 0, 0), (128, 128, 0), (0, 0, 128),
]
BACKGROUND = (24, 24, 24)
OTHER = (128, 128, 128)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement.py routed.json picture.png")
    design = json.load(open(sys.argv[1]))
    cells = next(iter(design["modules"].values()))["cells"]

    placed = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
        if not match:
            continue
        group = name.split(".")[0] if "." in name else "top"
        placed.append((int(match.group(1)), int(match.group(2)), group))
    if not placed:
        sys.exit("placement.py: no placed cells")

    groups = [group for group, _ in Counter(g for _, _, g in placed).most_common(len(COLOURS))]
    colour_of = {group: COLOURS[index] for index, group in enumerate(groups)}

    columns = max(x for x, _, _ in placed) + 1
    rows = max(y for _, y, _ in placed) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = bytearray(BACKGROUND * (width * height))
    for x, y, group in placed:
        colour = colour_of.get(group, OTHER)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_png(sys.argv[2], width, height, pixels)

    counts = Counter(g for _, _, g in placed)
    for group in groups:
        print(f"{group:28} rgb{colour_of[group]}  {counts[group]} cells")
    print(f"{'other':28} rgb{OTHER}  {sum(counts.values()) - sum(counts[g] for g in groups)} cells")


if __name__ == "__main__":
    main()
