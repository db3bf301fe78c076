#!/usr/bin/env python3
"""Hold-buffer area against standard-cell area, by level and for the whole chip."""

import argparse
import re
import sys


def cell_sizes(lef_paths):
    """Area in um2 of each core cell, without fill and decap (CLASS CORE SPACER)."""
    sizes = {}
    for path in lef_paths:
        macro = None
        kind = ""
        size = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, kind, size = words[1], "", None
                elif macro and words[0] == "CLASS":
                    kind = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    size = float(words[1]) * float(words[3])
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    if kind.startswith("CORE") and kind != "CORE SPACER" and size is not None:
                        sizes[macro] = size
                    macro = None
    return sizes


def components(def_path):
    """(instance, master) of every component of a DEF file."""
    found = []
    inside = False
    entry = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = entry.match(line)
                if match:
                    found.append((match.group(1).replace("\\", ""), match.group(2)))
    if not found:
        sys.exit(f"hold-area: no components in {def_path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "DEF"),
                        help="a level and its DEF; blocks named after a level count with that level's figures")
    parser.add_argument("--pattern", default=r"^hold[0-9]+$",
                        help="name of a hold buffer, as the timing repair gives it")
    parser.add_argument("--delay-cells", default=r"dlygate",
                        help="masters that serve only hold; counted as hold buffers whatever their name")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    pattern = re.compile(args.pattern)
    delay = re.compile(args.delay_cells)
    figures = {}
    failed = False
    print(f"hold-area: buffers named {args.pattern} and cells {args.delay_cells}, limit {args.limit_pct}% of cell area")
    print(f"{'level':<14} {'cells':>8} {'cell um2':>12} {'hold bufs':>9} {'hold um2':>10} {'share':>7}")
    for name, def_path in args.level:
        cells = 0
        cell_area = 0.0
        hold_count = 0
        hold_area = 0.0
        masters = {}
        blocks = {}
        for instance, master in components(def_path):
            local = instance.rsplit("/", 1)[-1]
            if master in sizes:
                cells += 1
                cell_area += sizes[master]
                if pattern.match(local) or delay.search(master):
                    hold_count += 1
                    hold_area += sizes[master]
                    masters[master] = masters.get(master, 0) + 1
            elif master in figures:
                blocks[master] = blocks.get(master, 0) + 1
        own = (cells, cell_area, hold_count, hold_area)
        # Blocks already measured add their cells once per copy
        for master, copies in blocks.items():
            inner = figures[master]
            cells += copies * inner[0]
            cell_area += copies * inner[1]
            hold_count += copies * inner[2]
            hold_area += copies * inner[3]
        figures[name] = own
        for label, values in [(name, own)] + ([(f"{name} flat", (cells, cell_area, hold_count, hold_area))] if blocks else []):
            share = 100.0 * values[3] / values[1] if values[1] else 0.0
            verdict = "PASS" if share < args.limit_pct else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{label:<14} {values[0]:>8} {values[1]:>12.1f} {values[2]:>9} {values[3]:>10.1f} {share:>6.2f}% {verdict}")
        if masters:
            print(f"hold-area: {name} hold buffers by cell: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
        if own[0] == 0:
            print(f"hold-area: {name} has no standard cells in {def_path}")
            failed = True
    print("hold-area: FAIL" if failed else "hold-area: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
