"""Unit tests of the scan chain plan (scripts/scan_plan.py).

A small request of random flops is planned as a slice and as a top, and the
plan is held to the rules that the stitch relies on: every flop on exactly
one path, falling-edge flops first on a path without latches, latches within
the budget, no path ending on a falling-edge flop or a synchronizer's first
stage, the same plan for any number of processes, and no longer order after
the search than before it. The rule checker is also shown failing on plans
broken on purpose.
"""

import os
import random
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import scan_plan  # noqa: E402


def flop_line(name, edge, sync, x, y, seed):
    generator = random.Random(seed)
    outs = [(x + 1.0, y)] + [(x + generator.uniform(-30, 30), y + generator.uniform(-30, 30))
                             for _ in range(generator.randrange(0, 3))]
    words = ["flop", name, edge, "1" if sync else "0", "%.2f" % x, "%.2f" % y, "%.2f" % (x - 1.0), "%.2f" % y]
    for px, py in outs:
        words += ["%.2f" % px, "%.2f" % py]
    return " ".join(words)


def slice_request(count=160, falling=28, seed=7):
    """Four tours over a 400 x 300 um block; the falling-edge flops lie in
    the west strip, as the SRAM input registers do."""
    generator = random.Random(seed)
    lines = ["level mini_slice"]
    for tour, x in enumerate((210.0, 250.0, 300.0, 350.0)):
        lines.append("path s%d %.1f 300.0 %.1f 300.0" % (tour, x, x + 20.0))
    for index in range(count):
        edge = "fall" if index < falling else "rise"
        x = generator.uniform(0, 90) if index < falling else generator.uniform(0, 400)
        y = generator.uniform(0, 300)
        lines.append(flop_line("f%d" % index, edge, index == count - 1, x, y, seed * 1000 + index))
    return "\n".join(lines) + "\n"


def top_request(chains=4, count=80, seed=11):
    generator = random.Random(seed)
    lines = ["level mini_top", "entry 200.0 300.0"]
    for chain in range(chains):
        y = 250.0 - 40.0 * chain
        lines.append("path h%d 0.0 %.1f 200.0 300.0" % (chain, y))
        lines.append("path t%d 200.0 300.0 0.0 %.1f" % (chain, y - 10.0))
    for index in range(count):
        edge = "fall" if index % 5 == 0 else "rise"
        lines.append(flop_line("g%d" % index, edge, False, generator.uniform(0, 190),
                               generator.uniform(0, 290), seed * 1000 + index))
    return "\n".join(lines) + "\n"


def run_plan(tmp_path, text, jobs=1, name="request.txt"):
    request = tmp_path / name
    request.write_text(text)
    plan = tmp_path / (name + ".plan")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "scan_plan.py"), str(request),
                             "-o", str(plan), "--jobs", str(jobs)], capture_output=True, text=True)
    return result, plan


def read_plan(path):
    paths = {}
    current = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "path":
            current = words[1]
            paths[current] = {"figures": [int(words[2]), int(words[3]), float(words[4]), int(words[5])], "cells": []}
        elif words[0] == "cell":
            paths[current]["cells"].append((words[1], len(words) > 2 and words[2] == "latch"))
        else:
            raise AssertionError("unread plan line: %s" % line)
    return paths


def plan_faults(request_text, paths, latch_budget):
    """Every rule that the plan breaks, as text; empty for a good plan."""
    flops = {}
    for line in request_text.splitlines():
        words = line.split()
        if words and words[0] == "flop":
            flops[words[1]] = (words[2] == "fall", words[3] == "1")
    faults = []
    seen = {}
    for name, path in paths.items():
        cells = path["cells"]
        for cell, _ in cells:
            if cell not in flops:
                faults.append("%s: %s is not in the request" % (name, cell))
            elif cell in seen:
                faults.append("%s: %s is also on %s" % (name, cell, seen[cell]))
            else:
                seen[cell] = name
        if not cells:
            faults.append("%s: empty" % name)
            continue
        edges = [flops.get(cell, (False, False))[0] for cell, _ in cells]
        latches = 0
        for k in range(1, len(cells)):
            needs = edges[k] and not edges[k - 1]
            if needs != cells[k][1]:
                faults.append("%s: latch mark wrong at %s" % (name, cells[k][0]))
            latches += needs
        if latches != path["figures"][3]:
            faults.append("%s: counts %d latches, holds %d" % (name, path["figures"][3], latches))
        if latches > latch_budget.get(name, 0):
            faults.append("%s: %d latches over its budget of %d" % (name, latches, latch_budget.get(name, 0)))
        if path["figures"][0] != len(cells) or path["figures"][1] != sum(edges):
            faults.append("%s: figures do not match its cells" % name)
        if flops.get(cells[-1][0], (False, False))[1]:
            faults.append("%s: ends on a synchronizer's first stage" % name)
    missing = set(flops) - set(seen)
    if missing:
        faults.append("%d flops on no path" % len(missing))
    return faults


def slice_budget(paths):
    first = min(paths, key=lambda name: name)
    return {first: scan_plan.SLICE_LATCHES}


def test_slice_plan_keeps_the_rules(tmp_path):
    text = slice_request()
    result, plan = run_plan(tmp_path, text)
    assert result.returncode == 0, result.stdout + result.stderr
    paths = read_plan(plan)
    assert sorted(paths) == ["s0", "s1", "s2", "s3"]
    assert plan_faults(text, paths, slice_budget(paths)) == []
    # The first tour, which may take latches, gives a third of its latch
    # budget in flops to the others, which share the rest evenly
    sizes = [paths[name]["figures"][0] for name in sorted(paths)]
    assert sizes[0] == 160 // 4 - scan_plan.SLICE_LATCHES // 3
    assert max(sizes[1:]) - min(sizes[1:]) <= 1


def test_top_plan_keeps_the_rules(tmp_path):
    text = top_request()
    result, plan = run_plan(tmp_path, text)
    assert result.returncode == 0, result.stdout + result.stderr
    paths = read_plan(plan)
    assert sorted(paths) == sorted(["h%d" % k for k in range(4)] + ["t%d" % k for k in range(4)])
    assert plan_faults(text, paths, {}) == []
    flops = {line.split()[1]: line.split()[2] for line in text.splitlines() if line.startswith("flop")}
    for name, path in paths.items():
        edges = [flops[cell] for cell, _ in path["cells"]]
        # Without latches, falling-edge flops come first, and a head starts on one
        assert edges == sorted(edges), name
        if name.startswith("h"):
            assert edges[0] == "fall", name
        else:
            assert edges[-1] == "rise", name


def test_plan_does_not_depend_on_processes(tmp_path):
    for text, name in ((slice_request(), "slice"), (top_request(), "top")):
        one, plan_one = run_plan(tmp_path, text, jobs=1, name=name + "1.txt")
        three, plan_three = run_plan(tmp_path, text, jobs=3, name=name + "3.txt")
        assert one.returncode == 0 and three.returncode == 0
        assert plan_one.read_text() == plan_three.read_text()


def test_search_never_lengthens_an_order():
    generator = random.Random(3)
    flops = []
    for index in range(150):
        line = flop_line("f%d" % index, "rise", False, generator.uniform(0, 300), generator.uniform(0, 300), index)
        flops.append(scan_plan.Flop(line.split()))
    path = scan_plan.Path([(0.0, 0.0)], (300.0, 300.0), flops)
    start = path.improve(path.nearest_neighbour())
    searched = path.perturb(start, 300)
    assert sorted(searched) == list(range(len(flops)))
    assert path.length(searched) <= path.length(start) + 1e-6
    # The search should find something on 150 random flops
    assert path.length(searched) < path.length(start)


def test_plan_refuses_a_path_of_first_stages_only(tmp_path):
    """The east strip, which the last tour takes, holds only first stages."""
    lines = ["level mini_slice"]
    for tour, x in enumerate((210.0, 250.0, 300.0, 350.0)):
        lines.append("path s%d %.1f 300.0 %.1f 300.0" % (tour, x, x + 20.0))
    generator = random.Random(5)
    for index in range(60):
        east = index >= 40
        x = generator.uniform(380, 400) if east else generator.uniform(0, 300)
        lines.append(flop_line("m%d" % index, "rise", east, x, generator.uniform(0, 300), index))
    result, _ = run_plan(tmp_path, "\n".join(lines) + "\n", jobs=2)
    assert result.returncode != 0
    assert "synchronizer's first stage" in result.stdout + result.stderr


def test_plan_refuses_an_unread_line(tmp_path):
    result, _ = run_plan(tmp_path, slice_request(count=20, falling=4) + "bogus line\n")
    assert result.returncode != 0
    assert "unread line" in result.stdout + result.stderr


@pytest.mark.parametrize("damage", ["duplicate", "drop", "unmarked latch", "first stage last", "over budget"])
def test_rule_checker_fails_on_a_broken_plan(tmp_path, damage):
    """The checker above must see each kind of damage, or the tests above prove nothing."""
    text = slice_request()
    result, plan = run_plan(tmp_path, text)
    assert result.returncode == 0
    paths = read_plan(plan)
    budget = slice_budget(paths)
    flops = {line.split()[1]: line.split() for line in text.splitlines() if line.startswith("flop")}
    cells = paths["s1"]["cells"]
    if damage == "duplicate":
        cells.append(paths["s2"]["cells"][0])
    elif damage == "drop":
        cells.pop(0)
    elif damage == "unmarked latch":
        # s3, in the east, holds only rising-edge flops
        falling = next(name for name, words in flops.items() if words[2] == "fall")
        owner = next(name for name, path in paths.items() if any(cell == falling for cell, _ in path["cells"]))
        paths[owner]["cells"] = [(cell, False) for cell, _ in paths[owner]["cells"] if cell != falling]
        paths["s3"]["cells"].insert(1, (falling, False))
    elif damage == "first stage last":
        last = next(name for name, words in flops.items() if words[3] == "1")
        owner = next(name for name, path in paths.items() if any(cell == last for cell, _ in path["cells"]))
        members = [item for item in paths[owner]["cells"] if item[0] != last]
        paths[owner]["cells"] = members + [(last, False)]
    elif damage == "over budget":
        # A falling-edge flop behind a latch, correctly marked and counted,
        # on a tour that may take none
        falling = next(name for name, words in flops.items() if words[2] == "fall")
        owner = next(name for name, path in paths.items() if any(cell == falling for cell, _ in path["cells"]))
        paths[owner]["cells"] = [item for item in paths[owner]["cells"] if item[0] != falling]
        paths[owner]["figures"][0] -= 1
        paths[owner]["figures"][1] -= 1
        assert flops[paths["s3"]["cells"][0][0]][2] == "rise"
        paths["s3"]["cells"].insert(1, (falling, True))
        paths["s3"]["figures"][0] += 1
        paths["s3"]["figures"][1] += 1
        paths["s3"]["figures"][3] += 1
    faults = plan_faults(text, paths, budget)
    expected = {"duplicate": "is also on", "drop": "on no path", "unmarked latch": "latch mark wrong",
                "first stage last": "first stage", "over budget": "over its budget"}[damage]
    assert any(expected in fault for fault in faults), faults
