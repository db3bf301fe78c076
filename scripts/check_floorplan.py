#!/usr/bin/env python3
"""Floorplan check"""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

ROW_HEIGHT = 3.78
FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap")
ORIENT_NAMES = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
TOP_SUPPLY_LAYER = {"va_slice": "TopMetal1", "chipinge_va": "TopMetal1"}
CHIP_LAYER = "TopMetal2"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_settings(path):
    """Read the plain 'set NAME VALUE' lines of a flow setup file."""
    with open(path) as handle:
        text = handle.read()
    settings = {}
    for name, value in re.findall(r"^set\s+(\S+)\s+(.*?)\s*$", text, re.M):
        if value.startswith("{") and value.endswith("}"):
            settings[name] = value[1:-1]
        elif value.startswith("[expr {") and "[" not in value[7:]:
            settings[name] = value
        elif not value.startswith("["):
            settings[name] = value
    for name, value in re.findall(r"^set\s+(\S+)\s+\{\n(.*?)^\}", text, re.S | re.M):
        settings[name] = " ".join(value.split())
    return settings


def number(settings, name):
    value = settings[name]
    match = re.match(r"\[expr \{(\d+) \* \$(\w+)\}\]", value)
    if match:
        return float(match.group(1)) * number(settings, match.group(2))
    return float(value)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not path or not os.path.exists(path):
            continue
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["CLASS"]:
                    sizes.setdefault("class:" + macro, words[1])
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Def:
    """The parts of a DEF that the floorplan rules look at."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, _ = (int(v) for v in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count_x * step_x) / self.units, y / self.units + ROW_HEIGHT))
        self.components = []
        section = self._section(text, "COMPONENTS")
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
            status, x, y, orient = (place.group(1), int(place.group(2)) / self.units,
                                    int(place.group(3)) / self.units, place.group(4)) if place else (None, 0, 0, None)
            self.components.append({"name": unescape(name), "master": master, "status": status,
                                    "x": x, "y": y, "orient": orient})
        self.pins = []
        section = self._section(text, "PINS")
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, net, rest = match.groups()
            use = re.search(r"\+\s+USE\s+(\S+)", rest)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", rest)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            self.pins.append({"name": unescape(name), "use": use.group(1) if use else "SIGNAL", "layers": layers,
                              "x": int(place.group(2)) / self.units if place else None,
                              "y": int(place.group(3)) / self.units if place else None})
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+\d+", self._section(text, "SPECIALNETS")))
        self.signal_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s", self._section(text, "NETS")))
        self.blockages = self._section(text, "BLOCKAGES")

    @staticmethod
    def _section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""


# Targets of the specification, whatever the flow's settings say
SPEC_UTILIZATION = {"va_slice": 0.62, "chipinge_va": 0.60}
SPEC_ASPECT = 5.0
SPEC_ASPECT_TOLERANCE = 0.01
SPEC_CHANNEL_MAX = 30.0


def area_goal(path):
    """The die area goal of a locked limits file, in um2, or None."""
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2":
            return float(goal["max"])
    return None


class Checker:
    def __init__(self, pending=()):
        self.failures = 0
        self.pending = set(pending)

    def rule(self, name, passed, detail):
        key = "floorplan_" + name.replace(" ", "_")
        if not passed and key in self.pending:
            print("pend %-24s %s (listed as %s)" % (name, detail, key))
            return
        print("%s %-24s %s" % ("pass" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def placed_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def area_of(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def core_box(layout):
    return (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[2] for r in layout.rows), max(r[3] for r in layout.rows))


def edge_of(pin, die):
    tolerance = 2.0
    if pin["x"] is None:
        return None
    if abs(pin["x"] - die[0]) < tolerance:
        return "west"
    if abs(pin["x"] - die[2]) < tolerance:
        return "east"
    if abs(pin["y"] - die[1]) < tolerance:
        return "south"
    if abs(pin["y"] - die[3]) < tolerance:
        return "north"
    return "inside"


def port_matches(name, patterns):
    base = name.split("[")[0]
    return any(fnmatch.fnmatchcase(name, p) or fnmatch.fnmatchcase(base, p) for p in patterns)


def check_pin_sides(check, layout, sides):
    signal_pins = [p for p in layout.pins if p["use"] not in ("POWER", "GROUND")]
    for edge, patterns in sides.items():
        wrong = [p["name"] for p in signal_pins if port_matches(p["name"], patterns) and edge_of(p, layout.die) != edge]
        count = sum(1 for p in signal_pins if port_matches(p["name"], patterns))
        check.rule("pins %s" % edge, count > 0 and not wrong,
                   "%d pins of %s%s" % (count, " ".join(patterns), "; off the edge: " + " ".join(wrong[:5]) if wrong else ""))
    known = [p for p in signal_pins if any(port_matches(p["name"], pats) for pats in sides.values())]
    check.rule("pins assigned", len(known) == len(signal_pins),
               "%d of %d signal pins have a side" % (len(known), len(signal_pins)))


def check_layers(check, layout, top_layer):
    allowed = LAYER_ORDER[:LAYER_ORDER.index(top_layer) + 1]
    bad_pins = [p["name"] for p in layout.pins if p["use"] not in ("POWER", "GROUND") and any(l not in allowed for l in p["layers"])]
    check.rule("signal pin layers", not bad_pins, "up to %s%s" % (top_layer, "; above: " + " ".join(bad_pins[:5]) if bad_pins else ""))
    bad_wires = sorted(l for l in layout.signal_layers if l not in allowed)
    check.rule("signal wire layers", not bad_wires, "up to %s%s" % (top_layer, "; also " + " ".join(bad_wires) if bad_wires else ""))
    pin_layers = {l for p in layout.pins for l in p["layers"]}
    check.rule("chip layer free", CHIP_LAYER not in layout.special_layers | layout.signal_layers | pin_layers,
               "no shape on %s" % CHIP_LAYER)


def check_utilization(check, label, used, free, target, placed, growth):
    value = used / free
    if placed:
        passed = target - 0.01 <= value <= target + growth
        detail = "%.1f%% placed, floorplan target %.0f%%, at most %.0f%% after repair" % (100 * value, 100 * target, 100 * (target + growth))
    else:
        passed = abs(value - target) <= 0.01
        detail = "%.1f%%, target %.0f%%" % (100 * value, 100 * target)
    check.rule("utilization " + label, passed, detail + " (%.0f of %.0f um2)" % (used, free))


def check_die_area(check, layout, goal):
    area = area_of(layout.die)
    if goal is None:
        check.rule("die area", False, "%.0f um2, no die_area_um2 goal in the limits" % area)
    else:
        check.rule("die area", area <= goal, "%.0f um2, goal at most %.0f um2" % (area, goal))


def check_scan(check, cells, excluded_patterns):
    plain = [c for c in cells if re.match(r"sg13g2_dfrbpq?_\d", c["master"])
             and not any(fnmatch.fnmatchcase(c["name"], p) for p in excluded_patterns)]
    scan = [c for c in cells if c["master"].startswith("sg13g2_sdf")]
    check.rule("scan flops", not plain and scan,
               "%d scan flops, %d plain flops outside the exclusions%s" % (len(scan), len(plain), ": " + plain[0]["name"] if plain else ""))


def check_slice(check, layout, settings, sizes, placed):
    cells = [c for c in layout.components if not c["master"].startswith(FILL_PREFIXES)]
    macros = [c for c in cells if sizes.get("class:" + c["master"]) == "BLOCK"]
    core = core_box(layout)
    used = sum(area_of(placed_box(c, sizes)) for c in cells)
    check_utilization(check, "slice", used, area_of(core), SPEC_UTILIZATION["va_slice"], placed, 0.08)
    check_die_area(check, layout, settings.get("die_area_goal"))

    # SRAM column
    frames = settings["sram_frames"].split()
    order = []
    for frame, orient in zip(frames[0::2], frames[1::2]):
        pattern = settings["sram_pattern(%s)" % frame]
        found = [m for m in macros if re.search(pattern, m["name"])]
        if len(found) != 1:
            check.rule("sram " + frame, False, "%d macros match %s" % (len(found), pattern))
            continue
        sram = found[0]
        check.rule("sram %s orientation" % frame, sram["orient"] == ORIENT_NAMES[orient],
                   "%s is %s, planned %s" % (sram["name"], sram["orient"], ORIENT_NAMES[orient]))
        check.rule("sram %s west" % frame, abs(sram["x"] - core[0]) < 0.01,
                   "x %.2f, core edge %.2f" % (sram["x"], core[0]))
        order.append(sram)
    if len(order) == 4:
        ys = [s["y"] for s in order]
        check.rule("sram column order", ys == sorted(ys), "south to north: " + " ".join("%.1f" % y for y in ys))
        height = sizes[order[0]["master"]][1]
        lower = order[1]["y"] - (order[0]["y"] + height)
        upper = order[3]["y"] - (order[2]["y"] + height)
        channel = number(settings, "channel_rows") * ROW_HEIGHT
        check.rule("sram channels", abs(lower - channel) < 0.01 and abs(upper - channel) < 0.01,
                   "lower %.2f um, upper %.2f um, planned %.2f um" % (lower, upper, channel))

    # Keep-outs: no cell on a macro
    boxes = [(m["name"], placed_box(m, sizes)) for m in macros]
    clashes = [c["name"] for c in cells if c not in macros and c["status"]
               and any(overlap(placed_box(c, sizes), box) for _, box in boxes)]
    check.rule("macro keep-out", not clashes, "%d cells on macros%s" % (len(clashes), ": " + clashes[0] if clashes else ""))

    sides = {"west": settings["west_north_ports"].split() + settings["west_south_ports"].split(),
             "north": settings["north_ports"].split() + ["scan_in*", "scan_out*"]}
    pairs = settings["east_port_map"].split()
    sides["east"] = [east + "*" for east in pairs[1::2]]
    check_pin_sides(check, layout, sides)

    # East partners at the heights of their west counterparts
    by_name = {p["name"]: p for p in layout.pins}
    misaligned = []
    count = 0
    for west, east in zip(pairs[0::2], pairs[1::2]):
        for name, pin in by_name.items():
            if name.startswith(west):
                partner = by_name.get(east + name[len(west):])
                count += 1
                if partner is None or partner["y"] is None or pin["y"] is None or abs(partner["y"] - pin["y"]) > 0.001:
                    misaligned.append(name)
    check.rule("pins mirrored", count > 0 and not misaligned,
               "%d west-east pairs%s" % (count, "; off: " + " ".join(misaligned[:5]) if misaligned else ""))

    supply = [p for p in layout.pins if p["use"] in ("POWER", "GROUND")]
    check.rule("supply pins", not placed or supply and all(p["layers"] and set(p["layers"]) == {TOP_SUPPLY_LAYER["va_slice"]} for p in supply),
               "%d supply pins on %s" % (len(supply), " ".join(sorted({l for p in supply for l in p["layers"]}))))
    check_layers(check, layout, settings["max_route_layer"])
    check.rule("routing layers", settings["max_route_layer"] == "Metal5", "flow routes up to %s" % settings["max_route_layer"])
    check_scan(check, cells, [])


def check_top(check, layout, settings, sizes, placed):
    cells = [c for c in layout.components if not c["master"].startswith(FILL_PREFIXES)]
    slices = sorted((c for c in cells if c["master"] == "va_slice"), key=lambda c: c["x"])
    names = [s["name"] for s in slices]
    check.rule("slices", names == ["u_slice0", "u_slice1", "u_slice2", "u_slice3"], "west to east: " + " ".join(names))
    if not slices:
        return
    orients = {s["orient"] for s in slices}
    check.rule("slice orientation", orients == {"N"}, "all " + " ".join(sorted(orients)))
    boxes = [placed_box(s, sizes) for s in slices]
    gaps = [boxes[i + 1][0] - boxes[i][2] for i in range(len(boxes) - 1)]
    channel = float(settings["slice_channel"])
    check.rule("slice channels", all(abs(g - channel) < 0.5 and g <= SPEC_CHANNEL_MAX + 1e-6 for g in gaps),
               "gaps " + " ".join("%.2f" % g for g in gaps)
               + ", planned %.0f um, at most %.0f um" % (channel, SPEC_CHANNEL_MAX))
    margin = layout.die[2] - boxes[-1][2]
    check.rule("east margin", abs(margin - float(settings["east_margin"])) < 2.0,
               "%.2f um, planned %s um" % (margin, settings["east_margin"]))
    band = layout.die[3] - max(b[3] for b in boxes)
    check.rule("north band", abs(band - float(settings["north_band"])) < 2.0,
               "%.2f um, planned %s um" % (band, settings["north_band"]))
    if "slice_top_band" in settings:
        check.rule("slice taps under the rails", abs(band - float(settings["slice_top_band"])) < 0.01,
                   "band %.2f um, the slice places its taps for %s um" % (band, settings["slice_top_band"]))
    west = boxes[0][0]
    check.rule("west region", west > 0, "%.2f um wide" % west)

    # Channels between slices and the slices themselves keep out cells
    keepouts = boxes + [(boxes[i][2], boxes[i][1], boxes[i + 1][0], boxes[i][3]) for i in range(len(boxes) - 1)]
    others = [c for c in cells if c not in slices and c["status"]]
    clashes = [c["name"] for c in others if any(overlap(placed_box(c, sizes), k) for k in keepouts)]
    check.rule("slice keep-out", not clashes, "%d cells in slices or channels%s" % (len(clashes), ": " + clashes[0] if clashes else ""))

    # Top utilization: its cells and macros over the die less slices and channels
    die_area = area_of(layout.die)
    free = die_area - sum(area_of(k) for k in keepouts)
    used = sum(area_of(placed_box(c, sizes)) for c in others)
    check_utilization(check, "top", used, free, SPEC_UTILIZATION["chipinge_va"], placed, 0.08)
    west_box = (layout.die[0], layout.die[1], west, layout.die[3])
    west_cells = sum(area_of(placed_box(c, sizes)) for c in others if c["status"] and overlap(placed_box(c, sizes), west_box))
    print("note west region holds %.0f um2 of cells and macros, %.1f%% of its %.0f um2"
          % (west_cells, 100 * west_cells / area_of(west_box), area_of(west_box)))
    aspect = (layout.die[2] - layout.die[0]) / (layout.die[3] - layout.die[1])
    check.rule("strip aspect", abs(aspect / SPEC_ASPECT - 1) <= SPEC_ASPECT_TOLERANCE,
               "%.2f x %.2f um, %.3f : 1, target %.0f : 1 within %.0f%%"
               % (layout.die[2] - layout.die[0], layout.die[3] - layout.die[1], aspect, SPEC_ASPECT,
                  100 * SPEC_ASPECT_TOLERANCE))
    check_die_area(check, layout, settings.get("die_area_goal"))

    sides = {"north": settings["north_ports"].split() + [settings["clock_port"]], "south": settings["south_ports"].split(),
             "west": settings["west_ports"].split() + [port + "*" for port in settings.get("chain_ports", "").split()]
             + settings["scan_in_ports"].split() + settings["scan_out_ports"].split()}
    check_pin_sides(check, layout, sides)
    clk = [p for p in layout.pins if p["name"] == "clk"]
    centre = (layout.die[0] + layout.die[2]) / 2
    check.rule("clock pin", clk and abs(clk[0]["x"] - centre) < 20.0,
               "clk at x %.2f, centre %.2f" % (clk[0]["x"], centre) if clk else "no clk pin")
    check_layers(check, layout, settings["max_route_layer"])
    check.rule("routing layers", settings["max_route_layer"] == "TopMetal1", "flow routes up to %s" % settings["max_route_layer"])
    check_scan(check, [c for c in cells if c not in slices], settings.get("scan_excluded", "").split())


def main():
    parser = argparse.ArgumentParser(description="Hold a layout to its floorplan and scan targets.")
    parser.add_argument("level", choices=["va_slice", "chipinge_va"])
    parser.add_argument("def_file")
    parser.add_argument("--setup", help="flow settings, default flow/LEVEL/setup.tcl")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files (abstracts)")
    parser.add_argument("--limits", help="locked limits with the die area goal, default signoff/LEVEL.limits.toml")
    parser.add_argument("--pending", help="open items; a failing rule listed as floorplan_RULE is reported, not failed")
    args = parser.parse_args()

    setup = args.setup or os.path.join("flow", args.level, "setup.tcl")
    limits = args.limits or os.path.join("signoff", args.level + ".limits.toml")
    print("check_floorplan: %s %s, settings from %s, goals from %s" % (args.level, args.def_file, setup, limits))
    try:
        settings = read_settings(setup)
        settings["die_area_goal"] = area_goal(limits)
        if args.level == "chipinge_va":
            slice_setup = os.path.join(os.path.dirname(setup), "..", "va_slice", "setup.tcl")
            settings["slice_top_band"] = read_settings(slice_setup)["top_band"]
        layout = Def(args.def_file)
    except (OSError, AttributeError, tomllib.TOMLDecodeError) as error:
        print("FAIL cannot read the inputs: %s" % error)
        return 1
    pdk = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(pdk, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    sram_dir = os.path.join(pdk, "sg13g2_sram", "lef")
    lefs += [os.path.join(sram_dir, name) for name in sorted(os.listdir(sram_dir))] if os.path.isdir(sram_dir) else []
    sizes = read_lef_sizes(lefs + args.lef)
    missing = sorted({c["master"] for c in layout.components if c["master"] not in sizes})
    if missing:
        print("FAIL no LEF size for %s" % " ".join(missing[:5]))
        return 1

    placed = all(c["status"] for c in layout.components) and len(layout.components) > 0
    pending = []
    if args.pending:
        with open(args.pending) as rows:
            pending = [line.split()[0] for line in rows if line.strip()]
    check = Checker(pending)
    if args.level == "va_slice":
        check_slice(check, layout, settings, sizes, placed)
    else:
        check_top(check, layout, settings, sizes, placed)
    print("check_floorplan: %s, %d rule(s) failed" % ("FAIL" if check.failures else "PASS", check.failures))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
