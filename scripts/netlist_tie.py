#!/usr/bin/env python3
"""Tie one pin of a netlist instance to a constant"""

import argparse
import re
import sys


def instance_span(text, name=None, drives=None, output_pin="Q"):
    """Return the start and end offsets of the instance body, and its header."""
    if name is not None:
        if name.startswith("\\"):
            pattern = re.escape(name + " ")
        else:
            pattern = re.escape(name) + r"(?![\w$.\[])"
        matches = [m for m in re.finditer(r"^\s+\w+\s+(" + pattern + r")\s*\(", text, re.M)]
    else:
        pin = re.compile(r"\.\s*" + re.escape(output_pin) + r"\s*\(\s*" + re.escape(drives) + r"\s*\)")
        matches = []
        for hit in pin.finditer(text):
            header = text.rfind(";", 0, hit.start())
            start = re.compile(r"^\s+\w+\s+(\\\S+ |\S+)\s*\(", re.M).search(text, header + 1)
            if start is not None and start.start() < hit.start():
                matches.append(start)
    if len(matches) != 1:
        target = name if name is not None else f"the cell driving {drives}"
        sys.exit(f"netlist_tie: {len(matches)} instances match {target}, expected one")
    start = matches[0].end()
    end = text.find(");", start)
    return matches[0].start(), start, end


def connection(text, start, end, pin):
    """Return the offsets of the expression connected to pin inside the instance body."""
    hit = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(").search(text, start, end)
    if hit is None:
        sys.exit(f"netlist_tie: no pin {pin} on the instance")
    depth = 1
    position = hit.end()
    while depth > 0:
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
        position += 1
    return hit.end(), position - 1


def through_buffers(text, net, output_pin, limit=8):
    """Follow port and repair buffers back from net to the net that output_pin drives."""
    for _ in range(limit):
        pattern = r"\.\s*{}\s*\(\s*" + re.escape(net) + r"\s*\)"
        if re.search(pattern.format(re.escape(output_pin)), text):
            return net
        buffer = re.search(pattern.format("X"), text)
        if buffer is None:
            return net
        header = text.rfind(";", 0, buffer.start())
        body_end = text.find(");", buffer.start())
        cell = re.compile(r"^\s+(\w+)\s+(\\\S+ |\S+)\s*\(", re.M).search(text, header + 1)
        if cell is None or not re.fullmatch(r"sg13g2_buf_\d+", cell.group(1)):
            return net
        source = re.compile(r"\.\s*A\s*\(\s*(\\\S+ |[^\s()]+)\s*\)").search(text, cell.end(), body_end)
        if source is None:
            return net
        print(f"netlist_tie: {net} is driven through buffer {cell.group(2).strip()}")
        net = source.group(1).strip()
    return net


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--instance", help="instance name as written in the netlist, without the escape")
    target.add_argument("--drives", help="net driven by the instance's output pin")
    parser.add_argument("--output-pin", default="Q", help="output pin for --drives")
    parser.add_argument("--pin", required=True, help="pin to tie, PIN or PIN[BIT] on a concatenation")
    parser.add_argument("--value", required=True, choices=["0", "1"])
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()

    name = arguments.instance
    if name is not None and re.search(r"[^\w$]", name):
        name = "\\" + name
    drives = arguments.drives
    if drives is not None:
        drives = through_buffers(text, drives, arguments.output_pin)
    header, start, end = instance_span(text, name, drives, arguments.output_pin)

    # find the pin and its bit
    pin = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", arguments.pin)
    if pin is None:
        sys.exit(f"netlist_tie: cannot read pin {arguments.pin}")
    first, last = connection(text, start, end, pin.group(1))
    expression = text[first:last]
    constant = "1'b" + arguments.value
    if pin.group(2) is None:
        replacement = constant
        old = expression.strip()
    else:
        inner = expression.strip()
        if not (inner.startswith("{") and inner.endswith("}")):
            sys.exit(f"netlist_tie: pin {pin.group(1)} is not connected to a concatenation")
        parts = inner[1:-1].split(",")
        index = len(parts) - 1 - int(pin.group(2))
        if index < 0:
            sys.exit(f"netlist_tie: pin {pin.group(1)} has {len(parts)} bits")
        old = parts[index].strip()
        parts[index] = " " + constant + " "
        replacement = "{" + ",".join(parts) + "}"

    instance = text[header:start].split()[1]
    print(f"netlist_tie: {instance} pin {arguments.pin} from {old} to {constant}")
    with open(arguments.output, "w") as stream:
        stream.write(text[:first] + replacement + text[last:])


if __name__ == "__main__":
    main()
