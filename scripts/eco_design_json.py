#!/usr/bin/env python3
"""Write a copy of a design description whose RTL and bench point into the ECO source tree"""

import argparse
import json
import sys

# folders that the ECO tree holds, as the repository lays them out
TREE_FOLDERS = ("rtl/", "tb/", "model/", "tests/netlist/", "tests/cases")


def moved(path, tree):
    if any(path == folder.rstrip("/") or path.startswith(folder) for folder in TREE_FOLDERS):
        return f"{tree}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description, such as design.json")
    parser.add_argument("tree", help="ECO source tree, such as build/eco/src")
    parser.add_argument("-o", "--output", required=True, help="the copy to write")
    parser.add_argument("--run", help="plusargs of the run that takes --extra, as the description gives them")
    parser.add_argument("--extra", help="plusargs added to that run")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    # move the sources, the bench and its data
    design["files"] = [moved(path, arguments.tree) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, arguments.tree) for path in bench["files"]]
    bench["data"] = [moved(path, arguments.tree) for path in bench["data"]]
    design["model"] = moved(design["model"], arguments.tree)

    # The bench opens its cases from the project's root, so each run names
    # the tree's case folder.
    cases = f"{arguments.tree}/tests/cases"
    if arguments.run:
        if arguments.run not in bench["plusargs"]:
            print(f"eco_design_json: FAIL, no run '{arguments.run}' in {arguments.design}")
            return 1
        bench["plusargs"] = [f"{entry} {arguments.extra}" if entry == arguments.run else entry
                             for entry in bench["plusargs"]]
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

    left = [path for path in design["files"] + bench["files"] if path.startswith(TREE_FOLDERS)]
    if left:
        print(f"eco_design_json: FAIL, paths left outside {arguments.tree}: {left}")
        return 1
    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design_json: {arguments.output} from {arguments.design}, "
          f"{len(design['files'])} RTL and {len(bench['files'])} bench files in {arguments.tree}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
