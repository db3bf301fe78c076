#!/usr/bin/env python3
"""Fold one tie cell of a netlist into its readers, as constant propagation would"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", required=True, help="instance name as written in the netlist, without the escape")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()

    # Find the tie and its net
    pattern = re.escape("\\" + arguments.instance + " ")
    matches = list(re.finditer(r"^\s*sg13g2_tie(hi|lo)\s+" + pattern + r"\s*\(\s*\.L_(?:HI|LO)\s*\(\s*(\\\S+ |\w+)\s*\)\s*\);\n",
                               text, re.M))
    if len(matches) != 1:
        sys.exit(f"fold_tie: {len(matches)} tie cells named {arguments.instance}, expected one")
    hit = matches[0]
    constant = "1'b1" if hit.group(1) == "hi" else "1'b0"
    net = hit.group(2)

    # Drop the tie and give its readers the constant
    text = text[:hit.start()] + text[hit.end():]
    text, count = re.subn(r"(\.\w+\s*\(\s*)" + re.escape(net) + r"(\s*\))", r"\g<1>" + constant + r"\2", text)
    print(f"fold_tie: {arguments.instance} removed, {count} readers of {net.strip()} take {constant}")
    with open(arguments.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
