#!/usr/bin/env python3
"""Spare-cell check of a routed level."""

import argparse
import csv
import math
import re
import sys

import numpy

from spare_def import KINDS, OUTPUT_PINS, TIE_KIND, read_def, spare_group

# Cells that count as logic for the distance rule, as in the top's placement
# report: no repeaters, delay cells, ties or physical cells
NOT_LOGIC = re.compile(r"^sg13g2_(buf|inv|dlygate|antenna|tie|fill|decap)")
SCAN_PINS = {"SCD", "SCE"}
CLOCK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK", "A_BIST_CLK"}


class Check:
    def __init__(self):
        self.failed = []

    def rule(self, name, passed, detail):
        print(f"{name}: {'PASS' if passed else 'FAIL'} {detail}")
        if not passed:
            self.failed.append(name)


def read_lef(paths):
    """Size and input pins of each cell, and the names of the blocks."""
    sizes, inputs, blocks = {}, {}, set()
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    inputs[macro] = set()
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                    inputs[macro].add(pin)
                elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    inputs[macro].discard(pin)
    return sizes, inputs, blocks


def centre(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def nearest_spares(logic, components, sizes, groups):
    """Distance from each logic cell to the farthest of its nearest spares of each kind."""
    points = numpy.array([centre(components[name], sizes) for name in logic])
    worst = numpy.zeros(len(logic))
    worst_kind = numpy.array([""] * len(logic), dtype=object)
    for kind in KINDS:
        places = numpy.array([centre(components[kinds[kind]], sizes) for kinds in groups.values() if kind in kinds])
        if len(places) == 0:
            continue
        nearest = numpy.full(len(logic), numpy.inf)
        for start in range(0, len(places), 64):
            block = places[start:start + 64]
            span = numpy.sqrt(((points[:, None, :] - block[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
            nearest = numpy.minimum(nearest, span)
        worse = nearest > worst
        worst = numpy.where(worse, nearest, worst)
        worst_kind = numpy.where(worse, kind, worst_kind)
    return worst, worst_kind


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--map", required=True, help="spare-cell map written from the same DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True,
                        help="largest distance in um from a logic cell to the nearest spare of each kind")
    parser.add_argument("--band-limit", type=float,
                        help="limit instead for the logic cells above the hardened blocks, in the top's band")
    parser.add_argument("--version-bits", type=int, default=0, help="IDCODE version ties expected")
    parser.add_argument("--version", type=int, default=0, help="version value that the ties hold")
    parser.add_argument("--beside", type=float, default=5.0,
                        help="largest distance in um between a version tie and its spare")
    args = parser.parse_args()
    check = Check()

    # Read the layout and the map
    print(f"check_spares: reading {args.def_file}")
    dbu, components, nets = read_def(args.def_file)
    sizes, inputs, block_masters = read_lef(args.lef)
    with open(args.map) as handle:
        mapped = list(csv.DictReader(handle))
    spares = {name: spare_group(name) for name in components if spare_group(name)}
    used = {row["instance"] for row in mapped if row.get("state") == "used"}
    groups = {}
    for name, (group, kind) in spares.items():
        groups.setdefault(group, {})[kind] = name
    numbered = {g: kinds for g, kinds in groups.items() if not g.startswith("version")}
    print(f"check_spares: {len(spares)} spare and version cells, {len(numbered)} groups, {len(used)} marked used")
    if not numbered:
        check.rule("groups", False, "no spare groups in the layout")

    # Map against the layout
    wrong = []
    for row in mapped:
        component = components.get(row["instance"])
        if component is None or component[0] != row["cell"] or component[1] is None \
                or abs(component[1] - float(row["x_um"])) > 0.001 or abs(component[2] - float(row["y_um"])) > 0.001 \
                or component[3] != row["orientation"]:
            wrong.append(row["instance"])
    missing = sorted(set(spares) - {row["instance"] for row in mapped})
    check.rule("map", not wrong and not missing and mapped,
               f"{len(mapped)} rows, {len(wrong)} differ from the layout, {len(missing)} spares missing"
               + (f": {(wrong + missing)[0]}" if wrong or missing else ""))

    # Every group whole, each kind of its own cell
    broken = []
    for group, kinds in sorted(numbered.items(), key=lambda item: int(item[0])):
        absent = [kind for kind in KINDS if kind not in kinds]
        if not any(TIE_KIND.match(kind) for kind in kinds):
            absent.append("tielo")
        misfit = [kind for kind, name in kinds.items()
                  if kind in KINDS and components[name][0] != KINDS[kind]
                  or TIE_KIND.match(kind) and components[name][0] != "sg13g2_tielo"
                  or kind not in KINDS and not TIE_KIND.match(kind)]
        if absent or misfit:
            broken.append(f"group {group}" + (f" lacks {' '.join(absent)}" if absent else "")
                          + (f" has wrong {' '.join(misfit)}" if misfit else ""))
    check.rule("groups whole", numbered and not broken,
               f"{len(numbered)} groups of {len(KINDS)} kinds and their ties" + (f"; {broken[0]}" if broken else ""))

    # Pins of every net
    on_net = {}
    for net, (use, pins) in nets.items():
        for inst, pin in pins:
            on_net[(inst, pin)] = net

    # Inputs tied: each input of a spare on a net that a tie cell alone drives
    # and that no other logic loads
    untied = []
    gates = [name for name, (group, kind) in spares.items() if kind in KINDS and name not in used]
    for name in gates:
        master = components[name][0]
        for pin in sorted(inputs.get(master, ())):
            net = on_net.get((name, pin))
            if net is None:
                untied.append(f"{name}/{pin} open")
                continue
            pins = nets[net][1]
            drivers = [(inst, p) for inst, p in pins if inst == "PIN" or p in OUTPUT_PINS]
            others = [(inst, p) for inst, p in pins if (inst, p) not in drivers
                      and not (inst in spares and spares[inst][1] in KINDS)]
            if len(drivers) != 1 or drivers[0][0] == "PIN" or not components[drivers[0][0]][0].startswith("sg13g2_tie"):
                untied.append(f"{name}/{pin} on {net}, driven by {' '.join(i + '/' + p for i, p in drivers) or 'nothing'}")
            elif others:
                untied.append(f"{name}/{pin} on {net}, which also loads {others[0][0]}/{others[0][1]}")
    check.rule("inputs tied", gates and not untied,
               f"{len(gates)} spare gates" + (f"; {len(untied)} inputs not tied, first {untied[0]}" if untied else ""))

    # Outputs open, of the gates and of the version ties' spares
    driving = []
    for name, (group, kind) in spares.items():
        if (kind in KINDS or kind.startswith("spare_")) and name not in used:
            for pin in OUTPUT_PINS:
                if (name, pin) in on_net:
                    driving.append(f"{name}/{pin} on {on_net[(name, pin)]}")
    check.rule("outputs open", not driving,
               f"{len(driving)} spare outputs on nets" + (f", first {driving[0]}" if driving else ""))

    # Used spares: each joined to the logic, by an output on a net or an
    # input off the tie nets
    if used:
        idle = []
        for name in sorted(used):
            master = components[name][0]
            driven = any((name, pin) in on_net for pin in OUTPUT_PINS)
            loaded = False
            for pin in inputs.get(master, ()):
                net = on_net.get((name, pin))
                drivers = [inst for inst, p in nets[net][1] if inst == "PIN" or p in OUTPUT_PINS] if net else []
                if net and not (len(drivers) == 1 and drivers[0] != "PIN" and components[drivers[0]][0].startswith("sg13g2_tie")
                                and drivers[0] in spares):
                    loaded = True
            if not driven or (master in inputs and inputs[master] and not loaded):
                idle.append(name)
        check.rule("used spares", not idle,
                   f"{len(used)} spares marked used" + (f"; {len(idle)} not joined to the logic, first {idle[0]}" if idle else ""))

    # No spare pin on a scan or clock net
    touched = []
    for net, (use, pins) in nets.items():
        spare_pins = [(inst, pin) for inst, pin in pins if inst in spares]
        if not spare_pins:
            continue
        # A used spare may read a register whose output also feeds the next
        # scan cell, so only the free ones are held off scan nets
        free_pins = [(inst, pin) for inst, pin in spare_pins if inst not in used]
        scan = bool(free_pins) and (any(pin in SCAN_PINS for inst, pin in pins)
                                    or any(inst == "PIN" and pin.startswith("scan") for inst, pin in pins))
        clock = use == "CLOCK" or any(pin in CLOCK_PINS and inst not in spares for inst, pin in pins)
        if scan or clock:
            touched.append(f"{spare_pins[0][0]}/{spare_pins[0][1]} on {'scan' if scan else 'clock'} net {net}")
    check.rule("scan and clock nets", not touched,
               f"{len(touched)} spare pins on scan or clock nets" + (f", first {touched[0]}" if touched else ""))

    # Distance from every logic cell to the nearest spare of each kind, and
    # at the top apart for the band over the slices
    logic = [name for name, component in components.items()
             if component[1] is not None and component[0] in sizes and name not in spares
             and component[0].startswith("sg13g2_") and not NOT_LOGIC.match(component[0])]
    blocks = [c for c in components.values() if c[0] in block_masters and c[1] is not None]
    band = set()
    if args.band_limit is not None:
        edge = max((c[2] + sizes[c[0]][1] for c in blocks), default=None)
        west = min((c[1] for c in blocks), default=None)
        if edge is None:
            check.rule("band distance", False, "no hardened blocks to find the band over")
        else:
            band = {name for name in logic
                    if centre(components[name], sizes)[1] > edge and centre(components[name], sizes)[0] > west}
    if logic and numbered:
        worst, worst_kind = nearest_spares(logic, components, sizes, numbered)
        zones = [("distance", [i for i, name in enumerate(logic) if name not in band], args.limit)]
        if args.band_limit is not None:
            zones.append(("band distance", [i for i, name in enumerate(logic) if name in band], args.band_limit))
        for rule, members, limit in zones:
            if not members:
                check.rule(rule, False, "no logic cells to measure")
                continue
            index = max(members, key=lambda i: worst[i])
            over = sum(1 for i in members if worst[i] > limit)
            values = numpy.array([worst[i] for i in members])
            point = centre(components[logic[index]], sizes)
            check.rule(rule, over == 0,
                       f"{len(members)} logic cells, farthest {worst[index]:.1f} um from a {worst_kind[index]} "
                       f"({logic[index]} at {point[0]:.1f}, {point[1]:.1f}), 99% within "
                       f"{numpy.percentile(values, 99):.1f} um, limit {limit:.0f} um, {over} over")
    else:
        check.rule("distance", False, f"{len(logic)} logic cells and {len(numbered)} groups to measure")

    # What a further revision finds: the distance to the spares still free
    if used and logic and numbered:
        free = {group: {kind: name for kind, name in kinds.items() if name not in used} for group, kinds in numbered.items()}
        left, left_kind = nearest_spares(logic, components, sizes, free)
        index = int(numpy.argmax(left))
        print(f"check_spares: free spares only, farthest logic cell {left[index]:.1f} um from a {left_kind[index]} "
              f"({logic[index]}), 99% within {numpy.percentile(left, 99):.1f} um")

    # IDCODE version ties and their spares
    if args.version_bits:
        ties = {}
        for name, (group, kind) in spares.items():
            if kind == "version_tie":
                ties.setdefault(int(group.split("_")[1]), []).append(name)
        problems = []
        for bit in range(args.version_bits):
            found = ties.get(bit, [])
            if len(found) != 1:
                problems.append(f"bit {bit} has {len(found)} ties")
                continue
            tie = found[0]
            value = (args.version >> bit) & 1
            expected = "sg13g2_tiehi" if value else "sg13g2_tielo"
            other = "tielo" if components[tie][0] == "sg13g2_tiehi" else "tiehi"
            spare = f"spare_version_{bit}_{other}"
            if spare not in components or components[spare][0] != f"sg13g2_{other}":
                problems.append(f"bit {bit} has no {spare}")
                continue

            # The bit is held by whichever of the two drives a net: the tie,
            # or its spare once a metal revision has moved the bit
            holders = [name for name in (tie, spare) if any((name, pin) in on_net for pin in OUTPUT_PINS)]
            if len(holders) != 1:
                problems.append(f"bit {bit}: {len(holders)} of {tie} and {spare} drive a net")
                continue
            holder = holders[0]
            if components[holder][0] != expected:
                problems.append(f"bit {bit} is held by {holder} ({components[holder][0]}), {expected} for version {args.version}")
            span = math.dist(centre(components[tie], sizes), centre(components[spare], sizes))
            print(f"check_spares: version bit {bit} held by {holder} {components[holder][0]}, "
                  f"{tie} and {spare} {span:.2f} um apart")
            if span > args.beside:
                problems.append(f"bit {bit}: {spare} {span:.2f} um from its tie")
        extra = sorted(bit for bit in ties if bit >= args.version_bits)
        if extra:
            problems.append(f"ties for bits {extra}")
        check.rule("version ties", not problems,
                   f"{args.version_bits} bits of version {args.version}, spares within {args.beside:.0f} um"
                   + (f"; {problems[0]}" if problems else ""))

    if check.failed:
        print(f"check: FAIL, {' '.join(check.failed)}")
        sys.exit(1)
    print("check: PASS")


if __name__ == "__main__":
    main()
