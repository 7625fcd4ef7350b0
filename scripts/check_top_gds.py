#!/usr/bin/env python3
"""Checks that the top's GDS holds every copy of a hardened block with the block's own layout."""

import argparse
import collections
import sys

import klayout.db as db


def cell_shapes(layout, cell):
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes[(info.layer, info.datatype, shape.to_s())] += 1
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_gds")
    parser.add_argument("block_gds")
    parser.add_argument("--copies", type=int, required=True)
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.top_gds)
    block = db.Layout()
    block.read(args.block_gds)
    top_cell = top.top_cell()
    block_cell = block.top_cell()
    name = block_cell.name

    failures = []
    merged = top.cell(name)
    if merged is None:
        failures.append(f"{name} is not in {args.top_gds}")
    else:
        copies = sum(1 for instance in top_cell.each_inst() if instance.cell.name == name)
        if copies != args.copies:
            failures.append(f"{copies} copies of {name}, expected {args.copies}")
        if merged.bbox() != block_cell.bbox():
            failures.append(f"{name} outline {merged.dbbox()} in the top, {block_cell.dbbox()} alone")
        if cell_shapes(top, merged) != cell_shapes(block, block_cell):
            failures.append(f"{name} in the top has other wires than in {args.block_gds}")

    # Cells that both files define, such as standard cells and vias, must
    # draw the same shapes. The merge adds the two definitions together, so
    # a shape may stand twice.
    repeated = 0
    repeated_cells = 0
    for cell in block.each_cell():
        if cell.cell_index() == block_cell.cell_index() or top.cell(cell.name) is None:
            continue
        inside = cell_shapes(block, cell)
        outside = cell_shapes(top, top.cell(cell.name))
        if set(inside) != set(outside):
            failures.append(f"cell {cell.name} differs between the two files")
        extra = sum(outside.values()) - sum(inside.values())
        if extra:
            repeated += extra
            repeated_cells += 1

    used = set(top_cell.called_cells()) | {top_cell.cell_index()}
    empty = sorted(top.cell(index).name for index in used if top.cell(index).bbox().empty())
    print(f"gds {top_cell.name}: {args.copies} copies of {name}")
    print(f"gds empty cells: {' '.join(empty) or 'none'}")
    print(f"gds shapes drawn twice: {repeated} in {repeated_cells} shared cells")
    for failure in failures:
        print(f"gds FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
