#!/usr/bin/env python3
"""Spare-cell map of a level."""

import argparse
import csv
import sys

from spare_def import read_def, spare_group


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--used", help="list of the spares that a metal revision has taken, one instance a line")
    args = parser.parse_args()

    # Spares already taken, which the map marks as used
    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {line.split("#")[0].strip() for line in handle} - {""}

    # Collect the spares and version ties
    print(f"spare_map: reading {args.def_file}")
    dbu, components, nets = read_def(args.def_file)
    rows = []
    for name, (master, x, y, orient) in components.items():
        found = spare_group(name)
        if found is None:
            continue
        if x is None:
            sys.exit(f"spare_map: {name} is not placed")
        rows.append((name, master, found[0], "%.3f" % x, "%.3f" % y, orient))
    if not rows:
        sys.exit(f"spare_map: no spare cells in {args.def_file}")
    unknown = sorted(used - {row[0] for row in rows})
    if unknown:
        sys.exit(f"spare_map: {len(unknown)} used instances are no spares of {args.def_file}, first {unknown[0]}")

    # Write them by group
    def order(row):
        group = row[2]
        return (group.startswith("version"), int(group.split("_")[-1]), row[0])
    rows.sort(key=order)
    header = ["instance", "cell", "group", "x_um", "y_um", "orientation"]
    if args.used:
        header.append("state")
        rows = [row + ("used" if row[0] in used else "spare",) for row in rows]
    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)
    groups = {row[2] for row in rows}
    print(f"spare_map: {len(rows)} cells in {len(groups)} groups written to {args.output}"
          + (f", {len(used)} marked used" if args.used else ""))


if __name__ == "__main__":
    main()
