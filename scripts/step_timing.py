#!/usr/bin/env python3
"""Step timing at the output port"""

import argparse
import collections
import importlib
import os
import re
import sys
import tomllib

STEP_LINE = re.compile(r"^step_timing: pass (\d+) step (\d+) first (\d+) last (\d+) idle (\d+) gaps((?: \d+:\d+)*)$")
LONG_STEPS = (96, 128, 16)
LIMITS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "chipinge_va.limits.toml")


def step_target(path):
    with open(path, "rb") as handle:
        goals = [goal for goal in tomllib.load(handle).get("goal", []) if goal.get("figure") == "bench_step_cycles"]
    if len(goals) != 1 or "max" not in goals[0]:
        raise SystemExit(f"step_timing: FAIL, no single bench_step_cycles limit in {path}")
    return goals[0]["max"]


def write_cases(model_dir, out):
    sys.path.insert(0, os.path.abspath(model_dir))
    mc = importlib.import_module("make_cases")
    vm = mc.vm
    # the workload case's configuration packet, up to its closing beat
    stream = mc.workload()
    closing = next(index for index, beat in enumerate(stream.beats) if beat.user == 1 and beat.last == 1)
    stream.beats = stream.beats[:closing + 1]
    stream.tag = 0x0100 + len(stream.beats)
    for index, steps in enumerate(LONG_STEPS):
        frame_a, frame_b = mc.breast_pass(11 + index, steps, mc.depth_shift(1.0, 0.6))
        stream.run_pass(frame_a, frame_b)
    stream.packet(mc.write(vm.REG_CONTROL, mc.END_PASS))
    mc.CASES = os.path.abspath(out)
    mc.write_case("workload", stream)


def read_steps(path):
    steps = []
    with open(path) as handle:
        for text in handle:
            if not text.startswith("step_timing:"):
                continue
            match = STEP_LINE.match(text.rstrip("\n"))
            if not match:
                raise SystemExit(f"step_timing: FAIL, unread line in {path}: {text.rstrip()}")
            pass_index, step, first, last, idle = (int(value) for value in match.groups()[:5])
            gaps = [tuple(int(part) for part in item.split(":")) for item in match.group(6).split()]
            steps.append({"pass": pass_index, "step": step, "first": first, "last": last, "idle": idle, "gaps": gaps})
    if not steps:
        raise SystemExit(f"step_timing: FAIL, no step lines in {path}")
    return steps


def summary(path, target):
    steps = read_steps(path)
    passes = collections.OrderedDict()
    for record in steps:
        passes.setdefault(record["pass"], []).append(record)
    print(f"{path}: {len(steps)} steps in {len(passes)} passes")
    for index, records in passes.items():
        if [record["step"] for record in records] != list(range(len(records))):
            raise SystemExit(f"step_timing: FAIL, pass {index} steps out of order in {path}")
        inside = [records[k]["last"] - records[k - 1]["last"] for k in range(2, len(records))]
        idle = [record["idle"] for record in records[1:]]
        busy = [value for value in idle if value > 0]
        positions = collections.Counter()
        for record in records[1:]:
            for beat, length in record["gaps"]:
                positions[beat] += length
        common = ", ".join(f"{beat}: {total / len(busy):.1f}" for beat, total in positions.most_common(4)) or "none"
        print(f"  pass {index}: {len(records)} steps, {sum(inside) / len(inside):.1f} cycles a step from step 2 on "
              f"({min(inside)} to {max(inside)})")
        print(f"  pass {index}: from step 1 on, {len(busy)} steps idle {sum(busy) / max(len(busy), 1):.1f} cycles on "
              f"average ({max(idle)} at most), {len(idle) - len(busy)} steps none; idle cycles a step before "
              f"beat {common}")
    # each pass boundary, and the passes after one with it included
    keys = list(passes)
    for previous, current in zip(keys, keys[1:]):
        last = passes[previous][-1]
        records = passes[current]
        whole = records[-1]["last"] - last["last"]
        print(f"  boundary {previous} to {current}: {records[0]['first'] - last['last']} cycles from the last beat of "
              f"pass {previous} to beat 0 of pass {current}")
        print(f"  pass {current} with the boundary before it: {whole / len(records):.1f} cycles a step over "
              f"{len(records)} steps")
    # the longest pass that has a boundary before it
    if len(keys) > 1:
        current = max(keys[1:], key=lambda key: len(passes[key]))
        previous = keys[keys.index(current) - 1]
        records = passes[current]
        within = (records[-1]["last"] - records[0]["last"]) / (len(records) - 1)
        boundary = (records[-1]["last"] - passes[previous][-1]["last"]) - within * len(records)
        if within < target:
            print(f"  pass {current}: {within:.1f} cycles a step from its step 0 on, and the boundary before it "
                  f"costs {boundary:.0f} cycles more, so passes of {boundary / (target - within):.0f} steps or "
                  f"more average {target} cycles a step or less")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="write passes of 96, 128 and 16 steps of the workload's phantom, "
                                "with no reads, as OUT/workload (the bench holds 256 output steps)")
    cases.add_argument("model_dir")
    cases.add_argument("out")
    logs = commands.add_parser("summary", help="sum up the step lines of tests/measure/step_timing.sv; a log "
                               "without step lines, or with one that cannot be read, fails")
    logs.add_argument("--limits", default=LIMITS, help="the top's locked limits, which hold the step target")
    logs.add_argument("logs", nargs="+")
    args = parser.parse_args()
    if args.command == "cases":
        write_cases(args.model_dir, args.out)
    else:
        target = step_target(args.limits)
        for path in args.logs:
            summary(path, target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
