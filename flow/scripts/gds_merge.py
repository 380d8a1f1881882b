"""The GDS of a level: its own layout, from its DEF, with the layout of each cell that it places read
from the kit's GDS files and from its blocks' GDS, each cell defined once.

It stands in for the flow's own merge (OpenROAD-flow-scripts, util/def2stream.py), which reads each
file into the same layout, so that a cell defined in two files (a kit cell in the kit's file and in a
block's GDS, or a via that the level and a block both use) holds both copies of its shapes. Here the
cells that the level places are read once: the first file that defines a cell gives its layout, and a
later file's cell of the same name must equal it and is skipped. A cell left empty fails unless
--allow-empty names it, and so does a cell that nothing places.

  gds_merge.py --tech LYT --def DEF --top NAME --out GDS [--allow-empty REGEX] GDS...
  gds_merge.py --layout GDS --top NAME --out GDS [--allow-empty REGEX] GDS...

The second form takes the level's own layout from a GDS in place of a DEF (the self-test's cases).
"""
import argparse
import re
import sys

import klayout.db as db

from gds_cells import compare, content


def own_layout(args):
    layout = db.Layout()
    if args.layout:
        layout.read(args.layout)
        return layout, db.LoadLayoutOptions()
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    layout.read(args.def_file, options)
    return layout, options


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="the level's DEF")
    source.add_argument("--layout", help="the level's own layout as GDS, in place of a DEF")
    parser.add_argument("--tech", help="the KLayout technology that reads the DEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default="", help="a regular expression: the cells that may stay empty")
    parser.add_argument("gds", nargs="+", help="the files that define the placed cells, in order")
    args = parser.parse_args()
    if args.def_file and not args.tech:
        parser.error("--def needs --tech")

    layout, options = own_layout(args)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: FAIL, no cell {args.top} in the level's own layout")

    # PLACED CELLS
    # The DEF reader gives each placed cell the abstract's shapes; those go, and the cell waits for its
    # layout as a ghost cell, which a reader fills. The vias that the DEF defines stay as it made them.
    waiting = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            continue
        cell.clear()
        cell.ghost_cell = True
        waiting += 1
    print(f"gds_merge: {args.top}: {layout.cells()} cells in its own layout, {waiting} waiting for their layout")

    # FILES
    # A cell that an earlier file or the level's own layout defined is skipped, after a check that
    # the new file's cell equals it. A ghost cell is filled by the first file that defines it.
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    problems = []
    for path in args.gds:
        incoming = db.Layout()
        incoming.read(path)
        skipped = 0
        for cell in incoming.each_cell():
            present = layout.cell(cell.name)
            if present is None or present.ghost_cell:
                continue
            skipped += 1
            verdict = compare(content(layout, present), content(incoming, cell))
            if verdict != "same":
                problems.append(f"{cell.name} of {path} differs from the cell that is already read")
        layout.read(path, options)
        print(f"gds_merge: read {path}: {incoming.cells()} cells, {skipped} of them already defined and skipped")

    # RESULT
    # Only the top cell's tree is written.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(layout.cell(args.top))
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            problems.append(f"{cell.name} has no layout")
        if cell.name != args.top and cell.parent_cells() == 0:
            problems.append(f"{cell.name} is placed nowhere")
    for problem in problems:
        print(f"gds_merge: FAIL, {problem}")
    if problems:
        sys.exit(1)
    result.write(args.out)
    print(f"gds_merge: {args.out}: {result.cells()} cells, each defined once")


if __name__ == "__main__":
    main()
