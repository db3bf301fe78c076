#!/usr/bin/env python3
"""Copy a netlist with some output ports of its top module turned into internal wires"""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port to take off")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    text = remove_ports(text, arguments.top, arguments.port)
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(f"remove_ports: {arguments.output} without {', '.join(arguments.port)}")


if __name__ == "__main__":
    main()
