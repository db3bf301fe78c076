#!/usr/bin/env python3
"""Scan-cell map export"""

import argparse
import csv
import glob
import math
import os
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
LATCH_LOW = re.compile(r"^sg13g2_dll")
LATCH_HIGH = re.compile(r"^sg13g2_dlh")
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
ANTENNA = re.compile(r"^sg13g2_antenna")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
SYNC_FIRST_STAGE = re.compile(r"(^|\.)u_\w*sync\.meta\$")
SCAN_CLOCK = "clk"


def default_cell_lefs():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return sorted(glob.glob(os.path.join(root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"))
                  + glob.glob(os.path.join(root, "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")))


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.pins = {}
        self.directions = {}


def read_lefs(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            macro = None
            pin = None
            in_port = False
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
                elif words[0] == "CLASS" and pin is None:
                    macro.block = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    macro.directions[pin] = words[1]
                elif pin and words[0] == "PORT":
                    in_port = True
                elif pin and words[0] == "RECT" and in_port and pin not in macro.pins:
                    values = words[3:7] if words[1] == "MASK" else words[1:5]
                    values = [float(value) for value in values]
                    macro.pins[pin] = ((values[0] + values[2]) / 2, (values[1] + values[3]) / 2)
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                    in_port = False
                elif words[0] == "END" and in_port:
                    in_port = False
    return macros


def transform(x, y, width, height, orient):
    """Place a point of a cell of the given size at the origin of its placed box."""
    if orient in ("N", "R0"):
        return x, y
    if orient in ("S", "R180"):
        return width - x, height - y
    if orient in ("FN", "MY"):
        return width - x, y
    if orient in ("FS", "MX"):
        return x, height - y
    if orient in ("W", "R90"):
        return height - y, x
    if orient in ("E", "R270"):
        return y, width - x
    if orient in ("FW", "MYR90"):
        return height - y, width - x
    if orient in ("FE", "MXR90"):
        return y, x
    raise ValueError("unknown orientation " + orient)


ORIENT_MATRIX = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0),
}
ORIENT_ALIAS = {"R0": "N", "R180": "S", "R90": "W", "R270": "E", "MY": "FN", "MX": "FS", "MYR90": "FW", "MXR90": "FE"}


def compose(outer, inner):
    """Orientation of a cell of the given orientation inside an instance placed with the outer one."""
    a = ORIENT_MATRIX[ORIENT_ALIAS.get(outer, outer)]
    b = ORIENT_MATRIX[ORIENT_ALIAS.get(inner, inner)]
    product = (a[0] * b[0] + a[1] * b[2], a[0] * b[1] + a[1] * b[3], a[2] * b[0] + a[3] * b[2], a[2] * b[1] + a[3] * b[3])
    return next(name for name, matrix in ORIENT_MATRIX.items() if matrix == product)


def unescape(name):
    return name.replace("\\", "")


class Layout:
    """One level's DEF: cells, ports and nets, with pin positions in um."""

    def __init__(self, path, macros):
        self.path = path
        self.macros = macros
        self.units = 1000.0
        self.design = ""
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        self.routed = False
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        self.design = match.group(1) if match else ""
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if match:
            self.units = float(match.group(1))
        match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if match:
            self.die = tuple(int(value) / self.units for value in match.groups())
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
            if place:
                self.cells[match.group(1)] = (match.group(2), int(place.group(2)) / self.units,
                                              int(place.group(3)) / self.units, place.group(4))
            else:
                self.cells[match.group(1)] = (match.group(2), None, None, "N")
        for statement in self.section(text, "PINS"):
            match = re.match(r"-\s+(\S+)\s+\+\s*NET\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            rest = match.group(3)
            direction = re.search(r"DIRECTION\s+(\S+)", rest)
            use = re.search(r"USE\s+(\S+)", rest)
            place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            rect = re.search(r"LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            point = None
            if place:
                x = int(place.group(2))
                y = int(place.group(3))
                if rect:
                    x += (int(rect.group(1)) + int(rect.group(3))) / 2
                    y += (int(rect.group(2)) + int(rect.group(4))) / 2
                point = (x / self.units, y / self.units)
            self.ports[match.group(1)] = {
                "net": match.group(2),
                "direction": direction.group(1) if direction else "INPUT",
                "use": use.group(1) if use else "SIGNAL",
                "point": point,
            }
        for statement in self.section(text, "NETS"):
            match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name = match.group(1)
            body = match.group(2)
            head, _, routing = body.partition("+")
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            use = re.search(r"\+\s*USE\s+(\S+)", body)
            length = self.wire_length(body) if re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", body) else None
            if length is not None:
                self.routed = True
            net = {"pins": [], "ports": [], "use": use.group(1) if use else "SIGNAL", "length": length}
            for inst, pin in connections:
                if inst == "PIN":
                    net["ports"].append(pin)
                else:
                    net["pins"].append((inst, pin))
                    self.pin_net[(inst, pin)] = name
            self.nets[name] = net

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            return []
        return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip()]

    def wire_length(self, body):
        """Sum the segments of a net's regular wiring, in um."""
        total = 0
        for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", body)[1:]:
            tokens = re.findall(r"\(|\)|[^\s()]+", part)
            last = None
            index = 0
            skip_next_group = False
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    index = end + 1
                    if skip_next_group:
                        skip_next_group = False
                        continue
                    if len(values) < 2:
                        continue
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if last is not None:
                        total += abs(x - last[0]) + abs(y - last[1])
                    last = (x, y)
                    continue
                if token == "RECT":
                    skip_next_group = True
                elif token == "VIRTUAL":
                    last = None
                elif token == "+":
                    break
                index += 1
        return total / self.units

    def macro(self, inst):
        return self.macros.get(self.cells[inst][0])

    def cell_center(self, inst):
        master, x, y, orient = self.cells[inst]
        macro = self.macros.get(master)
        if macro is None or x is None:
            return (x or 0.0, y or 0.0)
        width, height = (macro.height, macro.width) if orient in ("W", "E", "FW", "FE", "R90", "R270") else (macro.width, macro.height)
        return (x + width / 2, y + height / 2)

    def pin_point(self, inst, pin):
        master, x, y, orient = self.cells[inst]
        macro = self.macros.get(master)
        if macro is None or x is None or pin not in macro.pins:
            return self.cell_center(inst)
        px, py = transform(macro.pins[pin][0], macro.pins[pin][1], macro.width, macro.height, orient)
        return (x + px, y + py)

    def direction(self, inst, pin):
        macro = self.macro(inst)
        if macro is None:
            return "INPUT"
        return macro.directions.get(pin, "INPUT")

    def driver(self, net_name):
        net = self.nets.get(net_name)
        if net is None:
            return None
        for port in net["ports"]:
            if self.ports.get(port, {}).get("direction") == "INPUT":
                return ("port", port)
        for inst, pin in net["pins"]:
            if self.direction(inst, pin) == "OUTPUT":
                return ("pin", inst, pin)
        return None

    def clock_source(self, inst, pin):
        """Follow a clock pin back to a port through buffers, inverters and clock gates."""
        inversions = 0
        net = self.pin_net.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None, inversions
            driver = self.driver(net)
            if driver is None:
                return None, inversions
            if driver[0] == "port":
                return driver[1], inversions
            master = self.cells[driver[1]][0]
            if INVERTER.match(master):
                inversions += 1
                net = self.pin_net.get((driver[1], "A"))
            elif BUFFER.match(master):
                net = self.pin_net.get((driver[1], "A"))
            elif CLOCK_GATE.match(master):
                net = self.pin_net.get((driver[1], "CLK"))
            else:
                return None, inversions
        return None, inversions

    def scan_flops(self):
        return sorted(name for name, cell in self.cells.items() if SCAN_FLOP.match(cell[0]))


def element_kind(master):
    if SCAN_FLOP.match(master):
        return "flop", "SCD", "Q"
    if LATCH_LOW.match(master) or LATCH_HIGH.match(master):
        return "latch", "D", "Q"
    return None, None, None


def scan_sinks(layout, net_name, blocks):
    """Scan inputs that a net reaches through buffers and inverters."""
    found = []
    pending = [(net_name, 0)]
    seen = set()
    while pending:
        name, parity = pending.pop()
        if name in seen or name not in layout.nets:
            continue
        seen.add(name)
        net = layout.nets[name]
        for port in net["ports"]:
            if layout.ports.get(port, {}).get("direction") == "OUTPUT" and port.startswith("scan_out"):
                found.append(("port", port, parity))
        for inst, pin in net["pins"]:
            master = layout.cells[inst][0]
            kind, data_pin, _ = element_kind(master)
            if kind and pin == data_pin:
                found.append(("cell", inst, parity))
            elif master in blocks and pin.startswith("scan_in") and layout.direction(inst, pin) == "INPUT":
                found.append(("block", inst, pin, parity))
            elif BUFFER.match(master) and pin == "A":
                pending.append((layout.pin_net.get((inst, "X")), parity))
            elif INVERTER.match(master) and pin == "A":
                pending.append((layout.pin_net.get((inst, "Y")), parity ^ 1))
    return found


class ChainError(Exception):
    pass


def cell_edge(layout, inst, master, block_clock_inversions):
    if LATCH_LOW.match(master):
        source, inversions = layout.clock_source(inst, "GATE_N")
        inversions += block_clock_inversions
        return source, ("low" if inversions % 2 == 0 else "high")
    if LATCH_HIGH.match(master):
        source, inversions = layout.clock_source(inst, "GATE")
        inversions += block_clock_inversions
        return source, ("high" if inversions % 2 == 0 else "low")
    source, inversions = layout.clock_source(inst, "CLK")
    inversions += block_clock_inversions
    return source, ("rise" if inversions % 2 == 0 else "fall")


class Design:
    """The top level with its hardened blocks."""

    def __init__(self, top, blocks):
        self.top = top
        self.blocks = blocks
        self.block_clock = {}
        for inst, cell in top.cells.items():
            if cell[0] in blocks:
                source, inversions = top.clock_source(inst, SCAN_CLOCK)
                self.block_clock[inst] = (source, inversions)

    def to_die_orient(self, path, orient):
        if not path:
            return ORIENT_ALIAS.get(orient, orient)
        return compose(self.top.cells[path][3], orient)

    def to_die(self, path, point):
        """Turn a block-local point into the top's die coordinates."""
        if not path:
            return point
        master, x, y, orient = self.top.cells[path]
        block = self.blocks[master]
        width = block.die[2] - block.die[0]
        height = block.die[3] - block.die[1]
        px, py = transform(point[0] - block.die[0], point[1] - block.die[1], width, height, orient)
        return (x + px, y + py)

    def walk(self, layout, net, path, elements, parity, guard, crossings=None):
        """Follow one chain from a net to the output port that ends it in this layout."""
        if crossings is None:
            crossings = []
        while True:
            sinks = scan_sinks(layout, net, self.blocks)
            if len(sinks) != 1:
                where = (path + "/" if path else "") + net
                if not sinks:
                    raise ChainError("net %s reaches no scan input" % unescape(where))
                raise ChainError("net %s reaches %d scan inputs: %s" % (
                    unescape(where), len(sinks), ", ".join(unescape(str(sink[1])) for sink in sinks[:4])))
            sink = sinks[0]
            parity ^= sink[-1]
            if sink[0] == "port":
                return sink[1], parity
            if sink[0] == "block":
                inst, pin = sink[1], sink[2]
                block = self.blocks[layout.cells[inst][0]]
                inner_net = block.ports[pin]["net"]
                entered = len(elements)
                out_port, parity = self.walk(block, inner_net, inst, elements, parity, guard)
                crossings.append({"instance": inst, "in": pin, "out": out_port, "first": entered, "last": len(elements) - 1})
                net = layout.pin_net.get((inst, out_port))
                if net is None:
                    raise ChainError("%s/%s drives nothing at the top" % (inst, out_port))
                continue
            inst = sink[1]
            key = (path, inst)
            if key in guard:
                raise ChainError("chain loops at %s" % unescape(inst))
            guard.add(key)
            master = layout.cells[inst][0]
            kind, _, out_pin = element_kind(master)
            inversions = self.block_clock.get(path, (None, 0))[1] if path else 0
            source, edge = cell_edge(layout, inst, master, inversions)
            if path and source == SCAN_CLOCK:
                source = self.block_clock.get(path, (None, 0))[0]
            point = self.to_die(path, layout.cell_center(inst))
            elements.append({
                "instance": (path + "/" if path else "") + unescape(inst),
                "master": master,
                "kind": kind,
                "edge": edge,
                "clock": source,
                "x": point[0],
                "y": point[1],
                "orient": self.to_die_orient(path, layout.cells[inst][3]),
                "path": path,
                "parity": parity,
                "sync_first": bool(SYNC_FIRST_STAGE.search(unescape(inst))),
            })
            net = layout.pin_net.get((inst, out_pin))
            if net is None:
                raise ChainError("%s has no output net" % unescape(inst))

    def chains(self, count):
        result = []
        for index in range(count):
            port = "scan_in[%d]" % index
            if port not in self.top.ports:
                raise ChainError("no port %s" % port)
            elements = []
            crossings = []
            end, parity = self.walk(self.top, self.top.ports[port]["net"], "", elements, 0, set(), crossings)
            assign_positions(elements)
            result.append({"index": index, "start": port, "end": end, "elements": elements, "parity": parity,
                           "crossings": crossings})
        return result


def assign_positions(elements):
    """Number the bits from scan_in by the clock phase at which each cell takes its input.

    Time counts in clock periods from the edge that presents a bit at
    scan_in. A cell that takes its bit within the same period as the cell
    before it holds no bit of its own (a lockup latch, or a falling-edge flop
    behind a rising-edge one), and shares that cell's position.
    """
    time = 0.0
    first = None
    previous = None
    for element in elements:
        edge = element["edge"]
        if edge == "rise":
            time = math.floor(time) + 1.0
        elif edge == "fall":
            time = math.floor(time - 0.5) + 1.5
        elif edge == "low":
            time = time if time % 1.0 == 0.5 else time + 0.5
        elif edge == "high":
            time = time if time % 1.0 == 0.0 else math.ceil(time)
        else:
            time = math.floor(time) + 1.0
        if first is None:
            first = math.floor(time)
        position = int(math.floor(time) - first)
        element["position"] = position
        element["shadow"] = previous is not None and position == previous
        previous = position


def load_design(top_def, block_defs, lefs):
    macros = read_lefs(default_cell_lefs() + list(lefs))
    blocks = {}
    for path in block_defs:
        layout = Layout(path, macros)
        blocks[layout.design] = layout
    top = Layout(top_def, macros)
    return Design(top, blocks)


MAP_COLUMNS = ["chain", "position", "instance", "master", "clock_edge", "x_um", "y_um", "orient"]


def write_map(chains, path, design, sources):
    with open(path, "w", newline="") as handle:
        handle.write("# Scan-cell map of %s, written by scripts/scan_map.py from %s\n" % (design, ", ".join(sources)))
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(MAP_COLUMNS)
        for chain in chains:
            for element in chain["elements"]:
                writer.writerow([chain["index"], element["position"], element["instance"], element["master"],
                                 element["edge"], "%.3f" % element["x"], "%.3f" % element["y"], element["orient"]])


def read_map(path):
    """Rows of a scan-cell map, without its comment lines."""
    with open(path, newline="") as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def main():
    parser = argparse.ArgumentParser(description="Write the scan-cell map of the top and its blocks")
    parser.add_argument("top_def")
    parser.add_argument("--block", action="append", default=[], help="DEF of a hardened block")
    parser.add_argument("--lef", action="append", default=[], help="abstract LEF of a hardened block")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    print("scan map: reading %s and %d block(s)" % (args.top_def, len(args.block)))
    design = load_design(args.top_def, args.block, args.lef)
    try:
        chains = design.chains(args.chains)
    except ChainError as error:
        print("scan map: FAIL, %s" % error)
        return 1
    write_map(chains, args.output, design.top.design, [args.top_def] + args.block)
    cells = sum(len(chain["elements"]) for chain in chains)
    print("scan map: %d chains, %d cells, written to %s" % (len(chains), cells, args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
