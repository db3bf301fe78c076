#!/usr/bin/env python3
"""Name the netlists of a simulation and the commit they were built from"""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def source_commit(record, netlist_digest, depth):
    """Return the newest commit whose files match every repository input of a run record that wrote the netlist."""
    with open(record) as stream:
        run = json.load(stream)
    if not any(item.get("sha256") == netlist_digest for item in run.get("outputs", [])):
        return None
    files = {item["path"]: item["sha256"] for item in run.get("inputs", []) if not os.path.isabs(item["path"])}
    if not files:
        return None
    commits = subprocess.run(["git", "log", f"-{depth}", "--format=%h"], capture_output=True, text=True, check=True).stdout.split()
    for commit in commits:
        matched = True
        for path, expected in files.items():
            shown = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True)
            if shown.returncode != 0 or hashlib.sha256(shown.stdout).hexdigest() != expected:
                matched = False
                break
        if matched:
            return commit
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--depth", type=int, default=200, help="commits searched")
    arguments = parser.parse_args()

    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "tests/netlist", "tools"], capture_output=True, text=True).stdout.strip()
    print(f"netlist: testbench commit {head or 'unknown'}{', with local changes' if changed else ''}")
    for netlist in arguments.netlists:
        if not os.path.isfile(netlist):
            sys.exit(f"netlist: {netlist} is missing")
        # The run record of build/LEVEL/STAGE.v is build/STAGE/LEVEL/run.json.
        level_folder = os.path.dirname(netlist)
        stage = os.path.splitext(os.path.basename(netlist))[0]
        record = os.path.join(os.path.dirname(level_folder), stage, os.path.basename(level_folder), "run.json")
        netlist_digest = digest(netlist)
        commit = source_commit(record, netlist_digest, arguments.depth) if os.path.isfile(record) else None
        origin = f"built from the files of commit {commit}" if commit else "source commit unknown"
        print(f"netlist: {netlist} sha256 {netlist_digest[:16]}, {origin}")


if __name__ == "__main__":
    main()
