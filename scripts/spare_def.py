"""Spare cells in a placed DEF."""

import re

KINDS = {
    "inv": "sg13g2_inv_1",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "aoi21": "sg13g2_a21oi_1",
    "oai21": "sg13g2_o21ai_1",
    "mux2": "sg13g2_mux2_1",
    "xor2": "sg13g2_xor2_1",
    "buf4": "sg13g2_buf_4",
    "dff": "sg13g2_dfrbpq_1",
}
TIE_KIND = re.compile(r"^tielo\d+$")
GROUP_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
VERSION_SPARE = re.compile(r"^spare_version_(\d+)_(tiehi|tielo)$")
VERSION_TIE = re.compile(r"u_tap\W.*u_version\W.*u_bit(\d+)$")
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_LO", "L_HI"}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Units, components {name: (master, x, y, orient)} in um and nets {name: (use, [(inst, pin)])}."""
    text = open(path).read()
    found = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not found:
        raise ValueError(f"{path}: no UNITS line")
    dbu = float(found.group(1))
    start, end = text.find("\nCOMPONENTS"), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = {}
    for entry in text[start:end].split(";")[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if place:
            components[name] = (master, int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4))
        else:
            components[name] = (master, None, None, None)
    start, end = text.find("\nNETS"), text.find("\nEND NETS")
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no NETS section")
    nets = {}
    for entry in re.split(r"\n\s*-\s+", text[start:end])[1:]:
        head = entry.split("+", 1)[0]
        name = unescape(head.split()[0])
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        nets[name] = (use.group(1) if use else "SIGNAL", pins)
    return dbu, components, nets


def spare_group(name):
    """(group, kind) of a spare cell or version tie, else None."""
    found = GROUP_NAME.match(name)
    if found and not name.startswith("spare_version_"):
        return found.group(1), found.group(2)
    found = VERSION_SPARE.match(name)
    if found:
        return "version_" + found.group(1), "spare_" + found.group(2)
    found = VERSION_TIE.search(name)
    if found:
        return "version_" + found.group(1), "version_tie"
    return None
