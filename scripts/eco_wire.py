#!/usr/bin/env python3
"""Apply a metal revision's drawn wiring to a level's DEF: the edit file's
eco_wire_clear and eco_wire calls, before the routing session"""

import argparse
import re
import sys

import eco_def


def read_calls(path):
    """The drawn-wiring calls of an edit file, in order: (command, words, line number)"""
    calls = []
    for number, words in eco_def.edit_calls(path):
        if not words[0].startswith("eco_wire"):
            continue
        if words[0] == "eco_wire_clear" and len(words) == 6:
            try:
                box = [float(word) for word in words[2:]]
            except ValueError:
                sys.exit(f"eco_wire: {path}:{number}: the box of eco_wire_clear is not four numbers")
            calls.append((words[0], [words[1], box], number))
        elif words[0] == "eco_wire" and len(words) == 3:
            calls.append((words[0], [words[1], words[2].strip()], number))
        else:
            sys.exit(f"eco_wire: {path}:{number}: expected 'eco_wire_clear NET X0 Y0 X1 Y1' or "
                     f"'eco_wire NET {{ELEMENT}}', got: {' '.join(words)}")
    return calls


def split_entry(text):
    """A net entry as its head (pins and options) and its routing elements"""
    lines = text.rstrip("\n").split("\n")
    head = []
    elements = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("+ ROUTED "):
            elements.append(stripped[len("+ ROUTED "):])
        elif stripped.startswith("NEW "):
            elements.append(stripped[len("NEW "):])
        elif elements:
            sys.exit(f"eco_wire: unexpected line in a net's routing: {stripped}")
        else:
            head.append(line)
    if not elements:
        sys.exit(f"eco_wire: the net has no routing: {lines[0].strip()}")
    last = elements[-1].rstrip()
    if not last.endswith(";"):
        sys.exit(f"eco_wire: the net's routing does not end with ';': {lines[0].strip()}")
    elements[-1] = last[:-1].rstrip()
    if head and head[-1].rstrip().endswith(";"):
        sys.exit(f"eco_wire: the net's head ends the entry: {lines[0].strip()}")
    return head, elements


def points(element, units):
    """Absolute points of a routing element in microns"""
    found = eco_def.element_points(element)
    if not found:
        sys.exit(f"eco_wire: no point in routing element: {element}")
    return [(x / units, y / units) for x, y in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="released final DEF")
    parser.add_argument("edits", help="edit file of the level")
    parser.add_argument("-o", "--output", required=True, help="DEF with the drawn wiring")
    parser.add_argument("--drawn", required=True, help="file of the nets whose wiring was drawn, one a line")
    arguments = parser.parse_args()

    calls = read_calls(arguments.edits)
    parts, nets = eco_def.read_nets(arguments.start)
    units = eco_def.def_units(parts, arguments.start)

    drawn = []
    for command, (net, argument), number in calls:
        if net not in nets:
            sys.exit(f"eco_wire: {arguments.edits}:{number}: no net {net} in {arguments.start}")
        head, elements = split_entry(nets[net])
        if command == "eco_wire_clear":
            x0, y0, x1, y1 = argument
            kept = [element for element in elements
                    if not all(x0 <= x <= x1 and y0 <= y <= y1 for x, y in points(element, units))]
            removed = len(elements) - len(kept)
            if removed == 0:
                sys.exit(f"eco_wire: {arguments.edits}:{number}: no wiring of {net} lies inside the box")
            if not kept:
                sys.exit(f"eco_wire: {arguments.edits}:{number}: the box takes all wiring of {net}")
            elements = kept
            print(f"eco_wire: {net}: {removed} routing elements taken off inside ({x0} {y0}) ({x1} {y1}) um")
        else:
            points(argument, units)
            if not re.match(r"^(Metal\d|TopMetal\d)\s", argument):
                sys.exit(f"eco_wire: {arguments.edits}:{number}: the element does not start with a routing layer: {argument}")
            elements.append(argument)
            print(f"eco_wire: {net}: added {argument}")
        indent = "      "
        lines = head + [indent + "+ ROUTED " + elements[0]] + [indent + "NEW " + element for element in elements[1:]]
        nets[net] = "\n".join(lines) + " ;\n"
        if net not in drawn:
            drawn.append(net)

    eco_def.write_def(parts, nets, arguments.output)
    with open(arguments.drawn, "w") as stream:
        stream.write("".join(net + "\n" for net in drawn))
    print(f"eco_wire: {len(calls)} calls, wiring of {len(drawn)} nets drawn, written to {arguments.output}")


if __name__ == "__main__":
    main()
