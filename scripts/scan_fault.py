#!/usr/bin/env python3
"""Scan chain faults for the shift self-test"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist_tie import connection, instance_span  # noqa: E402
from scan_map import SCAN_FLOP, read_map  # noqa: E402

SLICE = re.compile(r"^(u_slice\d+)/(.+)$")
LISTED_POSITIONS = 8


def netlist_name(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else "\\" + name


def local_name(row, level):
    """Name of a map cell inside the netlist of its level, or None for a cell of the other level."""
    slice_cell = SLICE.match(row["instance"])
    if level == "top":
        return None if slice_cell else row["instance"]
    return slice_cell.group(2) if slice_cell else None


def neighbours(rows, level, count):
    """The first count flip-flops in a row of one level and one clock edge, with no latch between."""
    for k in range(1, len(rows) - count):
        group = rows[k:k + count]
        if all(local_name(row, level) and SCAN_FLOP.match(row["master"]) for row in group) \
                and len({row["clock_edge"] for row in group}) == 1 \
                and all(int(later["position"]) == int(earlier["position"]) + 1 for earlier, later in zip(group, group[1:])):
            return group
    return None


def chains_through(rows, level, instance):
    """Chains whose map holds the slice cell instance, in any slice, with its position there."""
    found = {}
    for row in rows:
        if local_name(row, level) == instance:
            found[int(row["chain"])] = int(row["position"])
    return found


def positions_pattern(failing):
    """The testbench's list of failing positions for one chain, as a regular expression."""
    listed = failing[:LISTED_POSITIONS]
    text = "positions " + " ".join(str(position) for position in listed)
    if len(failing) > LISTED_POSITIONS:
        text += " and %d more" % (len(failing) - LISTED_POSITIONS)
    return text


def main():
    parser = argparse.ArgumentParser(description="Swap two neighbouring scan cells of a netlist, or drive both from one output")
    parser.add_argument("netlist")
    parser.add_argument("map")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["swap", "short"], required=True)
    parser.add_argument("--level", choices=["top", "slice"], default="top",
                        help="netlist level that the cells belong to")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--expect", required=True, help="file for the lines that the testbench log must hold")
    args = parser.parse_args()

    rows = read_map(args.map)
    if not rows:
        print("scan fault: FAIL, %s holds no cells" % args.map)
        return 1
    lengths = {}
    for row in rows:
        chain = int(row["chain"])
        lengths[chain] = max(lengths.get(chain, 0), int(row["position"]) + 1)
    chain_rows = sorted((row for row in rows if int(row["chain"]) == args.chain), key=lambda row: int(row["position"]))

    # pick the cells
    chosen = neighbours(chain_rows, args.level, 3)
    if chosen is None:
        print("scan fault: FAIL, chain %d has no three %s flip-flops in a row" % (args.chain, args.level))
        return 1
    names = [local_name(row, args.level) for row in chosen]

    with open(args.netlist) as handle:
        text = handle.read()
    spans = []
    for name in names:
        _, start, end = instance_span(text, name=netlist_name(name))
        spans.append(connection(text, start, end, "SCD"))
    old = [text[first:last] for first, last in spans]

    # A, B, C restitched as B, A, C, or B driven from what drives A
    if args.fault == "swap":
        new = [old[2], old[0], old[1]]
    else:
        new = [old[0], old[0], old[2]]
    for (first, last), expression in sorted(zip(spans, new), reverse=True):
        text = text[:first] + expression + text[last:]
    with open(args.output, "w") as handle:
        handle.write(text)

    # expected testbench lines, for every chain that holds the cells
    expect = []
    for chain, first in sorted(chains_through(rows, args.level, names[0]).items()):
        if args.fault == "swap":
            failing = [first, first + 1]
            expect.append(r"^scan: chain +%d: scan_out follows scan_in by %d shifts, pattern intact, [0-9]+ cell errors$"
                          % (chain, lengths[chain] - 1))
        else:
            failing = list(range(first + 1, lengths[chain]))
            expect.append(r"^scan: ERROR chain %d: scan_out follows scan_in by %d shifts, the map has %d positions$"
                          % (chain, lengths[chain] - 2, lengths[chain]))
        expect.append(r"^scan: ERROR chain %d: [0-9]+ cell errors at %s$" % (chain, positions_pattern(failing)))
    with open(args.expect, "w") as handle:
        handle.write("\n".join(expect) + "\n")

    what = "stitched in the other order" if args.fault == "swap" else "both driven from what drives the first"
    print("scan fault: chain %d positions %s and %s, %s and %s, %s, in %d chains, written to %s" % (
        args.chain, chosen[0]["position"], chosen[1]["position"], names[0], names[1], what,
        len(expect) // 2, args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
