#!/usr/bin/env python3
"""Assembled GDS of the top, with the partition's own stream in place of the partition's cell."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's 6_final.gds")
    parser.add_argument("--block", required=True, help="the partition's 6_final.gds")
    parser.add_argument("--cell", default="idf_core", help="the partition's cell name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"{args.top}: {len(top_cells)} top cells")
    top = top_cells[0]
    placed = layout.cell(args.cell)
    if placed is None:
        sys.exit(f"{args.top}: no cell {args.cell}")
    before = placed.bbox()

    block = db.Layout()
    block.read(args.block)
    if block.dbu != layout.dbu:
        sys.exit(f"{args.block}: database unit {block.dbu} against {layout.dbu} in {args.top}")
    if [cell.name for cell in block.top_cells()] != [args.cell]:
        sys.exit(f"{args.block}: top cells {[cell.name for cell in block.top_cells()]}, not {args.cell}")
    del block

    # The partition's cell and its library cells are overwritten rather than added to. The top's
    # stream may already hold an earlier partition, and adding would lay both on top of each other.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    layout.read(args.block, options)

    placed = layout.cell(args.cell)
    if placed.bbox() != before:
        sys.exit(f"{args.block}: outline {placed.bbox()} against {before} where {args.top} places it")
    if len(layout.top_cells()) != 1:
        sys.exit(f"merging {args.block} left top cells {[cell.name for cell in layout.top_cells()]}")

    layout.write(args.out)
    print(f"{args.out}: {top.name} with {args.cell} from {args.block}")


if __name__ == "__main__":
    main()
