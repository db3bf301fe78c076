#!/usr/bin/env python3
"""Pin order export"""

import argparse
import csv
import fnmatch
import os
import re
import sys

EDGES = ("north", "east", "south", "west")

# Planned edge of each port, first match wins
PLANS = {
    "chipinge_va": [
        ("s_axis_*", "north"),
        ("m_axis_*", "south"),
        ("clk", "north"),
        ("rst_n", "west"),
        ("scan_*", "west"),
        ("tck", "west"),
        ("tap_*", "west"),
    ],
    "va_slice": [
        ("clk", "north"),
        ("rst_n", "north"),
        ("scan_en", "north"),
        ("scan_mode", "north"),
        ("slice_id", "north"),
        ("credit", "north"),
        ("correction_loaded", "north"),
        ("fwd_in_*", "west"),
        ("fwd_out_*", "east"),
        ("cfg_in_*", "west"),
        ("cfg_out_*", "east"),
        ("ret_in_*", "east"),
        ("ret_out_*", "west"),
        ("scan_in", "north"),
        ("scan_out", "north"),
    ],
}

# DEF orientations as (x, y) to (x', y')
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.special = False
        self.layer = None
        self.rect = None
        self.location = None
        self.orient = "N"

    @property
    def bus(self):
        return re.sub(r"\[\d+\]$", "", self.name)

    @property
    def bit(self):
        match = re.search(r"\[(\d+)\]$", self.name)
        return int(match.group(1)) if match else None


def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    with open(path) as handle:
        text = "".join(line for line in handle if not line.lstrip().startswith("#"))
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    pins_text = section(text, "PINS")
    if not (design and units and die and pins_text is not None):
        raise ValueError("no DESIGN, UNITS, DIEAREA or PINS section")
    units = float(units.group(1))
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    die_box = (min(p[0] for p in points) / units, min(p[1] for p in points) / units,
               max(p[0] for p in points) / units, max(p[1] for p in points) / units)

    pins = []
    for statement in pins_text.split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        pin = Pin(words[1].replace("\\", ""))
        ports = 0
        index = 2
        while index < len(words):
            word = words[index]
            following = words[index + 1] if index + 1 < len(words) else ""
            if word == "SPECIAL":
                pin.special = True
            elif word == "DIRECTION":
                pin.direction = following
            elif word == "USE":
                pin.use = following
            elif word == "PORT":
                ports += 1
            elif word == "LAYER" and ports <= 1 and pin.layer is None:
                pin.layer = following
                numbers = []
                scan = index + 2
                while len(numbers) < 4 and scan < len(words):
                    if re.fullmatch(r"-?\d+", words[scan]):
                        numbers.append(int(words[scan]) / units)
                    scan += 1
                pin.rect = tuple(numbers)
            elif word in ("FIXED", "PLACED", "COVER") and ports <= 1 and pin.location is None:
                pin.location = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                pin.orient = words[index + 5]
            index += 1
        pins.append(pin)
    return design.group(1), die_box, pins


def place(pin):
    """Die-coordinate box of the pin's first shape"""
    x0, y0, x1, y1 = pin.rect
    transform = ORIENTS[pin.orient]
    corners = [transform(x, y) for x, y in ((x0, y0), (x1, y1))]
    dx, dy = pin.location
    xs = [x + dx for x, _ in corners]
    ys = [y + dy for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def touched_edges(box, die, tolerance):
    gaps = {
        "north": die[3] - box[3],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "west": box[0] - die[0],
    }
    return [edge for edge in EDGES if abs(gaps[edge]) <= tolerance]


def planned_edge(plan, pin):
    for pattern, edge in plan:
        if fnmatch.fnmatchcase(pin.bus, pattern):
            return edge
    return None


def bus_summary(rows, edge):
    """Each bus on the edge with its bit order along the edge"""
    along = "west to east" if edge in ("north", "south") else "south to north"
    low_end = "westmost" if edge in ("north", "south") else "southmost"
    high_end = "eastmost" if edge in ("north", "south") else "northmost"
    buses = {}
    for row in rows:
        buses.setdefault(row["bus"], []).append(row)
    lines = []
    for bus, members in buses.items():
        bits = [row["bit"] for row in members]
        if len(members) < 2 or None in bits:
            continue
        positions = [row["order"] for row in members]
        contiguous = max(positions) - min(positions) + 1 == len(members)
        ascending = bits == sorted(bits)
        descending = bits == sorted(bits, reverse=True)
        if ascending:
            order = "bit %d %s" % (min(bits), low_end)
        elif descending:
            order = "bit %d %s" % (min(bits), high_end)
        else:
            order = "bits out of order"
        label = "%s[%d:%d]" % (bus, max(bits), min(bits))
        if len(set(bits)) != max(bits) - min(bits) + 1:
            label = "%d bits of %s" % (len(bits), label)
        lines.append("%s at %d to %d, %s%s" % (
            label, min(positions), max(positions), order,
            "" if contiguous else ", interleaved with other pins"))
    return along, lines


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of each edge of a level's DEF.")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True, help="CSV with one row for each signal pin")
    parser.add_argument("--tolerance", type=float, default=0.01, help="largest gap in um between a pin and its edge")
    args = parser.parse_args()

    # Read the pins
    print("pin-order: reading %s" % args.def_file)
    if os.path.exists(args.output):
        os.remove(args.output)
    try:
        design, die, pins = read_def(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        print("pin-order: FAIL, cannot read %s: %s" % (args.def_file, error))
        return 1
    supplies = [pin for pin in pins if pin.special or pin.use in ("POWER", "GROUND")]
    signals = [pin for pin in pins if pin not in supplies]
    print("pin-order: design %s, die %.2f x %.2f um, %d signal pins, %d supply pins left out" % (
        design, die[2] - die[0], die[3] - die[1], len(signals), len(supplies)))
    plan = PLANS.get(design)
    if plan is None:
        print("pin-order: FAIL, no planned edges for design %s" % design)
        return 1

    # Find each pin's edge and hold it to the plan
    failures = []
    rows = []
    for pin in signals:
        if pin.location is None or pin.rect is None:
            failures.append("%s is not placed" % pin.name)
            continue
        if pin.orient not in ORIENTS:
            failures.append("%s has orientation %s" % (pin.name, pin.orient))
            continue
        box = place(pin)
        edges = touched_edges(box, die, args.tolerance)
        if not edges:
            failures.append("%s at (%.3f, %.3f) is on no die edge" % (pin.name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            continue
        if len(edges) > 1:
            failures.append("%s sits in a corner (%s)" % (pin.name, " and ".join(edges)))
            continue
        edge = edges[0]
        wanted = planned_edge(plan, pin)
        if wanted is None:
            failures.append("%s has no planned edge (found on %s)" % (pin.name, edge))
        elif wanted != edge:
            failures.append("%s is on the %s edge, planned %s" % (pin.name, edge, wanted))
        rows.append({
            "edge": edge, "pin": pin.name, "bus": pin.bus, "bit": pin.bit, "direction": pin.direction,
            "layer": pin.layer, "x_um": (box[0] + box[2]) / 2, "y_um": (box[1] + box[3]) / 2,
        })

    # Order each edge
    ordered = []
    for edge in EDGES:
        axis = "x_um" if edge in ("north", "south") else "y_um"
        members = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row[axis], row["pin"]))
        for order, row in enumerate(members):
            row["order"] = order
        ordered.extend(members)
        if not members:
            print("pin-order: %-5s no pins" % edge)
            continue
        along, lines = bus_summary(members, edge)
        print("pin-order: %-5s %3d pins %s, first %s at %.2f um, last %s at %.2f um" % (
            edge, len(members), along, members[0]["pin"], members[0][axis], members[-1]["pin"], members[-1][axis]))
        for line in lines:
            print("pin-order: %-5s   %s" % (edge, line))

    if failures:
        for failure in failures:
            print("pin-order: FAIL %s" % failure)
        print("pin-order: FAIL, %d pins against the plan, nothing written" % len(failures))
        return 1

    # Write the order
    folder = os.path.dirname(args.output)
    if folder:
        os.makedirs(folder, exist_ok=True)
    partial = args.output + ".partial"
    with open(partial, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["edge", "order", "pin", "direction", "layer", "x_um", "y_um"])
        for row in ordered:
            writer.writerow([row["edge"], row["order"], row["pin"], row["direction"], row["layer"],
                             "%.3f" % row["x_um"], "%.3f" % row["y_um"]])
    os.replace(partial, args.output)
    print("pin-order: PASS, %d pins of %s written to %s" % (len(ordered), design, args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
