#!/usr/bin/env python3
"""Split a memory BIST log into one log per run and check each run"""

import argparse
import os
import re
import sys

PLAN = re.compile(r"^bist: plan of (\d+) runs:(.*)$")
START = re.compile(r"^bist: run (\S+), MBIST_CTRL ")
VERDICT = re.compile(r"^bist: run (\S+): (PASS|FAIL.*)$")
STATUS = re.compile(r"^bist: run (\S+): MBIST_STATUS (.*) as expected$")


def split(lines):
    """Return the lines before the first run, the runs' lines by name in order, and the problems found."""
    header = []
    runs = {}
    order = []
    problems = []
    current = None
    for line in lines:
        started = START.match(line)
        if started:
            name = started.group(1)
            if current is not None:
                problems.append(f"run {current} has no verdict before run {name} starts")
            if name in runs:
                problems.append(f"run {name} starts twice")
            current = name
            runs[name] = []
            order.append(name)
        if current is None:
            if order:
                if "ERROR" in line:
                    problems.append(f"an ERROR line outside every run: {line}")
            else:
                header.append(line)
            continue
        runs[current].append(line)
        ended = VERDICT.match(line)
        if ended and ended.group(1) == current:
            current = None
    return header, runs, order, problems


def check_run(name, lines):
    """Return the run's result text and whether it passed."""
    verdicts = [VERDICT.match(line) for line in lines]
    verdicts = [match.group(2) for match in verdicts if match and match.group(1) == name]
    if not verdicts:
        return "FAIL, no verdict", False
    if verdicts[-1] != "PASS":
        return verdicts[-1], False
    if any("ERROR" in line for line in lines):
        return "FAIL, an ERROR line under a PASS verdict", False
    statuses = [STATUS.match(line) for line in lines]
    statuses = [match.group(2) for match in statuses if match and match.group(1) == name]
    if len(statuses) != 1:
        return f"FAIL, {len(statuses)} checked MBIST_STATUS lines, expected one", False
    return f"PASS, MBIST_STATUS {statuses[0]}", True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--out", required=True, help="folder of the run logs, emptied of earlier ones")
    parser.add_argument("--runs", type=int, required=True, help="number of runs the plan must hold")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.log):
        sys.exit(f"bist_runs: {arguments.log} is missing")
    with open(arguments.log, errors="replace") as stream:
        lines = stream.read().splitlines()
    header, runs, order, problems = split(lines)

    # Read the plan.
    plans = [PLAN.match(line) for line in header]
    plans = [match for match in plans if match]
    if len(plans) != 1:
        problems.append(f"{len(plans)} plan lines before the first run, expected one")
        planned = []
    else:
        planned = plans[0].group(2).split()
        if int(plans[0].group(1)) != len(planned):
            problems.append(f"the plan counts {plans[0].group(1)} runs but names {len(planned)}")
    if len(planned) != arguments.runs:
        problems.append(f"the plan holds {len(planned)} runs, expected {arguments.runs}")
    for name in order:
        if name not in planned:
            problems.append(f"run {name} is not in the plan")

    # Write and check every planned run's own log.
    os.makedirs(arguments.out, exist_ok=True)
    for old in os.listdir(arguments.out):
        if old.endswith(".log"):
            os.remove(os.path.join(arguments.out, old))
    for line in header:
        if line.startswith("netlist: "):
            print(f"bist_runs: {line}")
    passed = 0
    for name in planned:
        path = os.path.join(arguments.out, f"{name}.log")
        if name not in runs:
            print(f"bist_runs: {name} FAIL, never started")
            continue
        with open(path, "w") as stream:
            stream.write("\n".join(header + runs[name]) + "\n")
        result, good = check_run(name, runs[name])
        passed += good
        print(f"bist_runs: {name} {result}, log in {path}")

    for problem in problems:
        print(f"bist_runs: ERROR {problem}")
    if problems or passed != len(planned) or not planned:
        print(f"bist_runs: FAIL, {passed} of {len(planned)} planned runs passed")
        sys.exit(1)
    print(f"bist_runs: PASS, {passed} of {len(planned)} runs passed")


if __name__ == "__main__":
    main()
