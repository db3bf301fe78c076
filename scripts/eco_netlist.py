#!/usr/bin/env python3
"""Apply a metal revision's edit file to a level's netlist"""

import argparse
import re
import sys

import eco_def


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def read_edits(path):
    """Edit calls of the file: (command, arguments), with braced names unwrapped"""
    edits = []
    for number, words in eco_def.edit_calls(path):
        if words[0] in ("eco_wire_clear", "eco_wire"):
            # Drawn wiring leaves the netlist as it is
            continue
        if words[0] not in ("eco_net", "eco_connect", "eco_disconnect"):
            sys.exit(f"eco_netlist: {path}:{number}: unknown edit {words[0]}")
        edits.append((words[0], words[1:]))
    return edits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("edits")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()

    # Instances by name, with the span of their pin list
    spans = {}
    for hit in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if hit.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        spans[hit.group(2).strip().lstrip("\\")] = (hit.start(3), hit.end(3))
    nets = set(re.findall(r"\.\w+\(\s*(\\\S+\s|[^()\s]+)\s*\)", text))
    nets = {net.strip().lstrip("\\") for net in nets}
    changes = {}
    added = []

    for command, words in read_edits(arguments.edits):
        if command == "eco_net":
            if words[0] in nets:
                sys.exit(f"eco_netlist: net {words[0]} exists")
            nets.add(words[0])
            added.append(words[0])
            continue
        instance, pin = words[0], words[1]
        if instance not in spans:
            sys.exit(f"eco_netlist: no instance {instance}")
        net = words[2] if command == "eco_connect" else None
        if net is not None and net not in nets:
            sys.exit(f"eco_netlist: no net {net}")
        changes.setdefault(instance, {})[pin] = net

    # Rewrite the pin lists, last edit of a pin first
    for instance in sorted(changes, key=lambda name: -spans[name][0]):
        start, end = spans[instance]
        body = text[start:end]
        for pin, net in changes[instance].items():
            connection = f".{pin}({escape(net) if net else ''})"
            found = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)
            if found:
                body = body[:found.start()] + connection + body[found.end():]
            elif net:
                body = body.rstrip() + (",\n    " if body.strip() else "") + connection
        text = text[:start] + body + text[end:]
        print(f"eco_netlist: {instance} " + " ".join(f"{pin}={net or 'open'}" for pin, net in changes[instance].items()))

    # Declare the new nets in the module that holds the instances
    if added:
        first = min(spans[name][0] for name in changes)
        module = max(hit.start() for hit in re.finditer(r"^module\s", text[:first], re.M))
        semicolon = text.find(";", module)
        declarations = "".join(f"\n wire {escape(net)};" for net in added)
        text = text[:semicolon + 1] + declarations + text[semicolon + 1:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"eco_netlist: {len(changes)} instances changed, {len(added)} nets added, written to {arguments.output}")


if __name__ == "__main__":
    main()
