#!/usr/bin/env python3
"""Map of static IR drop over a level's die, as a PNG."""

import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib

import numpy

COLUMNS = ("Instance", "X location", "Y location", "Voltage")

# Glyphs of 5 by 7 pixels, one byte a column, lowest bit on top
FONT = {
    " ": "0000000000", "%": "2313086462", "(": "001c224100", ")": "0041221c00", ",": "0050300000",
    "-": "0808080808", ".": "0060600000", "/": "2010080402", ":": "0036360000", "=": "1414141414",
    "_": "4040404040",
    "0": "3e5149453e", "1": "00427f4000", "2": "4261514946", "3": "2141454b31", "4": "1814127f10",
    "5": "2745454539", "6": "3c4a494930", "7": "0171090503", "8": "3649494936", "9": "064949291e",
    "A": "7c1211127c", "B": "7f49494936", "C": "3e41414122", "D": "7f4141221c", "E": "7f49494941",
    "F": "7f09090901", "G": "3e4149497a", "H": "7f0808087f", "I": "00417f4100", "J": "2040413f01",
    "K": "7f08142241", "L": "7f40404040", "M": "7f020c027f", "N": "7f0408107f", "O": "3e4141413e",
    "P": "7f09090906", "Q": "3e4151215e", "R": "7f09192946", "S": "4649494931", "T": "01017f0101",
    "U": "3f4040403f", "V": "0718601807", "W": "7f2018207f", "X": "6314081463", "Y": "0708700807",
    "Z": "6151494543", "m": "7c04180478", "u": "3c4040207c", "x": "4428102844",
}

# Colour scale from no drop to the worst: blue, cyan, green, yellow, red
SCALE_STOPS = numpy.array([0.0, 0.25, 0.5, 0.75, 1.0])
SCALE_COLOURS = numpy.array([[40, 40, 200], [0, 190, 230], [40, 200, 60], [250, 220, 0], [220, 20, 20]], float)
EMPTY = (225, 225, 225)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


def fail(message):
    sys.exit(f"ir-map: {message}")


def read_drops(path, rail, supply):
    """Drop in volts at each pin of the rail, with its place in um."""
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or any(name not in reader.fieldnames for name in COLUMNS):
            fail(f"{path} lacks the columns {', '.join(COLUMNS)}")
        for row in reader:
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError):
                fail(f"{path} line {reader.line_num}: cannot read {row}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                fail(f"{path} line {reader.line_num}: value out of range")
            points.append((x, y, supply - volts if rail == "VDD" else volts))
    if not points:
        fail(f"no voltages in {path}")
    return numpy.array(points)


def read_sources(path):
    if not os.path.exists(path):
        fail(f"no feed points, {path} is missing")
    sources = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            try:
                x, y, size, _ = (float(word) for word in line.split(","))
            except ValueError:
                fail(f"{path} line {number}: cannot read {line.strip()!r}")
            sources.append((x, y, size))
    if not sources:
        fail(f"no feed points in {path}")
    return sources


def die_size(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if units is None or len(numbers) != 4:
                    fail(f"{def_path}: cannot read the die area from {line.strip()!r}")
                return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    fail(f"{def_path} has no DIEAREA")


def supply_of(csv_path):
    """Supply voltage that the IR check wrote beside the level and load."""
    summary = re.sub(r"\.(VDD|VSS)\.csv$", ".summary", csv_path)
    if summary == csv_path or not os.path.exists(summary):
        fail(f"no summary beside {csv_path}, give --supply")
    with open(summary) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            if key == "supply_v":
                return float(value)
    fail(f"{summary} has no supply_v")


def colours(fraction):
    channels = [numpy.interp(fraction, SCALE_STOPS, SCALE_COLOURS[:, index]) for index in range(3)]
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


def draw_text(image, text, left, top, size=2, colour=BLACK):
    for glyph in text:
        columns = bytes.fromhex(FONT.get(glyph, FONT.get(glyph.upper(), FONT["-"])))
        for column, bits in enumerate(columns):
            for row in range(7):
                if bits >> row & 1:
                    y = top + row * size
                    x = left + column * size
                    image[y:y + size, x:x + size] = colour
        left += 6 * size
    return left


def write_png(path, image, notes):
    height, width, _ = image.shape
    rows = numpy.zeros((height, 1 + 3 * width), numpy.uint8)
    rows[:, 1:] = image.reshape(height, 3 * width)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        for key, text in notes.items():
            handle.write(chunk(b"tEXt", key.encode("latin-1") + b"\0" + text.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", nargs="+", help="LEVEL_LOAD.RAIL.csv of the IR check; of several, the worst is mapped")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--run", required=True, help="run name for the title")
    parser.add_argument("--def", dest="def_path", help="DEF whose DIEAREA gives the die")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    parser.add_argument("--supply", type=float, help="supply in volts, else from the check's summary")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the load, as in the check")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--width", type=int, default=1000, help="rough width of the map in pixels")
    args = parser.parse_args()

    # Read every rail and keep the worst
    worst = None
    for path in args.csv:
        match = re.match(r"(\w+?)_(func|shift)\.(VDD|VSS)\.csv$", os.path.basename(path))
        if not match:
            fail(f"{path} is not named LEVEL_LOAD.RAIL.csv")
        if not os.path.exists(path):
            fail(f"no {path}, run the IR check first")
        supply = args.supply if args.supply is not None else supply_of(path)
        drops = read_drops(path, match.group(3), supply)
        peak = drops[:, 2].max()
        print(f"ir-map: {os.path.basename(path)} {len(drops)} pins, worst {peak * 1e3:.2f} mV at 1x load")
        if worst is None or peak > worst[0]:
            worst = (peak, path, match.groups(), supply, drops)
    peak, path, (level, load, rail), supply, drops = worst
    sources = read_sources(path[:-len(".csv")] + ".sources")

    if args.die:
        width, height = args.die
    elif args.def_path:
        width, height = die_size(args.def_path)
    else:
        fail("give --def or --die")

    # Bin the drop, worst of each bin, north up
    columns = math.ceil(width / args.bin)
    rows = math.ceil(height / args.bin)
    x, y, drop = drops[:, 0], drops[:, 1], drops[:, 2] * args.scale
    if x.min() < 0 or y.min() < 0 or x.max() > width or y.max() > height:
        fail(f"{path} has pins outside the die of {width:.1f} x {height:.1f} um")
    grid = numpy.full((rows, columns), numpy.nan)
    row_index = rows - 1 - numpy.minimum((y / args.bin).astype(int), rows - 1)
    column_index = numpy.minimum((x / args.bin).astype(int), columns - 1)
    numpy.fmax.at(grid, (row_index, column_index), drop)
    top = float(numpy.nanmax(grid))
    print(f"ir-map: {level} {load} {rail} worst {top * 1e3:.2f} mV ({100 * top / supply:.3f}% of {supply} V) "
          f"at {args.scale}x load, {rows} x {columns} bins of {args.bin} um")

    # Paint the map
    zoom = max(1, round(args.width / columns))
    filled = numpy.nan_to_num(grid / top if top > 0 else grid * 0)
    cells = numpy.where(numpy.isnan(grid)[..., None], numpy.array(EMPTY, numpy.uint8), colours(filled))
    picture = numpy.repeat(numpy.repeat(cells, zoom, axis=0), zoom, axis=1)
    map_height, map_width, _ = picture.shape

    # Lay out the title, the map and the colour bar
    margin, title_height, bar_width = 16, 48, 24
    bar_height = max(map_height, 280)
    label_width = 6 * 2 * len("000.0 MV 0.000%")
    image = numpy.full((title_height + bar_height + 2 * margin, 2 * margin + map_width + 24 + bar_width + 12 + label_width, 3),
                       255, numpy.uint8)
    draw_text(image, f"{level} {load} {rail}, run {args.run}".upper(), margin, margin)
    draw_text(image, f"DROP AT {args.scale}x LOAD, WORST OF {args.bin:g} um BINS, GREY = NO PINS, SQUARES = FEED POINTS",
              margin, margin + 20, size=1)
    map_top = margin + title_height
    image[map_top:map_top + map_height, margin:margin + map_width] = picture
    image[map_top - 1, margin - 1:margin + map_width + 1] = BLACK
    image[map_top + map_height, margin - 1:margin + map_width + 1] = BLACK
    image[map_top - 1:map_top + map_height + 1, margin - 1] = BLACK
    image[map_top - 1:map_top + map_height + 1, margin + map_width] = BLACK

    # Mark the feed points
    for source_x, source_y, size in sources:
        centre_x = margin + int(source_x / args.bin * zoom)
        centre_y = map_top + int((height - source_y) / args.bin * zoom)
        half = max(4, int(size / args.bin * zoom / 2))
        for colour, reach in ((WHITE, half + 1), (BLACK, half)):
            left, right = max(margin, centre_x - reach), min(margin + map_width - 1, centre_x + reach)
            upper, lower = max(map_top, centre_y - reach), min(map_top + map_height - 1, centre_y + reach)
            image[upper:lower + 1, left] = colour
            image[upper:lower + 1, right] = colour
            image[upper, left:right + 1] = colour
            image[lower, left:right + 1] = colour

    # Colour bar, worst at the top, in mV and percent of the supply
    bar_left = margin + map_width + 24
    fraction = numpy.linspace(1.0, 0.0, bar_height)
    image[map_top:map_top + bar_height, bar_left:bar_left + bar_width] = colours(fraction)[:, None, :]
    for step in range(5):
        value = top * (4 - step) / 4
        tick = map_top + round(step * (bar_height - 1) / 4)
        image[tick, bar_left + bar_width:bar_left + bar_width + 6] = BLACK
        label = f"{value * 1e3:.1f} mV {100 * value / supply:.3f}%"
        draw_text(image, label, bar_left + bar_width + 10, min(max(tick - 7, map_top), map_top + bar_height - 14))

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    write_png(args.out, image, {"Software": "scripts/ir_map.py",
                                "Comment": f"{level} {load} {rail} of {os.path.basename(path)}, run {args.run}"})
    print(f"ir-map: wrote {args.out}, {image.shape[1]} x {image.shape[0]} pixels")


if __name__ == "__main__":
    main()
