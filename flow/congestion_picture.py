#!/usr/bin/env python3
"""Draw one router2 congestion heatmap (--router2-heatmap, by coordinate) as a
small PNG over the floorplan regions, and print the overuse of each region."""

import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from placement_picture import HEIGHT, WIDTH, write_png  # noqa: E402
from regions import CORE_BOX, REGIONS, inside_xy  # noqa: E402


def region_at(x, y):
    for name, rectangles in REGIONS.items():
        if inside_xy(x, y, rectangles):
            return name
    return "core" if inside_xy(x, y, [CORE_BOX]) else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("heatmap")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    # one line per x, one column per y
    overuse = {}
    with open(args.heatmap) as handle:
        for x, row in enumerate(csv.reader(handle)):
            for y, text in enumerate(field for field in row if field.strip()):
                overuse[(x, y)] = int(text)
    if not overuse:
        print(f"congestion_picture: no values in {args.heatmap}", file=sys.stderr)
        return 1

    # totals by region
    totals = {}
    for (x, y), value in overuse.items():
        region = region_at(x, y)
        totals[region] = totals.get(region, 0) + value
    for region, value in sorted(totals.items(), key=lambda item: -item[1]):
        print(f"{region or 'outside'}: {value}")
    print(f"total: {sum(totals.values())}")

    # white for none, then yellow to red; region edges in grey
    peak = max(overuse.values()) or 1
    scale = args.scale
    width, height = WIDTH * scale, HEIGHT * scale
    pixels = bytearray([255]) * (width * height * 3)
    for y in range(HEIGHT):
        for x in range(WIDTH):
            value = overuse.get((x, y), 0)
            if value:
                level = min(1.0, value / peak) ** 0.5
                colour = (255, int(230 * (1 - level)), 0)
            elif region_at(x, y) != region_at(x + 1, y) or region_at(x, y) != region_at(x, y + 1):
                colour = (160, 160, 160)
            else:
                continue
            for dy in range(scale):
                start = ((y * scale + dy) * width + x * scale) * 3
                pixels[start:start + 3 * scale] = bytes(colour) * scale
    write_png(Path(args.png), pixels, width, height)
    return 0


if __name__ == "__main__":
    sys.exit(main())
