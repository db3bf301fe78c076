#!/usr/bin/env python3
"""Cell mix of the control logic, for the spare groups."""

import argparse
import re
import sys
from collections import Counter

# Gate families that a spare group can stand in for
FAMILIES = [
    ("inverter", r"^sg13g2_inv_"),
    ("nand2", r"^sg13g2_nand2b?_"),
    ("nor2", r"^sg13g2_nor2b?_"),
    ("and-or-invert", r"^sg13g2_(a21oi|a22oi|a221oi|o21ai|a21o|a22o|o21a)_"),
    ("mux2", r"^sg13g2_mux2_"),
    ("xor2", r"^sg13g2_x(n)?or2_"),
    ("buffer", r"^sg13g2_buf_"),
    ("flip-flop", r"^sg13g2_(s)?dfr"),
    ("and/or", r"^sg13g2_(and|or)[234]_"),
    ("nand/nor 3-4", r"^sg13g2_n(and|or)[34]b?_"),
]


def liberty_outputs(path, state_groups=("ff", "latch")):
    """Output pins of each cell of a Liberty file, and the cells with a state group."""
    outputs = {}
    sequential = set()
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                outputs[cell] = set()
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            if cell and re.match(r"\s*(" + "|".join(state_groups) + r")\s*\(", line):
                sequential.add(cell)
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if found and cell and pin and found.group(1) == "output":
                outputs[cell].add(pin)
    return outputs, sequential


def read_netlist(path):
    """(name, cell, {pin: net}) of every instance of a flat netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    for found in pattern.finditer(text):
        cell, name, body = found.groups()
        if cell in keywords:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)]*?)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\")
        instances.append((name.lstrip("\\"), cell, pins))
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", action="append", required=True,
                        help="instance name prefix of a control unit's registers")
    parser.add_argument("--exclude", action="append", default=[],
                        help="regular expression of data registers left out of the cones")
    parser.add_argument("--top", type=int, default=12, help="cell types listed")
    args = parser.parse_args()

    # Read cells and netlist
    outputs, sequential = liberty_outputs(args.liberty)
    instances = read_netlist(args.netlist)
    if not instances:
        sys.exit(f"spare_mix: no instances in {args.netlist}")
    unknown = sorted({cell for _, cell, _ in instances if cell.startswith("sg13g2_") and cell not in outputs})
    if unknown:
        sys.exit(f"spare_mix: cells not in the Liberty file: {' '.join(unknown)}")
    driver = {}
    for index, (name, cell, pins) in enumerate(instances):
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                driver[net] = index
    print(f"spare_mix: {len(instances)} instances in {args.netlist}")

    # Pick the control registers
    seeds = []
    for index, (name, cell, pins) in enumerate(instances):
        if cell not in sequential:
            continue
        if not any(name.startswith(prefix) for prefix in args.prefix):
            continue
        if any(re.search(pattern, name) for pattern in args.exclude):
            continue
        seeds.append(index)
    if not seeds:
        sys.exit("spare_mix: no register matches the prefixes")
    print(f"spare_mix: {len(seeds)} control registers under {' '.join(args.prefix)}")

    # Walk each register's input cones back to registers, ports and macros
    cone = set(seeds)
    stack = list(seeds)
    while stack:
        name, cell, pins = instances[stack.pop()]
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()) or pin == "CLK":
                continue
            source = driver.get(net)
            if source is None or source in cone:
                continue
            source_cell = instances[source][1]
            if source_cell in sequential or not source_cell.startswith("sg13g2_"):
                continue
            cone.add(source)
            stack.append(source)

    # Count by cell and by family
    cells = Counter(instances[index][1] for index in cone)
    total = sum(cells.values())
    print(f"spare_mix: {total} cells in the cones")
    print(f"{'cell':<20} {'count':>6} {'share':>7}")
    for cell, count in cells.most_common(args.top):
        print(f"{cell:<20} {count:>6} {100.0 * count / total:>6.1f}%")
    families = Counter()
    for cell, count in cells.items():
        for family, pattern in FAMILIES:
            if re.search(pattern, cell):
                families[family] += count
                break
        else:
            families["other"] += count
    print(f"{'family':<20} {'count':>6} {'share':>7}")
    for family, count in families.most_common():
        print(f"{family:<20} {count:>6} {100.0 * count / total:>6.1f}%")


if __name__ == "__main__":
    main()
