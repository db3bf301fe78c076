#!/usr/bin/env python3
"""Scan chain check"""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_map import (ANTENNA, BUFFER, INVERTER, LATCH_HIGH, LATCH_LOW, SCAN_CLOCK, SCAN_FLOP, ChainError,
                      load_design, read_map, unescape)

BALANCE_LIMIT = 0.02
WIRE_LIMIT = 0.04
PORT_BUFFER_REACH = 50.0


class Report:
    def __init__(self):
        self.failures = []

    def rule(self, name, passed, detail):
        print("%s: %s, %s" % (name, "PASS" if passed else "FAIL", detail))
        if not passed:
            self.failures.append(name)


def spread(values):
    return (max(values) - min(values)) / float(min(values)) if values and min(values) > 0 else float("inf")


def is_scan_sink(layout, inst, pin, blocks):
    master = layout.cells[inst][0]
    if SCAN_FLOP.match(master):
        return pin == "SCD"
    if LATCH_LOW.match(master) or LATCH_HIGH.match(master):
        return pin == "D"
    if master in blocks:
        return pin.startswith("scan_in") and layout.direction(inst, pin) == "INPUT"
    return False


def net_points(layout, net):
    points = []
    for port in net["ports"]:
        point = layout.ports.get(port, {}).get("point")
        if point:
            points.append(point)
    for inst, pin in net["pins"]:
        if layout.cells[inst][1] is not None:
            points.append(layout.pin_point(inst, pin))
    return points


def hpwl(points):
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def wiring(layout, blocks):
    """Total signal wiring and scan wiring of one level, in um.

    A net that feeds only scan inputs (through buffers at most) counts whole,
    and among those the nets that reach a block's scan pin are hops. Where a
    scan input shares a net with functional loads, the branch to it is
    estimated as the distance to the nearest other pin of the net.
    """
    scan_only = {}

    def only_scan(name, depth=0):
        if name in scan_only:
            return scan_only[name]
        scan_only[name] = False
        net = layout.nets.get(name)
        if net is None or depth > 64:
            return False
        sinks = 0
        result = True
        for port in net["ports"]:
            if layout.ports.get(port, {}).get("direction") == "OUTPUT":
                sinks += 1
                result = result and port.startswith("scan_out")
        for inst, pin in net["pins"]:
            if layout.direction(inst, pin) == "OUTPUT" or ANTENNA.match(layout.cells[inst][0]):
                continue
            sinks += 1
            master = layout.cells[inst][0]
            if is_scan_sink(layout, inst, pin, blocks):
                continue
            output = "X" if BUFFER.match(master) else ("Y" if INVERTER.match(master) else None)
            if output and pin == "A" and layout.pin_net.get((inst, output)) and only_scan(layout.pin_net[(inst, output)], depth + 1):
                continue
            result = False
        scan_only[name] = result and sinks > 0
        return scan_only[name]

    # Hops: scan-only nets joined through buffers to a block's scan pin
    group = {}

    def root(name):
        while group.get(name, name) != name:
            name = group[name]
        return name

    hop_pins = set()
    for name, net in layout.nets.items():
        if not only_scan(name):
            continue
        for inst, pin in net["pins"]:
            master = layout.cells[inst][0]
            if master in blocks and pin.startswith(("scan_in", "scan_out")):
                hop_pins.add(name)
            output = "X" if BUFFER.match(master) else ("Y" if INVERTER.match(master) else None)
            if output and pin == "A" and layout.pin_net.get((inst, output)) and only_scan(layout.pin_net[(inst, output)]):
                group[root(layout.pin_net[(inst, output)])] = root(name)
    hop_roots = {root(name) for name in hop_pins}

    total = 0.0
    scan_whole = 0.0
    scan_branch = 0.0
    hops = 0.0
    unrouted = 0
    for name, net in layout.nets.items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        points = net_points(layout, net)
        if layout.routed and net["length"] is not None:
            length = net["length"]
        else:
            length = hpwl(points)
            if layout.routed and len(points) > 1:
                unrouted += 1
        total += length
        if only_scan(name):
            if root(name) in hop_roots:
                hops += length
            else:
                scan_whole += length
            continue
        scan_pins = []
        other_pins = []
        for inst, pin in net["pins"]:
            master = layout.cells[inst][0]
            if layout.cells[inst][1] is None or ANTENNA.match(master):
                continue
            point = layout.pin_point(inst, pin)
            output = "X" if BUFFER.match(master) else ("Y" if INVERTER.match(master) else None)
            if is_scan_sink(layout, inst, pin, blocks) or (
                    output and pin == "A" and layout.pin_net.get((inst, output)) and only_scan(layout.pin_net[(inst, output)])):
                scan_pins.append(point)
            else:
                other_pins.append(point)
        for port in net["ports"]:
            point = layout.ports.get(port, {}).get("point")
            if point:
                other_pins.append(point)
        if scan_pins and other_pins:
            for point in scan_pins:
                scan_branch += min(abs(point[0] - other[0]) + abs(point[1] - other[1]) for other in other_pins)
    return total, scan_whole, scan_branch, hops, unrouted


def expected_cells(design):
    """Every scan flop on the scan clock, by full name, and those on other clocks."""
    on_clock = set()
    off_clock = set()
    for inst in design.top.scan_flops():
        source, _ = design.top.clock_source(inst, "CLK")
        (on_clock if source == SCAN_CLOCK else off_clock).add(unescape(inst))
    for path, cell in design.top.cells.items():
        block = design.blocks.get(cell[0])
        if block is None:
            continue
        top_source = design.block_clock.get(path, (None, 0))[0]
        for inst in block.scan_flops():
            source, _ = block.clock_source(inst, "CLK")
            name = path + "/" + unescape(inst)
            (on_clock if source == SCAN_CLOCK and top_source == SCAN_CLOCK else off_clock).add(name)
    return on_clock, off_clock


def compare_map(chains, path):
    """Every cell of the traced chains once in the map, at its chain, position and place."""
    rows = {}
    mismatches = []
    for row in read_map(path):
        if row["instance"] in rows:
            mismatches.append("%s twice in the map" % row["instance"])
        rows[row["instance"]] = row
    count = 0
    for chain in chains:
        for element in chain["elements"]:
            count += 1
            row = rows.pop(element["instance"], None)
            if row is None:
                mismatches.append("%s missing" % element["instance"])
                continue
            try:
                same_cell = (int(row["chain"]) == chain["index"] and int(row["position"]) == element["position"]
                             and row["master"] == element["master"] and row["clock_edge"] == element["edge"])
                same_place = (abs(float(row["x_um"]) - element["x"]) < 0.01 and abs(float(row["y_um"]) - element["y"]) < 0.01
                              and row["orient"] == element["orient"])
            except (KeyError, TypeError, ValueError):
                mismatches.append("%s unreadable" % element["instance"])
                continue
            if not same_cell:
                mismatches.append("%s at another chain position or cell" % element["instance"])
            elif not same_place:
                mismatches.append("%s misplaced" % element["instance"])
    mismatches.extend("%s not on a chain" % name for name in rows)
    return count, mismatches


def structure(design, chains):
    """Chain i runs a falling-edge head, its own slice and port pair, and a lockup latch at each crossing."""
    instances = sorted((path for path, cell in design.top.cells.items() if cell[0] in design.blocks),
                       key=lambda name: (len(name), name))
    problems = []
    if not instances or len(chains) % len(instances):
        return ["%d chains do not divide among %d block instances" % (len(chains), len(instances))]
    per_block = len(chains) // len(instances)
    for chain in chains:
        index = chain["index"]
        elements = chain["elements"]
        expected = (instances[index // per_block], "scan_in[%d]" % (index % per_block), "scan_out[%d]" % (index % per_block))
        crossed = [(crossing["instance"], crossing["in"], crossing["out"]) for crossing in chain["crossings"]]
        if crossed != [expected]:
            problems.append("chain %d crosses %s, not %s %s to %s" % (
                index, "; ".join("%s %s to %s" % item for item in crossed) or "no block", *expected))
            continue
        crossing = chain["crossings"][0]
        first, last = crossing["first"], crossing["last"]
        if not any(element["kind"] == "flop" for element in elements[first:last + 1]):
            problems.append("chain %d runs through %s without a flop" % (index, expected[0]))
        if first == 0 or elements[first - 1]["kind"] != "latch" or elements[first - 1]["path"]:
            problems.append("chain %d enters %s without a lockup latch at the top" % (index, expected[0]))
        if last < first or elements[last]["kind"] != "latch":
            problems.append("chain %d leaves %s without a lockup latch in it" % (index, expected[0]))
        if not elements or elements[0]["path"] or elements[0]["kind"] != "flop" or elements[0]["edge"] != "fall":
            problems.append("chain %d does not start on a falling-edge head register at the top" % index)

    # One buffer at every scan input of a block
    for name, block in sorted(design.blocks.items()):
        for port, info in sorted(block.ports.items()):
            if not port.startswith("scan_in") or info["direction"] != "INPUT":
                continue
            net = block.nets.get(info["net"], {"pins": []})
            loads = [load for load in net["pins"] if not ANTENNA.match(block.cells[load[0]][0])]
            if len(loads) != 1 or not BUFFER.match(block.cells[loads[0][0]][0]):
                problems.append("%s/%s drives %d load(s), not one buffer" % (name, port, len(loads)))
            elif info["point"] and abs(block.pin_point(*loads[0])[0] - info["point"][0]) + abs(
                    block.pin_point(*loads[0])[1] - info["point"][1]) > PORT_BUFFER_REACH:
                problems.append("%s/%s drives a buffer farther than %.0f um" % (name, port, PORT_BUFFER_REACH))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check the scan chains of the top and its blocks")
    parser.add_argument("top_def")
    parser.add_argument("--block", action="append", default=[], help="DEF of a hardened block")
    parser.add_argument("--lef", action="append", default=[], help="abstract LEF of a hardened block")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--map", help="scan-cell map to compare with the layout")
    args = parser.parse_args()

    for path in [args.top_def] + args.block + args.lef + ([args.map] if args.map else []):
        if not os.path.exists(path):
            print("check: FAIL, missing %s" % path)
            return 1
    print("check: reading %s and %d block(s)" % (args.top_def, len(args.block)))
    design = load_design(args.top_def, args.block, args.lef)
    report = Report()

    # Trace every chain from its scan_in port
    try:
        chains = design.chains(args.chains)
    except ChainError as error:
        report.rule("trace", False, str(error))
        return 1
    wrong_ends = ["%s ends at %s" % (chain["start"], chain["end"]) for chain in chains
                  if chain["end"] != "scan_out[%d]" % chain["index"]]
    report.rule("trace", not wrong_ends, "; ".join(wrong_ends) if wrong_ends else
                "%d chains from scan_in to scan_out" % len(chains))

    # Each chain through its own slice, with lockup latches at the crossings
    problems = structure(design, chains)
    report.rule("structure", not problems, "; ".join(problems[:3]) + (" and %d more" % (len(problems) - 3) if len(problems) > 3 else "")
                if problems else "every chain starts on a falling-edge head, crosses its own slice at its own port pair "
                "with a lockup latch at each crossing, and every slice scan input drives one buffer")

    # Every scan flop on the scan clock on exactly one chain
    on_clock, off_clock = expected_cells(design)
    seen = {}
    for chain in chains:
        for element in chain["elements"]:
            seen[element["instance"]] = seen.get(element["instance"], 0) + 1
    flops = {name for name, count in seen.items() if name in on_clock or name in off_clock}
    missing = sorted(on_clock - flops)
    stray = sorted(name for name in flops if name in off_clock)
    twice = sorted(name for name, count in seen.items() if count > 1)
    problems = (["%d scan flops off every chain (%s)" % (len(missing), ", ".join(missing[:3]))] if missing else []) \
        + (["%d flops on other clocks on a chain (%s)" % (len(stray), ", ".join(stray[:3]))] if stray else []) \
        + (["%d cells on more than one chain" % len(twice)] if twice else [])
    report.rule("coverage", not problems, "; ".join(problems) if problems else
                "%d scan flops on the chains, %d on other clocks left off" % (len(on_clock), len(off_clock)))

    # Balance of cells and of shift cycles
    cells = [len(chain["elements"]) for chain in chains]
    cycles = [chain["elements"][-1]["position"] + 1 if chain["elements"] else 0 for chain in chains]
    latches = [sum(1 for element in chain["elements"] if element["kind"] == "latch") for chain in chains]
    report.rule("balance", spread(cells) <= BALANCE_LIMIT and spread(cycles) <= BALANCE_LIMIT,
                "cells %d to %d (%.2f%%), shift cycles %d to %d (%.2f%%), %d to %d lockup latches, limit %.0f%%" % (
                    min(cells), max(cells), 100 * spread(cells), min(cycles), max(cycles), 100 * spread(cycles),
                    min(latches), max(latches), 100 * BALANCE_LIMIT))

    # One bit per flop: no flop shares its position with the cell before it
    shadows = ["chain %d position %d: %s" % (chain["index"], element["position"], element["instance"])
               for chain in chains for element in chain["elements"]
               if element["shadow"] and element["kind"] == "flop"]
    report.rule("order", not shadows, "; ".join(shadows[:3]) + (" and %d more" % (len(shadows) - 3) if len(shadows) > 3 else "")
                if shadows else "every flop holds a bit of its own")

    # Chain ends: a rising-edge flop that is no synchronizer's first stage
    bad_ends = []
    for chain in chains:
        last = chain["elements"][-1] if chain["elements"] else None
        if last is None or last["kind"] != "flop" or last["edge"] != "rise" or last["sync_first"]:
            bad_ends.append("chain %d ends on %s" % (chain["index"], last["instance"] if last else "nothing"))
    report.rule("ends", not bad_ends, "; ".join(bad_ends[:3]) if bad_ends else
                "every chain ends on a rising-edge flop, none on a synchronizer's first stage")

    # The exported map agrees with the layout
    if args.map:
        count, mismatches = compare_map(chains, args.map)
        report.rule("map", not mismatches, "; ".join(mismatches[:3]) + (" and %d more" % (len(mismatches) - 3) if len(mismatches) > 3 else "")
                    if mismatches else "%d cells agree with %s" % (count, args.map))

    # Scan wiring against all signal wiring, blocks counted once per instance
    total = 0.0
    parts = {"slice tours": 0.0, "top tours": 0.0, "hops": 0.0}
    routed = design.top.routed
    levels = [(design.top, 1)]
    for name, block in design.blocks.items():
        levels.append((block, sum(1 for cell in design.top.cells.values() if cell[0] == name)))
    for layout, copies in levels:
        level_total, whole, branch, hops, unrouted = wiring(layout, design.blocks)
        routed = routed and layout.routed
        print("wire %s: %s, total %.1f mm, scan-only nets %.1f mm, scan branches of shared nets %.1f mm (estimate), "
              "hops %.1f mm, %d cop%s%s" % (
                  layout.design, "routed" if layout.routed else "placed, HPWL estimate", level_total / 1000, whole / 1000,
                  branch / 1000, hops / 1000, copies, "y" if copies == 1 else "ies",
                  ", %d nets unrouted" % unrouted if unrouted else ""))
        total += copies * level_total
        parts["top tours" if layout is design.top else "slice tours"] += copies * (whole + branch)
        parts["hops"] += copies * hops
    scan = sum(parts.values())
    print("wire parts: %s" % ", ".join("%s %.1f mm (%.2f%%)" % (
        name, value / 1000, 100 * value / total if total else 0.0) for name, value in parts.items()))
    share = scan / total if total else float("inf")
    report.rule("wire", share < WIRE_LIMIT, "scan %.1f mm of %.1f mm, %.2f%%, limit %.0f%%%s" % (
        scan / 1000, total / 1000, 100 * share, 100 * WIRE_LIMIT, "" if routed else ", estimate from placement"))

    if report.failures:
        print("check: FAIL (%s)" % ", ".join(report.failures))
        return 1
    print("check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
