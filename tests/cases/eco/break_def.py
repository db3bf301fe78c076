#!/usr/bin/env python3
"""Copy of a change's final DEF with one fault planted, for the comparison's self-test"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--fault", required=True, choices=["held", "moved", "layer"])
    parser.add_argument("--changed", required=True, action="append", help="file of the changed nets' names")
    arguments = parser.parse_args()
    changed = set()
    for path in arguments.changed:
        with open(path) as stream:
            changed |= {line.strip() for line in stream if line.strip()}
    lines = open(arguments.def_file).read().split("\n")
    nets = next(index for index, line in enumerate(lines) if line.startswith("NETS"))
    components = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS"))

    # Net that each line of the NETS section belongs to
    owner = {}
    name = None
    for index in range(nets + 1, len(lines)):
        hit = re.match(r"\s*- (\S+)", lines[index])
        if hit:
            name = hit.group(1)
        owner[index] = name

    if arguments.fault == "held":
        # Move one wire end of a net that no edit changed by one grid step
        index = next(index for index in owner if owner[index] not in changed and re.search(r"NEW Metal2 \( \d+ \d+ \) \( \* \d+ \)", lines[index]))
        lines[index] = re.sub(r"\( \* (\d+) \)", lambda hit: f"( * {int(hit.group(1)) + 420} )", lines[index], count=1)
        print(f"break_def: a Metal2 wire of held net {owner[index]} made 0.42 um longer")
    elif arguments.fault == "moved":
        # Move one logic cell by one site
        index = next(index for index in range(components + 1, nets) if re.search(r"PLACED \( \d+ \d+ \)", lines[index]) and "FILLER" not in lines[index])
        lines[index] = re.sub(r"PLACED \( (\d+) ", lambda hit: f"PLACED ( {int(hit.group(1)) + 480} ", lines[index], count=1)
        print(f"break_def: {lines[index].split()[1]} moved by one site")
    else:
        # Lift one wire of a changed net onto TopMetal1, which every change holds
        index = next((index for index in owner if owner[index] in changed and re.search(r"(ROUTED|NEW) Metal[23] \(", lines[index])), None)
        if index is None:
            sys.exit("break_def: no Metal2 or Metal3 wire on a changed net")
        lines[index] = re.sub(r"(ROUTED|NEW) Metal[23] ", r"\1 TopMetal1 ", lines[index], count=1)
        print(f"break_def: a wire of changed net {owner[index]} lifted onto TopMetal1")

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines))


if __name__ == "__main__":
    main()
