#!/usr/bin/env python3
"""Fold one tie cell of a netlist into its readers, as constant propagation would"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))

from swap_tie import run  # noqa: E402

# The rest of a one-pin tie statement after its opening parenthesis
TIE_REST = re.compile(r"\s*\.L_(?:HI|LO)\s*\(\s*(\\\S+ |\w+)\s*\)\s*\);\n")


def fold(text, hit, name):
    rest = TIE_REST.match(text, hit.end())
    if rest is None:
        sys.exit(f"fold_tie: {name} is not a tie with one pin on its own line")
    constant = "1'b1" if hit.group(2) == "sg13g2_tiehi" else "1'b0"
    net = rest.group(1)

    # Drop the tie and give its readers the constant
    text = text[:hit.start()] + text[rest.end():]
    text, count = re.subn(r"(\.\w+\s*\(\s*)" + re.escape(net) + r"(\s*\))", r"\g<1>" + constant + r"\2", text)
    print(f"fold_tie: {name} removed, {count} readers of {net.strip()} take {constant}")
    return text


if __name__ == "__main__":
    run(__doc__, fold, "fold_tie")
