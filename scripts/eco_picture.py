#!/usr/bin/env python3
"""Picture of a metal revision: the changed nets' wiring over the cells around them, the used spares filled"""

import argparse
import re
import sys

import eco_def
from check_floorplan import read_lef_sizes
from spare_def import read_def, unescape
from spare_picture import box_filler, write_png

WHITE = (255, 255, 255)
CELL = (225, 225, 225)
EDGE = (170, 170, 170)
USED = (220, 30, 30)
LAYER_COLOURS = {
    "Metal1": (40, 90, 220),
    "Metal2": (20, 150, 60),
    "Metal3": (230, 130, 0),
    "Metal4": (150, 40, 180),
    "Metal5": (0, 160, 170),
}
VIA = (0, 0, 0)


def changed_wiring(path, names, dbu):
    """Segments (layer, x0, y0, x1, y1) and via points of the named nets, in um"""
    text = open(path).read()
    start, end = text.find("\nNETS"), text.find("\nEND NETS")
    segments, vias = [], []
    for entry in re.split(r"\n\s*-\s+", text[start:end])[1:]:
        if unescape(entry.split()[0]) not in names:
            continue
        for statement in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+([^\n]*)", entry):
            layer, rest = statement
            points = [(x / dbu, y / dbu) for x, y in eco_def.element_points(rest)]
            for first, second in zip(points, points[1:]):
                segments.append((layer, *first, *second))
            if re.search(r"\)\s*\w*Via\w*|\)\s+\w+_\w+\s*$", rest) and points:
                vias.append(points[-1])
    return segments, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--changed", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--used", required=True, help="used spares, one a line")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--margin", type=float, default=8.0)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read the layout, the changed nets and the used spares
    dbu, components, nets = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    names = {unescape(line.strip()) for line in open(args.changed) if line.strip()}
    used = {line.split("#")[0].strip() for line in open(args.used)} - {""}
    segments, vias = changed_wiring(args.def_file, names, dbu)
    if not segments or not used:
        print(f"eco_picture: FAIL, {len(segments)} wire segments of {len(names)} changed nets and {len(used)} used spares")
        return 1

    # Window around the wiring and the spares
    xs = [s[1] for s in segments] + [s[3] for s in segments] + [components[name][1] for name in used]
    ys = [s[2] for s in segments] + [s[4] for s in segments] + [components[name][2] for name in used]
    x0, y0 = min(xs) - args.margin, min(ys) - args.margin
    x1, y1 = max(xs) + args.margin, max(ys) + args.margin
    scale = (args.width - 1) / (x1 - x0)
    width, height = args.width, int((y1 - y0) * scale) + 1
    pixels = bytearray(WHITE * (width * height))
    fill = box_filler(pixels, width, height, x0, y0, scale)

    # Cells in the window, the used spares filled, then the wiring by layer
    for name, (master, x, y, orient) in components.items():
        if x is None or master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            continue
        fill((x, y, x + w, y + h), USED if name in used else CELL)
        if name not in used:
            for edge in ((x, y, x + w, y), (x, y + h, x + w, y + h), (x, y, x, y + h), (x + w, y, x + w, y + h)):
                fill(edge, EDGE)
    ring = 3.0
    for name in used:
        master, x, y, orient = components[name]
        w, h = sizes[master]
        for thick in range(3):
            pad = ring + thick / scale
            box = (x - pad, y - pad, x + w + pad, y + h + pad)
            for edge in ((box[0], box[1], box[2], box[1]), (box[0], box[3], box[2], box[3]),
                         (box[0], box[1], box[0], box[3]), (box[2], box[1], box[2], box[3])):
                fill(edge, USED)
    half = 1.2 / scale
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        for seg in segments:
            if seg[0] == layer:
                fill((min(seg[1], seg[3]) - half, min(seg[2], seg[4]) - half,
                      max(seg[1], seg[3]) + half, max(seg[2], seg[4]) + half), LAYER_COLOURS[layer])
    for x, y in vias:
        fill((x - 2 * half, y - 2 * half, x + 2 * half, y + 2 * half), VIA)
    write_png(args.output, pixels, width, height)
    print(f"eco_picture: {args.title} {len(names)} changed nets, {len(segments)} wire segments, {len(used)} used spares, "
          f"window {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um, written to {args.output} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
