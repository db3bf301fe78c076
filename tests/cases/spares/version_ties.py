#!/usr/bin/env python3
"""Top netlist with the IDCODE version ties, for layout runs ahead of the RTL."""

import argparse
import re
import sys

# Version 2: bit 1 high, bits 0, 2 and 3 low
BITS = {0: "tielo", 1: "tiehi", 2: "tielo", 3: "tielo"}
OUTPUT = {"tielo": "L_LO", "tiehi": "L_HI"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    lines = open(args.netlist).read().split("\n")

    # Find the nets of the netlist's own tie cells
    nets = {}
    for index, line in enumerate(lines):
        found = re.match(r"\s*sg13g2_(tielo|tiehi)\s+\S+\s*\(", line)
        if found:
            pin = re.search(r"\.L_(LO|HI)\((\S+?)\)", lines[index + 1])
            nets[found.group(1)] = pin.group(2)
    if set(nets) != {"tielo", "tiehi"}:
        sys.exit(f"version_ties: tie nets found: {nets}")

    # Move one standard-cell load of the same value onto each version tie, so
    # that every tie drives a pin and the function stays the same
    instance = None
    taken = {}
    for index, line in enumerate(lines):
        found = re.match(r"\s*(sg13g2_\w+)\s+(\S+)\s*\(", line)
        if found:
            instance = found.group(1)
            continue
        for bit, kind in BITS.items():
            if bit in taken or instance is None or instance.startswith("sg13g2_tie") or instance.startswith("sg13g2_buf"):
                continue
            if f"({nets[kind]})" in line and ".A_DLY" not in line:
                lines[index] = line.replace(f"({nets[kind]})", f"(\\u_tap.version[{bit}] )")
                taken[bit] = line.strip()
                break
    if len(taken) != 4:
        sys.exit(f"version_ties: loads found for bits {sorted(taken)} only")

    # Add the nets and the ties before the end of the module
    end = max(i for i, line in enumerate(lines) if line.strip() == "endmodule")
    cells = []
    for bit, kind in BITS.items():
        cells.append(f"  sg13g2_{kind} \\u_tap.u_version.u_bit{bit}  (\n    .{OUTPUT[kind]}(\\u_tap.version[{bit}] )\n  );")
        print(f"version_ties: bit {bit} {kind} drives the pin of {taken[bit]}")
    first_wire = next(i for i, line in enumerate(lines) if line.strip().startswith("wire "))
    wires = [f"  wire \\u_tap.version[{bit}] ;" for bit in BITS]
    lines = lines[:first_wire] + wires + lines[first_wire:end + 0] + cells + lines[end:]
    open(args.output, "w").write("\n".join(lines))
    print(f"version_ties: {args.output} written")


if __name__ == "__main__":
    main()
