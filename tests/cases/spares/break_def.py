#!/usr/bin/env python3
"""Copy of a DEF with one spare fault planted, for the spare check's self-test."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--fault", required=True, choices=["untie", "missing", "drive", "idle", "version"])
    parser.add_argument("--group", default="3")
    parser.add_argument("--used", help="list of used spares to write, for the idle fault")
    args = parser.parse_args()
    lines = open(args.def_file).read().split("\n")
    nets = next(i for i, line in enumerate(lines) if line.startswith("NETS"))

    # A functional net: driven by a gate output and loading another gate
    functional = None
    for index in range(nets + 1, len(lines)):
        line = lines[index]
        if re.match(r"\s*-\s+_\d+_\s", line) and re.search(r"\( _\d+_ Y \)", line) and "spare_" not in line:
            functional = index
            break
    if functional is None:
        sys.exit("break_def: no functional net found")
    name = lines[functional].split()[1]

    if args.fault == "untie":
        pin = f"( spare_{args.group}_nand2 A )"
        tie = next(i for i in range(nets, len(lines)) if pin in lines[i])
        lines[tie] = lines[tie].replace(pin + " ", "").replace(pin, "")
        lines[functional] = lines[functional].replace(" + USE", f" {pin} + USE", 1)
        print(f"break_def: spare_{args.group}_nand2/A moved from its tie net to {name}")
    elif args.fault == "drive":
        pin = f"( spare_{args.group}_inv Y )"
        lines[functional] = lines[functional].replace(" + USE", f" {pin} + USE", 1)
        print(f"break_def: spare_{args.group}_inv/Y put on {name}")
    elif args.fault == "idle":
        if not args.used:
            sys.exit("break_def: the idle fault needs --used")
        with open(args.used, "w") as handle:
            handle.write(f"spare_{args.group}_nand2\n")
        print(f"break_def: spare_{args.group}_nand2 listed as used, left tied")
    elif args.fault == "version":
        pin = "( spare_version_0_tiehi L_HI )"
        net = next((i for i in range(nets, len(lines)) if re.match(r"\s*-\s+u_tap\.version\\\[0\\\]\s", lines[i])), None)
        if net is None:
            sys.exit("break_def: no net u_tap.version[0]")
        lines[net] = lines[net].replace(" ( ", f" {pin} ( ", 1)
        print("break_def: spare_version_0_tiehi/L_HI put on u_tap.version[0] beside its tie")
    else:
        cell = f"spare_{args.group}_xor2"
        kept = []
        for index, line in enumerate(lines):
            if index < nets and re.match(rf"\s*-\s+{cell}\s", line):
                continue
            kept.append(re.sub(rf"\( {cell} \w+ \) ?", "", line) if index > nets else line)
        if len(kept) == len(lines):
            sys.exit(f"break_def: no {cell} in the DEF")
        lines = kept
        print(f"break_def: {cell} removed")
    open(args.output, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
