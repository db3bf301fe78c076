#!/usr/bin/env python3
"""Copy a netlist with one branch below the clock root, and the whole tree under it, built from the smallest buffer."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Clock buffers with their input and output nets
buffers = {}
for match in re.finditer(r"\n\s*(sg13g2_buf_\d+)\s+(clkbuf_\S+)\s*\(([^;]*)\);", text):
    output = re.search(r"\.X\(([^)]+)\)", match.group(3))
    data = re.search(r"\.A\(([^)]+)\)", match.group(3))
    if output and data:
        buffers[match.group(2)] = (match.group(1), data.group(1).strip(), output.group(1).strip())
if "clkbuf_0_clk" not in buffers:
    sys.exit(f"weaken_branch: no clock root clkbuf_0_clk in {source}")

# First branch below the root, and every clock buffer it drives
root_net = buffers["clkbuf_0_clk"][2]
branches = sorted(name for name, (_, data, _) in buffers.items() if data == root_net)
if not branches:
    sys.exit(f"weaken_branch: no clock buffer on {root_net}")
weakened = [branches[0]]
nets = {buffers[branches[0]][2]}
while True:
    found = [name for name, (_, data, _) in buffers.items() if data in nets and name not in weakened]
    if not found:
        break
    weakened += found
    nets |= {buffers[name][2] for name in found}

# Resize them
for name in weakened:
    text = re.sub(r"(\n\s*)sg13g2_buf_\d+(\s+)" + re.escape(name) + r"(\s*\()", r"\1sg13g2_buf_1\2" + name.replace("\\", "\\\\") + r"\3", text)
with open(target, "w") as handle:
    handle.write(text)
print(f"weaken_branch: {branches[0]} and {len(weakened) - 1} buffers under it set to sg13g2_buf_1, one of {len(branches)} branches")
