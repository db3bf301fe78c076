"""DEF sections, nets and wiring for the metal-only change"""

import re
import shlex
import sys
from collections import Counter


def read_lines(path):
    with open(path) as stream:
        return stream.read().splitlines(keepends=True)


SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "BEGINEXT")


def sections(lines):
    """Split a DEF into (name, lines) parts: the header, each section from
    its first line to its END line, and the tail"""
    parts = []
    name = "HEADER"
    current = []
    for line in lines:
        word = line.split(" ", 1)[0].strip()
        if name in ("HEADER", "TAIL") and word in SECTIONS:
            if current:
                parts.append((name, current))
            name = word
            current = []
        current.append(line)
        if name in SECTIONS and line.startswith("END " + name):
            parts.append((name, current))
            name = "TAIL"
            current = []
    if current:
        parts.append((name, current))
    return parts


def net_entries(lines):
    """Return the NETS section's entries in order as (name, text), from the
    section's lines between its count and END lines"""
    entries = []
    name = None
    text = []
    for line in lines:
        if name is None:
            hit = re.match(r"^\s*- (\S+)", line)
            if hit is None:
                sys.exit(f"eco_def: a net entry starts with an unexpected line: {line.strip()}")
            name = hit.group(1)
            text = []
        text.append(line)
        if line.rstrip().endswith(";"):
            entries.append((name, "".join(text)))
            name = None
    if name is not None:
        sys.exit(f"eco_def: net {name} has no end")
    return entries


def edit_calls(path):
    """Calls of a metal revision's edit file, one a line, as (line number,
    words): comments and blank lines left out, braced names unwrapped"""
    calls = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if line:
                calls.append((number, shlex.split(line.replace("{", "'").replace("}", "'"))))
    return calls


def def_units(parts, path):
    """Database units a micron, from the UNITS line of a DEF's header"""
    header = "".join("".join(lines) for name, lines in parts if name == "HEADER")
    found = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", header)
    if found is None:
        sys.exit(f"eco_def: no UNITS line in {path}")
    return float(found.group(1))


def write_def(parts, nets, path):
    """Write a DEF's parts with the given {name: text} as its NETS section,
    whose count is set to the number of nets"""
    with open(path, "w") as stream:
        for section, lines in parts:
            if section != "NETS":
                stream.writelines(lines)
                continue
            stream.write(re.sub(r"\d+", str(len(nets)), lines[0], count=1))
            for text in nets.values():
                stream.write(text)
            stream.write(lines[-1])


def read_nets(path):
    """Return the DEF's parts, and its nets as an ordered {name: text}"""
    parts = sections(read_lines(path))
    nets = {}
    for name, lines in parts:
        if name == "NETS":
            for net, text in net_entries(lines[1:-1]):
                if net in nets:
                    sys.exit(f"eco_def: net {net} twice in {path}")
                nets[net] = text
    if not any(name == "NETS" for name, _ in parts):
        sys.exit(f"eco_def: no NETS section in {path}")
    return parts, nets


def connections(text):
    """Pins of a net entry, before its first + option, as a sorted list"""
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def routing(text):
    """Wiring of a net entry: the text from its first routing keyword"""
    hit = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    return text[hit.start():] if hit else ""


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def element_points(element):
    """Absolute points of one routing element (the text after ROUTED or NEW),
    in database units: a RECT patch counts by its anchor alone, and '*'
    repeats the previous point's value"""
    points = []
    for x, y in POINT.findall(element.split(" RECT ", 1)[0]):
        if not points and "*" in (x, y):
            sys.exit(f"eco_def: a routing element starts with '*': {element}")
        points.append((points[-1][0] if x == "*" else int(x), points[-1][1] if y == "*" else int(y)))
    return points


def via_layers(tech_lef, def_parts):
    """Layers of each via, from the LEF's VIA blocks and the DEF's VIAS"""
    layers = {}
    with open(tech_lef) as stream:
        lef = stream.read()
    for hit in re.finditer(r"^\s*VIA\s+(\S+).*?^\s*END\s+\1\b", lef, re.M | re.S | re.I):
        layers[hit.group(1)] = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", hit.group(0), re.M)))
    for name, lines in def_parts:
        if name != "VIAS":
            continue
        for line in lines[1:-1]:
            hit = re.match(r"^\s*- (\S+)", line)
            if hit is None:
                continue
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            if found:
                layers[hit.group(1)] = sorted(found.groups())
            else:
                layers[hit.group(1)] = sorted(set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", line)))
    return layers


TOKEN = re.compile(r"\(\s*[^)]*\)|[^\s()]+")


def wiring_shapes(text, vias):
    """Count the wiring's elements on each layer: wire segments and patches
    by layer and coordinates, vias by name and place under each of their
    layers. Returns {layer: Counter}."""
    shapes = {}

    def add(layer, element):
        shapes.setdefault(layer, Counter())[element] += 1

    wiring = routing(text)
    if not wiring:
        return shapes
    tokens = TOKEN.findall(wiring.rstrip().rstrip(";"))
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "+":
            if tokens[index] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                break
            continue
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = tokens[index]
            index += 1
            last = None
            continue
        if token in ("TAPER",):
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            index += 1
            continue
        if token == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index].strip("()").split())
            index += 1
            add(layer, ("rect", last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            continue
        if token == "VIRTUAL":
            values = tokens[index].strip("()").split()
            index += 1
            last = (int(values[0]), int(values[1]))
            continue
        if token.startswith("("):
            values = token.strip("()").split()
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = values[2] if len(values) > 2 else ""
            point = (x, y)
            if last is not None:
                add(layer, ("wire",) + tuple(sorted([last, point])) + (extension,))
            elif index >= len(tokens) or tokens[index] in ("NEW", "+"):
                add(layer, ("point", x, y, extension))
            last = point
            continue
        # A via at the last point
        if token not in vias:
            sys.exit(f"eco_def: unknown via or keyword {token}")
        for via_layer in vias[token]:
            add(via_layer, ("via", token, last[0], last[1]))
    return shapes


def wire_length(shapes):
    """Length of the wire segments of a wiring, in database units"""
    total = 0
    for layer, elements in shapes.items():
        for element, count in elements.items():
            if element[0] == "wire":
                (x0, y0), (x1, y1) = element[1], element[2]
                total += count * (abs(x1 - x0) + abs(y1 - y0))
    return total


def changed_layers(old_text, new_text, vias):
    """Layers whose elements differ between two wirings of a net"""
    old = wiring_shapes(old_text, vias)
    new = wiring_shapes(new_text, vias)
    return sorted(layer for layer in set(old) | set(new) if old.get(layer) != new.get(layer))
