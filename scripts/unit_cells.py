#!/usr/bin/env python3
"""Cell count of a flat netlist by unit."""

import argparse
import sys
from collections import Counter, defaultdict

from spare_mix import liberty_outputs, read_netlist


def unit_of(name):
    return name.split(".")[0] if "." in name else "(top level)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    args = parser.parse_args()

    # Read cells and netlist
    outputs, sequential = liberty_outputs(args.liberty)
    instances = read_netlist(args.netlist)
    if not instances:
        print("unit_cells: FAIL, no instances in %s" % args.netlist)
        return 1
    print("unit_cells: %d instances in %s" % (len(instances), args.netlist))

    # Standard cells only; macros and blocks end the cones
    loads = defaultdict(list)
    driven = {}
    for name, cell, pins in instances:
        for pin, net in pins.items():
            if cell in outputs and pin in outputs[cell]:
                driven[name] = driven.get(name, []) + [net]
            else:
                loads[net].append((name, cell))
    unknown = sorted({cell for _, cell, _ in instances if cell.startswith("sg13g2_") and cell not in outputs})
    if unknown:
        print("unit_cells: FAIL, cells missing from the Liberty: %s" % " ".join(unknown))
        return 1

    # Each register, macro and block counts to the unit of its name; a gate
    # counts to the unit whose registers its outputs reach most often
    reached = {}

    def units_reached(name, cell):
        if name in reached:
            return reached[name]
        reached[name] = Counter()
        found = Counter()
        for net in driven.get(name, []):
            for load, load_cell in loads[net]:
                if load_cell in sequential or not load_cell.startswith("sg13g2_"):
                    found[unit_of(load)] += 1
                else:
                    found.update(units_reached(load, load_cell))
        reached[name] = found
        return found

    sys.setrecursionlimit(100000)
    counts = Counter()
    for name, cell, pins in instances:
        if not cell.startswith("sg13g2_"):
            continue
        if cell in sequential or cell.startswith("sg13g2_tie"):
            counts[unit_of(name)] += 1
            continue
        found = units_reached(name, cell)
        counts[found.most_common(1)[0][0] if found else "(ports)"] += 1

    # Report
    total = sum(counts.values())
    print("%-24s %8s %7s" % ("unit", "cells", "share"))
    for unit, count in counts.most_common():
        print("%-24s %8d %6.1f%%" % (unit, count, 100.0 * count / total))
    print("%-24s %8d" % ("total", total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
