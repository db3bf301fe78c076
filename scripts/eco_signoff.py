#!/usr/bin/env python3
"""Sign-off configuration of a metal-only change, from the level's own"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the level's sign-off configuration")
    parser.add_argument("--level", required=True)
    parser.add_argument("--eco", required=True, help="folder of the change's results, build/eco")
    parser.add_argument("--compare", required=True, help="the change's comparison report, for the layers it touched")
    parser.add_argument("--lef", required=True, help="technology LEF, for the routing and cut layers")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.config) as stream:
        text = stream.read()
    level = arguments.level
    eco = arguments.eco

    # Point the layout's files at the change's
    replacements = {
        f'synth = "build/{level}/synth.v"': f'synth = "{eco}/{level}/final.v"',
        f'def = "build/{level}/final.def"': f'def = "{eco}/{level}/final.def"',
        f'gds = "build/{level}/final.gds"': f'gds = "{eco}/{level}/final.gds"',
        '"build/va_slice/views/': f'"{eco}/va_slice/views/',
        'gds = "build/va_slice/final.gds"': f'gds = "{eco}/va_slice/final.gds"',
    }
    for old, new in replacements.items():
        if old in text:
            text = text.replace(old, new)
        elif old.startswith(("synth", "def", "gds")) and level in old:
            sys.exit(f"eco_signoff: FAIL, no line {old} in {arguments.config}")
    released = re.search(r'"(build/(va_slice|chipinge_va)/[^"]*)"', text)
    if released:
        sys.exit(f"eco_signoff: FAIL, a released layout file is still named: {released.group(1)}")

    # Hold every routing and cut layer that the change left as released
    with open(arguments.lef) as stream:
        stack = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(?:ROUTING|CUT)\s*;", stream.read(), re.M)
    with open(arguments.compare) as stream:
        touched = re.search(r"^layers touched: (\S+)$", stream.read(), re.M)
    if touched is None or not stack:
        sys.exit(f"eco_signoff: FAIL, no layers touched in {arguments.compare} or no layers in {arguments.lef}")
    touched = set(touched.group(1).split(",")) - {"-"}
    held = [layer for layer in stack if layer not in touched]
    print(f"eco_signoff: layers held {','.join(held)}")
    layers = ", ".join(f'"{layer}"' for layer in held)
    text += f'''
# Metal-only change: the released layout is the start
[frozen]
start = "build/{level}/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = [{layers}]
reason = "metal-only revision of the released layout"
'''
    for figure in ("cells_added", "cells_removed", "cells_moved", "cells_resized"):
        text += f'\n[[goal]]\nfigure = "{figure}"\nmax = 0\n'

    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(f"eco_signoff: wrote {arguments.output}")


if __name__ == "__main__":
    main()
