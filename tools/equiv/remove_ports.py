#!/usr/bin/env python3
"""Copy a netlist with some output ports of its top module turned into internal wires, some input
pins of its instances tied low, and some register outputs cut from their loads"""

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


def tie_pins(text, ties, present_only=False):
    """Tie pin PIN of every instance of CELL to WIDTH zeros, for each CELL.PIN=WIDTH. CELL may end in *.
    With present_only, a cell without instances is passed over."""
    for tie in ties:
        cell_pin, _, width = tie.partition("=")
        cell, _, pin = cell_pin.partition(".")
        cell_pattern = re.escape(cell[:-1]) + r"\w*" if cell.endswith("*") else re.escape(cell)
        instance = re.compile(r"^\s*\\?" + cell_pattern + r"\s+\S+\s*\(", re.M)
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
        if count == 0 and not present_only:
            sys.exit(f"remove_ports: no instance of {cell}")
        print(f"remove_ports: {pin} of {count} instance(s) of {cell} tied low")
    return text


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def cut_nets(text, top, cuts):
    """For each NET=PORT, move the register output that drives NET of the top to a new output PORT,
    and drive NET with 0."""
    header = re.compile(r"^\s*module\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", re.M | re.S)
    for cut in cuts:
        net, _, port = cut.partition("=")
        if not net or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", port):
            sys.exit(f"remove_ports: {cut} is no NET=PORT")
        match = header.search(text)
        if not match:
            sys.exit(f"remove_ports: module {top} not found")
        start, end = match.span(1)
        body_end = text.find("endmodule", end)
        body = text[end:body_end]
        if re.search(r"[\s(,]" + re.escape(port) + r"[\s),;]", text):
            sys.exit(f"remove_ports: {port} is already a name in the netlist")

        # Find the one register output on the net
        name = escaped(net)
        pattern = re.escape(name.rstrip()) + (r"\s" if name.endswith(" ") else r"\b")
        drivers = list(re.finditer(r"\.Q\s*\(\s*" + pattern + r"\s*\)", body))
        if len(drivers) != 1:
            sys.exit(f"remove_ports: {len(drivers)} register outputs drive {net}, one is needed")
        declaration = re.search(r"^([ \t]*)wire(\s*\[[^\]]*\])?\s+" + pattern + r"\s*;", body, re.M)
        if not declaration or declaration.group(2):
            sys.exit(f"remove_ports: {top} has no one-bit wire {net}")

        # Take the register out to the port and tie the net low
        driver = drivers[0]
        body = body[:driver.start()] + f".Q({port})" + body[driver.end():]
        indent = declaration.group(1)
        added = f"\n{indent}output {port};\n{indent}wire {port};\n{indent}assign {name}= 1'b0;"
        body = body[:declaration.end()] + added + body[declaration.end():]
        text = text[:end] + f", {port}" + body + text[body_end:]
        print(f"remove_ports: {net} cut from its register, which drives the new output {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[], help="an output port to take off")
    parser.add_argument("--tie", action="append", default=[], metavar="CELL.PIN=WIDTH",
                        help="an input pin of a cell's instances to tie low")
    parser.add_argument("--tie-present", action="append", default=[], metavar="CELL.PIN=WIDTH",
                        help="as --tie, for cells that the netlist may lack")
    parser.add_argument("--cut", action="append", default=[], metavar="NET=PORT",
                        help="a net to drive with 0, whose register then drives a new output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    if arguments.port:
        text = remove_ports(text, arguments.top, arguments.port)
    text = tie_pins(text, arguments.tie)
    text = tie_pins(text, arguments.tie_present, present_only=True)
    text = cut_nets(text, arguments.top, arguments.cut)
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(f"remove_ports: {arguments.output} without {', '.join(arguments.port) or 'any port'}")


if __name__ == "__main__":
    main()
