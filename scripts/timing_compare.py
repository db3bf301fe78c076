#!/usr/bin/env python3
"""Flow timing beside sign-off's"""

import argparse
import glob
import os
import re
import sys

MODES = ("func", "capture", "mbist", "shift")
CORNERS = ("slow", "fast")
SETUP_ROLES = ("setup", "latch setup", "output setup")
HOLD_ROLES = ("hold", "output hold")
SHOWN = 20
LIMIT_KINDS = (("slew", "ns"), ("capacitance", "fF"))


class CompareError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CompareError(f"missing {path}")
    return path


def keep_worst(ends, pin, row):
    # An endpoint that two clocks reach has a row for each
    if pin not in ends or row[0] < ends[pin][0]:
        ends[pin] = row


def read_flow(path):
    """Rows of scripts/timing_compare.tcl: endpoints, limits and nets by source"""
    ends = {}
    limits = {}
    nets = []
    ended = False
    with open(need(path)) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            if ended:
                raise CompareError(f"{path}:{number}: text after the end line")
            fields = line.split("\t")
            try:
                if fields[0] == "end" and len(fields) == 1:
                    ended = True
                elif fields[0] in ("setup", "hold") and len(fields) == 7:
                    side, source, corner, slack, pin, start, role = fields
                    keep_worst(ends.setdefault((side, source, corner), {}), pin, (float(slack), start, role))
                elif fields[0] in ("slew", "capacitance", "peak_slew", "peak_capacitance") and len(fields) == 7:
                    kind, source, corner, value, limit, slack, pin = fields
                    limits.setdefault((kind, source, corner), {})[pin] = (float(value), float(limit), float(slack))
                elif fields[0] == "net" and len(fields) == 3:
                    nets.append((fields[2], float(fields[1])))
                else:
                    raise ValueError
            except ValueError:
                raise CompareError(f"{path}:{number}: cannot read: {line[:120]}") from None
    if not ended:
        raise CompareError(f"{path}: no end line, the run was cut short")
    return ends, limits, nets


def signoff_corner(folder, corner):
    found = sorted(glob.glob(os.path.join(folder, corner + "_*")))
    if len(found) != 1:
        raise CompareError(f"not one sign-off folder for the {corner} corner in {folder}: {found}")
    return found[0]


def read_signoff_slacks(path):
    """Endpoint slacks of sign-off's timing facts (slack lines), which must end with an end line"""
    ends = {"setup": {}, "hold": {}}
    ended = False
    with open(need(path)) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
                continue
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                raise CompareError(f"{path}:{number}: cannot read the slack line: {line[:120]}")
            try:
                slack = float(fields[4])
            except ValueError:
                raise CompareError(f"{path}:{number}: cannot read the slack line: {line[:120]}") from None
            role = fields[2]
            if fields[1] == "max" and role in SETUP_ROLES:
                keep_worst(ends["setup"], fields[5], (slack, fields[6], role))
            elif fields[1] == "min" and role in HOLD_ROLES:
                keep_worst(ends["hold"], fields[5], (slack, fields[6], role))
    if not ended:
        raise CompareError(f"{path}: no end line, the report was cut short")
    for side in ends:
        if not ends[side]:
            raise CompareError(f"{path}: no {side} endpoints")
    return ends


LIMIT_ROW = re.compile(r"^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\((MET|VIOLATED)\)$")


def read_signoff_limit(path, kind):
    """The worst pin of a check report, and any pins over the limit"""
    title = {"slew": "max slew", "capacitance": "max capacitance"}[kind]
    rows = {}
    titled = False
    with open(need(path)) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if line == title:
                titled = True
            elif not line or line.startswith("Pin ") or set(line) == {"-"}:
                continue
            elif titled:
                match = LIMIT_ROW.match(line)
                if not match:
                    raise CompareError(f"{path}:{number}: cannot read: {line[:120]}")
                pin, limit, value, slack, _ = match.groups()
                rows[pin] = (float(value), float(limit), float(slack))
            else:
                raise CompareError(f"{path}:{number}: text before the '{title}' section")
    if not titled or not rows:
        raise CompareError(f"{path}: no '{title}' section with a pin")
    return rows


def read_spef(path, wanted):
    """Total capacitance (pF) and summed resistance (ohm) of the wanted nets"""
    names = {}
    found = {}
    scale_c = None
    scale_r = None
    current = None
    section = None
    with open(need(path)) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_r = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1])
                current = None
                if name in wanted:
                    if scale_c is None or scale_r is None:
                        raise CompareError(f"{path}: no C_UNIT or R_UNIT line ahead of the nets")
                    current = found[name] = [float(fields[2]) * scale_c, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1].replace("\\", "")
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) != 4:
                    raise CompareError(f"{path}: cannot read the resistor line: {line.strip()[:120]}")
                current[1] += float(fields[3]) * scale_r
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise CompareError(f"{path}: no parasitics for {', '.join(missing[:5])}")
    return found


def gap_summary(flow, signoff, band_ns):
    common = [pin for pin in signoff if pin in flow]
    if not common:
        raise CompareError("no endpoint in common between the flow and sign-off")
    gaps = [flow[pin][0] - signoff[pin][0] for pin in common]
    outside = sum(1 for gap in gaps if abs(gap) > band_ns)
    worst = max(range(len(gaps)), key=lambda index: abs(gaps[index]))
    return len(common), len(signoff), min(gaps), max(gaps), outside, common[worst]


def cell(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def limit_table(lines, limits, kind, corner, source, band_pct, report=None):
    """Add a slew or capacitance table to lines and return its gaps outside the band.

    With sign-off's check report the flow's pins are ranked by slack to the limit,
    without it by value, and the gap is taken to sign-off's SPEF."""
    flow = limits.get((kind, "flow", corner))
    respun = limits.get((kind, "signoff", corner))
    if not flow or not respun:
        raise CompareError(f"{source}: no {kind.replace('peak_', 'highest ')} rows at {corner}")
    reported = None if report is None else read_signoff_limit(report, kind)

    # Rank the pins
    if reported is None:
        ranked = sorted(flow, key=lambda pin: -flow[pin][0])[:SHOWN]
        ranked += [pin for pin in sorted(respun, key=lambda pin: -respun[pin][0])[:SHOWN] if pin not in ranked]
        heads = ["flow", "so-spef"]
    else:
        ranked = sorted(flow, key=lambda pin: flow[pin][2])[:SHOWN]
        ranked += [pin for pin in reported if pin not in ranked]
        heads = ["limit", "flow", "so-spef", "sign-off"]
    lines.append(f"  {'pin':60s} " + " ".join(f"{head:>8s}" for head in heads) + f" {'gap %':>6s}")

    # Compare each pin with sign-off's report, else with sign-off's SPEF
    outside = 0
    for pin in ranked:
        mine = flow.get(pin)
        other = respun.get(pin)
        columns = [cell(mine and mine[0]), cell(other and other[0])]
        base = other
        if reported is not None:
            theirs = reported.get(pin)
            columns = [f"{(mine or other or theirs)[1]:8.3f}"] + columns + [cell(theirs and theirs[0])]
            base = theirs or other
        gap = None
        if mine and base and base[0] > 0:
            gap = (mine[0] / base[0] - 1) * 100
            if abs(gap) > band_pct:
                outside += 1
        lines.append(f"  {pin[:60]:60s} " + " ".join(f"{column:>8s}" for column in columns) + f" {cell(gap, 1):>6s}")
    lines.append("")
    return outside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--flow", required=True, help="folder of the flow's timing rows, MODE.tsv")
    parser.add_argument("--signoff", required=True, help="sign-off's --out folder")
    parser.add_argument("--flow-spef", required=True, help="the flow's SPEF, %%CORNER%% for the corner")
    parser.add_argument("--band-slack-ps", type=float, default=50.0)
    parser.add_argument("--band-slew-pct", type=float, default=10.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    band_ns = args.band_slack_ps / 1000
    lines = [
        f"Timing of {args.level}: the flow's timer beside sign-off's (generated by scripts/timing_compare.py)",
        "",
        "flow: the flow's timer on the flow's SPEF; flow/so-spef: the flow's timer on sign-off's SPEF;",
        "sign-off: sign-off's own reports. Gap is flow minus sign-off.",
        f"Band: slack within {args.band_slack_ps:g} ps, slew and capacitance within {args.band_slew_pct:g}%.",
        "",
    ]
    summary = []
    outside_total = 0
    nets = None
    for mode in MODES:
        print(f"timing compare: {args.level} {mode}")
        ends, limits, mode_nets = read_flow(os.path.join(args.flow, f"{mode}.tsv"))
        rows_name = f"{args.flow}/{mode}.tsv"
        nets = nets or mode_nets
        for corner in CORNERS:
            folder = signoff_corner(os.path.join(args.signoff, "timing", mode), corner)
            signoff_ends = read_signoff_slacks(os.path.join(folder, "sta.tsv"))
            for side in ("setup", "hold"):
                flow = ends.get((side, "flow", corner))
                respun = ends.get((side, "signoff", corner))
                if not flow or not respun:
                    raise CompareError(f"{rows_name}: no {side} rows at {corner}")
                reference = signoff_ends[side]
                common, total, low, high, outside, worst_pin = gap_summary(flow, reference, band_ns)
                _, _, respun_low, respun_high, respun_outside, _ = gap_summary(respun, reference, band_ns)
                outside_total += outside
                worst_flow = min(value[0] for value in flow.values())
                worst_signoff = min(value[0] for value in reference.values())
                summary.append((mode, corner, side, worst_flow, min(value[0] for value in respun.values()),
                                worst_signoff, low, high, outside, respun_low, respun_high, respun_outside))
                lines.append(f"{mode} {corner} {side}: worst {worst_flow:.3f} flow, {worst_signoff:.3f} sign-off; "
                             f"gap {low * 1000:+.0f} to {high * 1000:+.0f} ps over {common} of {total} endpoints, "
                             f"{outside} outside the band; widest at {worst_pin} "
                             f"({(flow[worst_pin][0] - reference[worst_pin][0]) * 1000:+.0f} ps)")
                lines.append(f"  {'endpoint':60s} {'flow':>8s} {'so-spef':>8s} {'sign-off':>8s} {'gap ps':>7s}")
                ranked = sorted(reference, key=lambda pin: reference[pin][0])[:SHOWN]
                ranked += [pin for pin in sorted(flow, key=lambda pin: flow[pin][0])[:SHOWN] if pin not in ranked]
                for pin in ranked:
                    mine = flow.get(pin, (None,))[0]
                    theirs = reference.get(pin, (None,))[0]
                    gap = None if mine is None or theirs is None else (mine - theirs) * 1000
                    lines.append(f"  {pin[:60]:60s} {cell(mine):>8s} {cell(respun.get(pin, (None,))[0]):>8s} "
                                 f"{cell(theirs):>8s} {cell(gap, 0):>7s}")
                lines.append("")
            for kind, unit in LIMIT_KINDS:
                lines.append(f"{mode} {corner} {kind} ({unit}): the flow's worst {SHOWN} by slack to the limit, "
                             "and sign-off's reported pins")
                outside_total += limit_table(lines, limits, kind, corner, rows_name, args.band_slew_pct,
                                             os.path.join(folder, f"max_{kind}.rpt"))
            for kind, unit in LIMIT_KINDS:
                lines.append(f"{mode} {corner} highest {kind} ({unit}), on sign-off's SPEF where sign-off reports none")
                outside_total += limit_table(lines, limits, "peak_" + kind, corner, rows_name, args.band_slew_pct)

    print(f"timing compare: {args.level} parasitics of the {len(nets)} longest nets")
    wanted = {name.replace("\\", "") for name, _ in nets}
    lines.append("Parasitics of the ten longest nets: total C (pF) and summed R (ohm)")
    lines.append(f"  {'net':40s} {'um':>7s} {'C flow':>9s} {'C so':>9s} {'R flow':>9s} {'R so':>9s}  corner")
    for corner in CORNERS:
        flow_spef = read_spef(args.flow_spef.replace("%CORNER%", corner), wanted)
        signoff_spef = read_spef(glob_one(os.path.join(args.signoff, "parasitics"), corner), wanted)
        for name, length in nets:
            key = name.replace("\\", "")
            mine = flow_spef[key]
            theirs = signoff_spef[key]
            lines.append(f"  {name[:40]:40s} {length:7.0f} {mine[0]:9.4f} {theirs[0]:9.4f} "
                         f"{mine[1]:9.1f} {theirs[1]:9.1f}  {corner}")
    lines.append("")

    lines.append("Summary: worst slack (ns) by source, and the spread of the endpoint gaps")
    lines.append(f"  {'':22s} {'worst slack':^25s} {'flow gap':^21s} {'so-spef gap':^21s}")
    lines.append(f"  {'mode':8s} {'corner':6s} {'side':5s} {'flow':>7s} {'so-spef':>8s} {'sign-off':>8s} "
                 f"{'ps':>13s} {'outside':>7s} {'ps':>13s} {'outside':>7s}")
    for mode, corner, side, flow, respun, signoff, low, high, outside, respun_low, respun_high, respun_outside in summary:
        lines.append(f"  {mode:8s} {corner:6s} {side:5s} {flow:7.3f} {respun:8.3f} {signoff:8.3f} "
                     f"{low * 1000:+6.0f}..{high * 1000:+5.0f} {outside:7d} "
                     f"{respun_low * 1000:+6.0f}..{respun_high * 1000:+5.0f} {respun_outside:7d}")
    lines.append(f"Items outside the band: {outside_total}")

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"timing compare: {args.level} written to {args.out}, {outside_total} items outside the band")


def glob_one(folder, corner):
    found = sorted(glob.glob(os.path.join(folder, corner + "_*.spef")))
    if len(found) != 1:
        raise CompareError(f"not one sign-off SPEF for the {corner} corner in {folder}: {found}")
    return found[0]


if __name__ == "__main__":
    try:
        main()
    except CompareError as error:
        print(f"timing compare: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
