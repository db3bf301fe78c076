#!/usr/bin/env python3
"""Check the IDCODE version ties of a top netlist"""

import argparse
import re
import sys

from spare_mix import liberty_outputs

TIE_PREFIX = "u_tap.u_version.u_bit"
SPARE_PREFIX = "spare_version_"
CAPTURE_PREFIX = "u_tap.data_shift"
VERSION_LSB = 28
TIE_CELLS = {0: ("sg13g2_tielo", "L_LO"), 1: ("sg13g2_tiehi", "L_HI")}

# Clock gates hold their state in a statetable group, so they count as sequential here
STATE_GROUPS = ("ff", "latch", "ff_bank", "statetable")


def read_netlist(path, top):
    """Return the instances of the top module as (cell, name, {pin: net})."""
    with open(path) as stream:
        text = stream.read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if start is None:
        sys.exit(f"version_ties: FAIL, no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = re.sub(r"//[^\n]*", "", text[start.end():end])
    instances = []
    for statement in body.split(";"):
        hit = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if hit is None or hit.group(1) in ("wire", "input", "output", "inout", "assign", "reg", "supply0", "supply1"):
            continue
        name = hit.group(2).lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", hit.group(3)):
            if pin.group(2) is not None:
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances.append((hit.group(1), name, pins))
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", required=True, help="Liberty of the standard cells")
    parser.add_argument("--top", default="chipinge_va")
    parser.add_argument("--version", type=lambda value: int(value, 0), required=True, help="version that the ties must give")
    parser.add_argument("--depth", type=int, default=4, help="gates allowed between a tie and its capture flip-flop")
    arguments = parser.parse_args()

    outputs, sequential = liberty_outputs(arguments.lib, STATE_GROUPS)
    instances = read_netlist(arguments.netlist, arguments.top)
    print(f"version_ties: {len(instances)} instances in {arguments.netlist}")

    # Index drivers and loads of every net
    drivers = {}
    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                drivers.setdefault(net, []).append((cell, name, pin))
            else:
                loads.setdefault(net, []).append((cell, name, pin))

    by_name = {name: pins for cell, name, pins in instances}
    failures = []
    tie_nets = {}
    for bit in range(4):
        name = f"{TIE_PREFIX}{bit}"
        found = [(cell, pins) for cell, instance, pins in instances if instance == name]
        if len(found) != 1:
            failures.append(f"bit {bit}: {len(found)} instances named {name}, expected one")
            continue

        # A metal revision may move the bit onto the spare tie beside it, and
        # leave the named tie open: the bit is whichever of them drives a net
        candidates = [(cell, instance, pins) for cell, instance, pins in instances
                      if instance == name or instance.startswith(f"{SPARE_PREFIX}{bit}_")]
        holders = [(cell, instance, pins) for cell, instance, pins in candidates
                   if any(pin in outputs.get(cell, ()) and not net.startswith(("1'b", "1'h")) for pin, net in pins.items())]
        if len(holders) > 1:
            failures.append(f"bit {bit}: {' and '.join(instance for _, instance, _ in holders)} all drive nets")
            continue
        cell, name, pins = holders[0] if holders else found[0]
        level = (arguments.version >> bit) & 1
        expected_cell, pin = TIE_CELLS[level]
        if cell != expected_cell:
            failures.append(f"bit {bit}: {name} is {cell}, expected {expected_cell} for version {arguments.version}")
            continue
        net = pins.get(pin)
        if net is None or net.startswith(("1'b", "1'h")):
            failures.append(f"bit {bit}: {name} pin {pin} drives no net")
            continue
        tie_nets[bit] = net

        # Check that the tie alone drives its net and that gates read it
        if len(drivers.get(net, [])) != 1:
            failures.append(f"bit {bit}: net {net} has {len(drivers.get(net, []))} drivers")
        readers = loads.get(net, [])
        if not readers:
            failures.append(f"bit {bit}: net {net} has no load")
            continue
        for reader_cell, reader, reader_pin in readers:
            if reader_cell.startswith(("sg13g2_tie", "sg13g2_buf")) or reader_cell in sequential or reader_cell not in outputs:
                failures.append(f"bit {bit}: net {net} reaches {reader_cell} {reader} pin {reader_pin}, not a logic gate")

        # Follow the gates from the net to the capture flip-flop of its bit
        capture = f"{CAPTURE_PREFIX}[{VERSION_LSB + bit}]"
        frontier = {net}
        reached = None
        for depth in range(1, arguments.depth + 2):
            following = set()
            for current in frontier:
                for reader_cell, reader, reader_pin in loads.get(current, []):
                    if reader_cell in sequential:
                        q_nets = {pins_net for pins_pin, pins_net in by_name[reader].items()
                                  if pins_pin in outputs.get(reader_cell, ())}
                        if reader.startswith(capture) or capture in q_nets:
                            reached = (reader, reader_pin, depth - 1)
                        continue
                    for out_pin in outputs.get(reader_cell, ()):
                        out_net = by_name[reader].get(out_pin)
                        if out_net is not None:
                            following.add(out_net)
            if reached is not None:
                break
            frontier = following
        if reached is None:
            failures.append(f"bit {bit}: net {net} does not reach {capture} within {arguments.depth} gates")
            continue
        gates = ", ".join(f"{c} {n}" for c, n, _ in readers)
        print(f"version_ties: bit {bit}: {cell} {name} drives {net}, read by {gates}, "
              f"reaches {reached[0]} pin {reached[1]} through {reached[2]} gates")

    if len(set(tie_nets.values())) != len(tie_nets):
        failures.append("two version ties share a net")

    for failure in failures:
        print(f"version_ties: FAIL {failure}")
    if failures:
        print(f"version_ties: FAIL, {len(failures)} problems")
        return 1
    print(f"version_ties: PASS, version {arguments.version} from four ties, each on its own net into the capture logic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
