#!/usr/bin/env python3
"""Compare a metal-only change's final DEF with the released one"""

import argparse
import re
import sys

import eco_def


def component_faults(old_lines, new_lines):
    """Cells added, removed, moved or resized between two COMPONENTS sections"""

    def cells(lines):
        found = {}
        for line in lines[1:-1]:
            hit = re.match(r"^\s*- (\S+) (\S+) (.*);\s*$", line)
            if hit is None:
                sys.exit(f"eco_compare: FAIL, unparsed component line: {line.strip()}")
            found[hit.group(1)] = (hit.group(2), hit.group(3).strip())
        return found

    old = cells(old_lines)
    new = cells(new_lines)
    figures = {"cells_added": sorted(set(new) - set(old)), "cells_removed": sorted(set(old) - set(new)),
               "cells_moved": [], "cells_resized": []}
    for name in sorted(set(old) & set(new)):
        if old[name][0] != new[name][0]:
            figures["cells_resized"].append(name)
        elif old[name][1] != new[name][1]:
            figures["cells_moved"].append(name)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="released final DEF")
    parser.add_argument("result", help="final DEF of the change")
    parser.add_argument("--changed", required=True, action="append",
                        help="file of the changed nets' names, one a line; may be given more than once")
    parser.add_argument("--lef", required=True, help="technology LEF, for the vias' layers")
    parser.add_argument("--layers", required=True, help="layers that the change may touch, comma-separated")
    parser.add_argument("-o", "--output", help="report file")
    arguments = parser.parse_args()

    changed = []
    for path in arguments.changed:
        with open(path) as stream:
            changed += [line.strip() for line in stream if line.strip() and line.strip() not in changed]
    allowed = arguments.layers.split(",")
    print(f"eco_compare: {arguments.result} against {arguments.start}, {len(changed)} changed nets")

    old_parts, old_nets = eco_def.read_nets(arguments.start)
    new_parts, new_nets = eco_def.read_nets(arguments.result)
    vias = eco_def.via_layers(arguments.lef, old_parts)
    units = eco_def.def_units(old_parts, arguments.start)
    faults = []
    report = []

    # Compare every part but the nets as text, the cells one by one
    old_sections = {name: lines for name, lines in old_parts}
    new_sections = {name: lines for name, lines in new_parts}
    figures = {}
    for name in sorted(set(old_sections) | set(new_sections)):
        if name == "NETS":
            continue
        if name == "COMPONENTS":
            figures = component_faults(old_sections.get(name, ["", ""]), new_sections.get(name, ["", ""]))
            for figure, cells in figures.items():
                if cells:
                    faults.append(f"{figure}: {len(cells)}, {' '.join(cells[:5])}")
        if old_sections.get(name) != new_sections.get(name):
            faults.append(f"section {name} differs")
        report.append(f"section {name}: {'same' if old_sections.get(name) == new_sections.get(name) else 'DIFFERS'}")

    # Hold every other net to its released pins and wiring
    held_differ = []
    for name, text in old_nets.items():
        if name in changed:
            continue
        if name not in new_nets:
            faults.append(f"net {name} removed")
        elif new_nets[name] != text:
            held_differ.append(name)
    for name in new_nets:
        if name not in old_nets and name not in changed:
            faults.append(f"net {name} added without an edit")
    if held_differ:
        faults.append(f"held nets changed: {len(held_differ)}, {' '.join(held_differ[:5])}")

    # Find the layers that the changed nets' wiring touched
    touched = set()
    rerouted = 0
    added = 0.0
    for name in changed:
        old_text = old_nets.get(name, "")
        new_text = new_nets.get(name)
        if new_text is None:
            faults.append(f"changed net {name} missing")
            continue
        layers = eco_def.changed_layers(old_text, new_text, vias)
        if layers:
            rerouted += 1
        touched.update(layers)
        old_pins = " ".join("/".join(pin) for pin in eco_def.connections(old_text))
        new_pins = " ".join("/".join(pin) for pin in eco_def.connections(new_text))
        old_length = eco_def.wire_length(eco_def.wiring_shapes(old_text, vias)) / units
        new_length = eco_def.wire_length(eco_def.wiring_shapes(new_text, vias)) / units
        added += new_length - old_length
        report.append(f"net {name}: pins {old_pins or '-'} -> {new_pins or '-'}; layers touched {','.join(layers) or '-'}; "
                      f"wire {old_length:.1f} -> {new_length:.1f} um")
    outside = sorted(touched - set(allowed))
    if outside:
        faults.append(f"layers touched outside {arguments.layers}: {','.join(outside)}")

    all_layers = set()
    for text in old_nets.values():
        all_layers.update(eco_def.wiring_shapes(text, vias))
    figures = {figure: len(cells) for figure, cells in figures.items()}
    figures["nets_changed"] = len(changed)
    figures["nets_rerouted"] = rerouted
    figures["nets_held"] = len([name for name in old_nets if name not in changed])
    figures["held_nets_differing"] = len(held_differ)
    report.append("figures: " + ", ".join(f"{figure} {value}" for figure, value in figures.items()))
    report.append(f"wire added on the changed nets: {added:.1f} um")
    report.append(f"layers touched: {','.join(sorted(touched)) or '-'}")
    report.append(f"layers of signal wiring left as released: {','.join(sorted(all_layers - touched))}")
    for fault in faults:
        report.append(f"FAIL {fault}")
    report.append(f"eco_compare: {'PASS' if not faults else 'FAIL'}")

    for line in report:
        print(line)
    if arguments.output:
        with open(arguments.output, "w") as stream:
            stream.write("\n".join(report) + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
