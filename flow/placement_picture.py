#!/usr/bin/env python3
"""Draw a placed or routed nextpnr-ecp5 netlist (--write JSON) as a small PNG,
one pixel block per tile, coloured by floorplan region."""

import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from regions import CORE_BOX, REGIONS, inside_xy, region_of_cell  # noqa: E402

WIDTH, HEIGHT = 127, 96
COLOURS = {
    "ports_left": (31, 119, 180),
    "ports_right": (44, 160, 44),
    "sram": (214, 39, 40),
    "host": (148, 103, 189),
    "core": (255, 127, 14),
    None: (90, 90, 90),
}
BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()
    design = json.loads(Path(args.netlist).read_text())
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    counts = {}
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL.match(bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        region = region_of_cell(name)
        tile = counts.setdefault((x, y), {})
        tile[region] = tile.get(region, 0) + 1
    if not counts:
        print("placement_picture: no placed cells in the netlist", file=sys.stderr)
        return 1
    scale = args.scale
    width, height = WIDTH * scale, HEIGHT * scale
    pixels = bytearray([255]) * (width * height * 3)
    for y in range(HEIGHT):
        for x in range(WIDTH):
            if (x, y) in counts:
                region = max(counts[(x, y)].items(), key=lambda item: item[1])[0]
                colour = COLOURS[region]
            elif any(inside_xy(x, y, r) for r in REGIONS.values()) or inside_xy(x, y, [CORE_BOX]):
                colour = (235, 235, 235)
            else:
                continue
            for dy in range(scale):
                start = ((y * scale + dy) * width + x * scale) * 3
                pixels[start:start + 3 * scale] = bytes(colour) * scale
    write_png(Path(args.png), pixels, width, height)
    return 0


if __name__ == "__main__":
    sys.exit(main())
