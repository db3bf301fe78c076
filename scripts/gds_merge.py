#!/usr/bin/env python3
"""Stream a routed DEF to GDS and merge the cell layouts into it.

Run with a Python that has KLayout's module:
    gds_merge.py --def final.def --top NAME --map LAYER.map --lef TECH.lef --lef CELLS.lef
                 --gds CELLS.gds --gds BLOCK.gds --out final.gds
"""

import argparse
import re
import os
import sys
import tempfile

import klayout.db as db

# Cells of the kit's SRAMs that are drawn empty on purpose
ALLOW_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def read_def(path, lefs, layer_map):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = layer_map
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = db.Layout()
    layout.read(path, options)
    return layout


def shapes_of(cell):
    layout = cell.layout()
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): db.Region(cell.shapes(index))
            for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"gds_merge: reading {args.def_file}")
    layout = read_def(args.def_file, args.lef, args.map)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # Empty every cell but the top and the vias, whose layouts come from GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # A block's GDS holds vias of its own. The merge keeps one cell of each
    # name, so a block's via that shares a name with one of the top's but not
    # its shapes is renamed after the block first.
    errors = 0
    with tempfile.TemporaryDirectory() as scratch:
        for path in args.gds:
            print(f"gds_merge: merging {path}")
            incoming = db.Layout()
            incoming.read(path)
            suffix = os.path.splitext(os.path.basename(os.path.dirname(path)))[0]
            renamed = 0
            for cell in list(incoming.each_cell()):
                if cell.name.startswith("VIA_") and layout.has_cell(cell.name):
                    ours, theirs = shapes_of(layout.cell(cell.name)), shapes_of(cell)
                    if ours.keys() != theirs.keys() or any((ours[key] ^ theirs[key]).count() for key in ours):
                        new_name = f"{cell.name}_{suffix}"
                        if layout.has_cell(new_name) or incoming.has_cell(new_name):
                            print(f"gds_merge: ERROR via {cell.name} differs in {path} and {new_name} is taken")
                            errors += 1
                            continue
                        cell.name = new_name
                        renamed += 1
            if renamed:
                print(f"gds_merge: {renamed} vias of {path} differ from the top's and keep their own name")
                path = os.path.join(scratch, "renamed.gds")
                incoming.write(path)
            options = db.LoadLayoutOptions()
            options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
            layout.read(path, options)

    # Keep the top's tree only
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)
    for cell in merged.each_cell():
        if cell.name != args.top and cell.is_empty() and not ALLOW_EMPTY.fullmatch(cell.name):
            print(f"gds_merge: ERROR cell {cell.name} has no layout")
            errors += 1
    cells = sum(1 for _ in merged.each_cell())
    merged.write(args.out)
    print(f"gds_merge: wrote {args.out}, {cells} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
