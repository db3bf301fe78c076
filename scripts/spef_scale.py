#!/usr/bin/env python3
"""Scale the resistance and capacitance of a SPEF file by one factor."""

import argparse
import sys


def scale_value(line, factor):
    head, _, value = line.rstrip("\n").rpartition(" ")
    return f"{head} {float(value) * factor:.6g}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("factor", type=float)
    parser.add_argument("target")
    args = parser.parse_args()

    section = None
    nets = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            word = line.split(" ", 1)[0].strip()
            if word == "*D_NET":
                line = scale_value(line, args.factor)
                nets += 1
                section = None
            elif word in ("*CAP", "*RES"):
                section = word
            elif word in ("*CONN", "*END", "*INDUC"):
                section = None
            elif section and word and not word.startswith("//"):
                line = scale_value(line, args.factor)
            target.write(line)
    print(f"spef: {nets} nets of {args.source} scaled by {args.factor} into {args.target}")
    if nets == 0:
        print(f"spef: no nets in {args.source}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
