#!/usr/bin/env python3
"""Worst static IR drop of each level and rail at a scaled load, against its limit."""

import argparse
import csv
import os
import sys

LOADS = ("func", "shift")
NETS = ("VDD", "VSS")


def summary(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            values[key] = value
    return values


def worst_drop(path, net, supply):
    """Largest drop in volts from the rail's own voltage, and where."""
    worst = None
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    if worst is None:
        sys.exit(f"ir: no voltages in {path}")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the load runs")
    parser.add_argument("--limit", action="append", required=True, metavar="LEVEL=PCT",
                        help="drop limit of a level in percent of the supply, per rail")
    parser.add_argument("--scale", type=float, default=1.25,
                        help="factor on the load; the drop of a resistive grid scales with it")
    args = parser.parse_args()

    limits = dict((level, float(value)) for level, value in (entry.split("=") for entry in args.limit))
    failed = False
    print(f"ir: drop at {args.scale} times each load, fed at the rail taps only")
    print(f"{'level':<12} {'load':<6} {'power mW':>9} {'rail':<4} {'drop mV':>8} {'scaled %':>8} {'limit %':>7}  worst at")
    for level, limit in limits.items():
        worst_pct = {}
        for load in LOADS:
            path = os.path.join(args.folder, f"{level}_{load}.summary")
            if not os.path.exists(path):
                print(f"ir: {level} has no {load} run in {args.folder}")
                failed = True
                continue
            values = summary(path)
            supply = float(values["supply_v"])
            power_mw = float(values["power_w"]) * 1e3
            for net in NETS:
                drop, instance, x, y = worst_drop(os.path.join(args.folder, f"{level}_{load}.{net}.csv"), net, supply)
                scaled = 100.0 * drop * args.scale / supply
                worst_pct[net] = max(worst_pct.get(net, 0.0), scaled)
                verdict = "PASS" if scaled <= limit else "FAIL"
                print(f"{level:<12} {load:<6} {power_mw:>9.2f} {net:<4} {drop * 1e3:>8.2f} {scaled:>8.3f} {limit:>7.2f}  "
                      f"{instance} ({x:.1f}, {y:.1f}) {verdict}")
        for net in NETS:
            if net in worst_pct and worst_pct[net] > limit:
                failed = True
        if worst_pct:
            print(f"ir: {level} worst " + ", ".join(f"{net} {pct:.3f}%" for net, pct in worst_pct.items()) + f" against {limit}%")
    print("ir: FAIL" if failed else "ir: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
