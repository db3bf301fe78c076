#!/usr/bin/env python3
"""Copy a netlist with some output ports of its top module turned into internal wires, and some
input pins of its instances tied low"""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.compile(r"^\s*module\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", re.M | re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"remove_ports: module {top} not found")
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    start, end = match.span(1)
    body_end = text.find("endmodule", end)
    body = text[end:body_end]

    # Turn each output declaration into a wire, or drop it where a wire already exists
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        found = declaration.search(body)
        if not found:
            sys.exit(f"remove_ports: no output declaration of {port}")
        width = found.group(3) or ""
        wire = re.compile(r"^\s*wire(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        replacement = "" if wire.search(body) else f"{found.group(1)}wire{width} {port};"
        body = body[:found.start()] + replacement + body[found.end():]
    return text[:start] + ", ".join(kept) + text[end:end] + body + text[body_end:]


def tie_pins(text, ties):
    """Tie pin PIN of every instance of CELL to WIDTH zeros, for each CELL.PIN=WIDTH."""
    for tie in ties:
        cell_pin, _, width = tie.partition("=")
        cell, _, pin = cell_pin.partition(".")
        instance = re.compile(r"^\s*\\?" + re.escape(cell) + r"\s+\S+\s*\(", re.M)
        count = 0
        position = 0
        while True:
            match = instance.search(text, position)
            if not match:
                break
            connection = re.compile(r"\.\\?" + re.escape(pin) + r"\s*\(")
            found = connection.search(text, match.end())
            close = text.find(";", match.end())
            if not found or found.start() > close:
                sys.exit(f"remove_ports: an instance of {cell} has no connection to {pin}")
            depth = 1
            index = found.end()
            while depth:
                depth += {"(": 1, ")": -1}.get(text[index], 0)
                index += 1
            text = text[:found.end()] + f"{width}'b0" + text[index - 1:]
            position = found.end()
            count += 1
        if count == 0:
            sys.exit(f"remove_ports: no instance of {cell}")
        print(f"remove_ports: {pin} of {count} instance(s) of {cell} tied low")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[], help="an output port to take off")
    parser.add_argument("--tie", action="append", default=[], metavar="CELL.PIN=WIDTH",
                        help="an input pin of a cell's instances to tie low")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    if arguments.port:
        text = remove_ports(text, arguments.top, arguments.port)
    text = tie_pins(text, arguments.tie)
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(f"remove_ports: {arguments.output} without {', '.join(arguments.port) or 'any port'}")


if __name__ == "__main__":
    main()
