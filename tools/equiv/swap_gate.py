#!/usr/bin/env python3
"""Copy a netlist with one gate replaced by its complement, or one register's data tied high, as a bad
input for the equivalence check"""

import argparse
import re
import sys

# Complement of each gate, and the output pin of each
PARTNERS = {
    "and2": "nand2", "nand2": "and2", "and3": "nand3", "nand3": "and3", "and4": "nand4", "nand4": "and4",
    "or2": "nor2", "nor2": "or2", "or3": "nor3", "nor3": "or3", "or4": "nor4", "nor4": "or4",
    "xor2": "xnor2", "xnor2": "xor2", "a21o": "a21oi", "a21oi": "a21o", "buf": "inv", "inv": "buf",
}
OUTPUT_PIN = {kind: ("Y" if kind in ("nand2", "nand3", "nand4", "nor2", "nor3", "nor4", "xnor2", "a21oi", "inv") else "X")
              for kind in PARTNERS}

INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)


def pin_net(body, pin):
    found = re.search(r"\.\s*" + pin + r"\s*\(\s*(\\\S+ |[^()\s]+)\s*\)", body)
    return found.group(1).strip() if found else None


def library_cells(path):
    with open(path) as stream:
        return set(re.findall(r"cell\s*\(\s*\"?(\w+)", stream.read()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lib", required=True, help="the cell library, for the partner's drive")
    parser.add_argument("--register", help="change the gate before this register's D pin, not the first gate found")
    parser.add_argument("--tie-high", action="store_true", help="tie the register's D pin high instead")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    cells = library_cells(arguments.lib)
    instances = list(INSTANCE.finditer(text))

    # Find the gate
    target = None
    if arguments.register:
        register = next((item for item in instances
                         if re.fullmatch(re.escape(arguments.register) + r"(\$\S*)?", item.group(2).strip().lstrip("\\"))), None)
        if register is None:
            sys.exit(f"swap_gate: no register {arguments.register} in {arguments.netlist}")
        target = pin_net(register.group(3), "D")
        print(f"swap_gate: register {register.group(2).strip()} takes D from {target}")
        if arguments.tie_high:
            if target is None:
                sys.exit(f"swap_gate: register {arguments.register} has no D pin")
            body = re.sub(r"\.\s*D\s*\(\s*(\\\S+ |[^()\s]+)\s*\)", ".D(1'b1)", register.group(3), count=1)
            text = text[:register.start(3)] + body + text[register.end(3):]
            with open(arguments.output, "w") as stream:
                stream.write(text)
            print(f"swap_gate: D of {register.group(2).strip()} tied high in {arguments.output}")
            return
    elif arguments.tie_high:
        sys.exit("swap_gate: --tie-high needs --register")
    chosen = None
    for item in instances:
        kind = re.fullmatch(r"sg13g2_(\w+?)_(\d+)", item.group(1))
        if not kind or kind.group(1) not in PARTNERS:
            continue
        if target is None or pin_net(item.group(3), OUTPUT_PIN[kind.group(1)]) == target:
            chosen = item
            break
    if chosen is None:
        sys.exit(f"swap_gate: no gate with a complement drives {target or 'anything'}")

    # Swap the cell and rename its output pin
    kind, drive = re.fullmatch(r"sg13g2_(\w+?)_(\d+)", chosen.group(1)).groups()
    partner = PARTNERS[kind]
    master = f"sg13g2_{partner}_{drive}" if f"sg13g2_{partner}_{drive}" in cells else f"sg13g2_{partner}_1"
    body = re.sub(r"\.\s*" + OUTPUT_PIN[kind] + r"\s*\(", f".{OUTPUT_PIN[partner]}(", chosen.group(3), count=1)
    changed = text[chosen.start(1):chosen.end(1)].replace(chosen.group(1), master) + text[chosen.end(1):chosen.start(3)] + body
    text = text[:chosen.start(1)] + changed + text[chosen.end(3):]
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(f"swap_gate: {chosen.group(2).strip()} changed from {chosen.group(1)} to {master} in {arguments.output}")


if __name__ == "__main__":
    main()
