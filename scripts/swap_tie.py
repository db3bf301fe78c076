#!/usr/bin/env python3
"""Swap one tie cell of a netlist for a tie of the other polarity"""

import argparse
import re
import sys

SWAPS = {
    "sg13g2_tiehi": ("sg13g2_tielo", "L_HI", "L_LO"),
    "sg13g2_tielo": ("sg13g2_tiehi", "L_LO", "L_HI"),
}


def edit_tie(netlist, output, name, edit, program):
    """Find the one tie cell called name, rewrite the text with edit(text, hit, name) and write it out.

    The hit's groups are the indent, the cell, the space and the name as written."""
    with open(netlist) as stream:
        text = stream.read()

    # Find the instance, escaped or plain
    if re.search(r"[^\w$]", name):
        pattern = re.escape("\\" + name + " ")
    else:
        pattern = re.escape(name) + r"(?![\w$.\[])"
    matches = list(re.finditer(r"^(\s*)(sg13g2_tie(?:hi|lo))(\s+)(" + pattern + r")\s*\(", text, re.M))
    if len(matches) != 1:
        sys.exit(f"{program}: {len(matches)} tie cells named {name}, expected one")

    text = edit(text, matches[0], name)
    with open(output, "w") as stream:
        stream.write(text)


def swap(text, hit, name):
    new_cell, old_pin, new_pin = SWAPS[hit.group(2)]

    # Rename the cell and its output pin, and keep the net
    end = text.find(");", hit.end())
    body = text[hit.end():end]
    if len(re.findall(r"\." + old_pin + r"\s*\(", body)) != 1:
        sys.exit(f"swap_tie: {name} has no single pin {old_pin}")
    body = re.sub(r"\." + old_pin + r"(\s*\()", "." + new_pin + r"\1", body)
    net = re.search(r"\." + new_pin + r"\s*\(\s*([^)]*?)\s*\)", body).group(1)
    print(f"swap_tie: {name} from {hit.group(2)} to {new_cell}, net {net}")
    return text[:hit.start(2)] + new_cell + text[hit.end(2):hit.end()] + body + text[end:]


def run(description, edit, program):
    """Read the command line shared by the tie edits and apply one of them"""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", required=True, help="instance name as written in the netlist, without the escape")
    arguments = parser.parse_args()
    edit_tie(arguments.netlist, arguments.output, arguments.instance, edit, program)


if __name__ == "__main__":
    run(__doc__, swap, "swap_tie")
