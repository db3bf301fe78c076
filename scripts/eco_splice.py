#!/usr/bin/env python3
"""Splice the changed nets of a metal-only change into the released DEF"""

import argparse
import sys

import eco_def


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="released DEF")
    parser.add_argument("routed", help="DEF of the change's routing session")
    parser.add_argument("--changed", required=True, help="file of the changed nets' names, one a line")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.changed) as stream:
        changed = [line.strip() for line in stream if line.strip()]
    print(f"eco_splice: {len(changed)} changed nets from {arguments.routed}")

    parts, start_nets = eco_def.read_nets(arguments.start)
    _, routed_nets = eco_def.read_nets(arguments.routed)

    # Take each changed net's entry from the routing session
    nets = dict(start_nets)
    added = 0
    for name in changed:
        if name not in routed_nets:
            sys.exit(f"eco_splice: FAIL, changed net {name} is not in {arguments.routed}")
        if not eco_def.routing(routed_nets[name]) and len(eco_def.connections(routed_nets[name])) > 1:
            sys.exit(f"eco_splice: FAIL, changed net {name} has pins but no wiring")
        if name not in nets:
            added += 1
        nets[name] = routed_nets[name]

    # Write the released DEF with the new NETS section
    eco_def.write_def(parts, nets, arguments.output)
    print(f"eco_splice: {len(changed) - added} nets replaced, {added} added, {len(nets)} nets in {arguments.output}")


if __name__ == "__main__":
    main()
