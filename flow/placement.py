#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 netlist as a small PNG."""

import json
import re
import struct
import sys
import zlib
from pathlib import Path

SCALE = 4
BEL = re.compile(r"^X(\d+)/Y(\d+)/")

# Cell colours by unit (first matching name prefix), RGB. Block RAMs and
# multipliers are drawn at full strength, logic tiles by how full they are.
UNITS = [
    ("core.rx.", "receiver", (150, 150, 150)),
    ("io.rx", "receiver", (150, 150, 150)),
    ("core.walk.", "walker", (200, 160, 40)),
    ("core.transform.", "IDFT", (60, 100, 210)),
    ("core.merge.", "bypass", (150, 60, 190)),
    ("core.demapper.", "demapper", (40, 160, 70)),
    ("core.store.", "store", (210, 60, 60)),
    ("core.tx.", "transmitter", (30, 170, 180)),
    ("io.tx", "transmitter", (30, 170, 180)),
    ("core.ctrl.", "control", (120, 80, 40)),
]
OTHER = (90, 90, 90)
HARD = {"DP16KD", "MULT18X18D", "ALU54B"}
BACKGROUND = (245, 245, 245)


def colour_of(name):
    for prefix, _, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        print("usage: placement.py ROUTED_JSON OUTPUT_PNG", file=sys.stderr)
        return 1
    design = json.loads(Path(sys.argv[1]).read_text())
    module = next(iter(design["modules"].values()))

    # Tile occupancy by kind, the densest kind wins each tile
    tiles = {}
    hard = set()
    for name, cell in module["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        x, y = int(match[1]), int(match[2])
        colour = colour_of(name)
        counts = tiles.setdefault((x, y), {})
        counts[colour] = counts.get(colour, 0) + 1
        if cell["type"] in HARD:
            hard.add((x, y))
    if not tiles:
        print("placement: no placed cells found", file=sys.stderr)
        return 1

    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = bytearray(BACKGROUND * (width * height))
    for (x, y), counts in tiles.items():
        colour = max(counts, key=counts.get)
        fill = 1.0 if (x, y) in hard else min(1.0, 0.25 + 0.6 * sum(counts.values()) / 16.0)
        shade = tuple(int(BACKGROUND[i] + (colour[i] - BACKGROUND[i]) * fill) for i in range(3))
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(shade)
    write_png(Path(sys.argv[2]), width, height, pixels)
    legend = ", ".join(dict.fromkeys(f"{label} {colour}" for _, label, colour in UNITS))
    print(f"placement: {sys.argv[2]} ({width}x{height}, {len(tiles)} tiles); colours: {legend}, other {OTHER}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
