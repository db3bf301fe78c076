#!/usr/bin/env python3
"""Swap two neighbouring scan cells of a netlist"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist_tie import connection, instance_span  # noqa: E402
from scan_map import SCAN_FLOP, read_map  # noqa: E402


def netlist_name(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else "\\" + name


def main():
    parser = argparse.ArgumentParser(description="Restitch cells A, B, C of a chain as B, A, C, so that A and B trade positions")
    parser.add_argument("netlist")
    parser.add_argument("map")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=0)
    args = parser.parse_args()

    rows = [row for row in read_map(args.map) if int(row["chain"]) == args.chain]
    rows.sort(key=lambda row: int(row["position"]))
    top_flop = lambda row: "/" not in row["instance"] and SCAN_FLOP.match(row["master"])
    chosen = None
    for k in range(1, len(rows) - 2):
        a, b, c = rows[k:k + 3]
        if top_flop(a) and top_flop(b) and top_flop(c) and a["clock_edge"] == b["clock_edge"] \
                and int(b["position"]) == int(a["position"]) + 1:
            chosen = (a, b, c)
            break
    if chosen is None:
        print("scan swap: FAIL, chain %d has no three flops in a row at this level" % args.chain)
        return 1

    with open(args.netlist) as handle:
        text = handle.read()
    spans = []
    for row in chosen:
        _, start, end = instance_span(text, name=netlist_name(row["instance"]))
        spans.append(connection(text, start, end, "SCD"))
    old = [text[first:last] for first, last in spans]

    # A takes what fed C (B's output), B what fed A, C what fed B (A's output)
    new = [old[2], old[0], old[1]]
    for (first, last), expression in sorted(zip(spans, new), reverse=True):
        text = text[:first] + expression + text[last:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print("scan swap: chain %d positions %s and %s, %s and %s, now stitched in the other order, written to %s" % (
        args.chain, chosen[0]["position"], chosen[1]["position"], chosen[0]["instance"], chosen[1]["instance"], args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
