#!/usr/bin/env python3
"""Picture of a level's outline with its spare groups marked."""

import argparse
import csv
import struct
import sys
import zlib
from collections import defaultdict

from check_floorplan import Def, placed_box, read_lef_sizes

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
GREY = (190, 190, 190)
RED = (220, 30, 30)
BLUE = (30, 60, 220)
GREEN = (20, 160, 40)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def box_filler(pixels, width, height, x0, y0, scale):
    """A function that fills a box given in um with a colour"""
    def fill(box, colour):
        left = max(0, int((box[0] - x0) * scale))
        right = min(width - 1, int((box[2] - x0) * scale))
        bottom = max(0, int((box[1] - y0) * scale))
        top = min(height - 1, int((box[3] - y0) * scale))
        for y in range(bottom, top + 1):
            row = (height - 1 - y) * width
            for x in range(left, right + 1):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)
    return fill


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("spare_map")
    parser.add_argument("--lef", action="append", default=[], help="LEF files of the blocks and SRAMs")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--used", help="used spares, one a line, marked in green")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read the outline, the blocks and the spare groups
    layout = Def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    blocks = [c for c in layout.components if sizes.get("class:" + c["master"]) == "BLOCK"]
    if not blocks:
        print("spare_picture: FAIL, no blocks found with the given LEF files")
        return 1
    used = set()
    if args.used:
        used = {line.split("#")[0].strip() for line in open(args.used)} - {""}
    groups = defaultdict(list)
    taken = set()
    with open(args.spare_map) as handle:
        for row in csv.DictReader(handle):
            groups[row["group"]].append((float(row["x_um"]), float(row["y_um"])))
            if row["instance"] in used:
                taken.add(row["group"])
    if not groups:
        print("spare_picture: FAIL, no spares in %s" % args.spare_map)
        return 1
    print("spare_picture: %d blocks, %d spare groups" % (len(blocks), len(groups)))

    # Draw outline, blocks and a mark at each group's centre
    x0, y0, x1, y1 = layout.die
    scale = (args.width - 1) / (x1 - x0)
    width = args.width
    height = int((y1 - y0) * scale) + 1
    pixels = bytearray(WHITE * (width * height))
    fill = box_filler(pixels, width, height, x0, y0, scale)

    for block in blocks:
        fill(placed_box(block, sizes), GREY)
    for edge in ((x0, y0, x1, y0), (x0, y1, x1, y1), (x0, y0, x0, y1), (x1, y0, x1, y1)):
        fill(edge, BLACK)
    mark = 3 / scale
    for name, places in groups.items():
        cx = sum(p[0] for p in places) / len(places)
        cy = sum(p[1] for p in places) / len(places)
        fill((cx - mark, cy - mark, cx + mark, cy + mark), BLUE if name.startswith("version") else RED)
        if name in taken:
            for ring in range(2, 5):
                pad = (3 + 2 * ring) / scale
                for edge in ((cx - pad, cy - pad, cx + pad, cy - pad), (cx - pad, cy + pad, cx + pad, cy + pad),
                             (cx - pad, cy - pad, cx - pad, cy + pad), (cx + pad, cy - pad, cx + pad, cy + pad)):
                    fill(edge, GREEN)
    write_png(args.output, pixels, width, height)
    print("spare_picture: written to %s (%d x %d)" % (args.output, width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
