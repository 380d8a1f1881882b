"""Small GDS cases for the hand-off's GDS check and the top's GDS merge (flow/handoff.mk,
handoff-gds-selftest). The geometry is made up here; it copies nothing of the kit.

  make_cases.py DIR             writes DIR/kit.gds, DIR/block.gds, DIR/block_altered.gds, DIR/top_own.gds
  make_cases.py --merge OUT IN  reads the IN files in turn into one layout, as the flow's merge does,
                                so that a cell read from two files holds both copies of its shapes
"""
import os
import sys

import klayout.db as db

LAYERS = [(1, 0), (2, 0)]


def new_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    return layout, [layout.layer(layer, datatype) for layer, datatype in LAYERS]


def kit_cells(layout, layers, altered=False):
    """Two library cells. KIT_A holds one rectangle twice, as some of the kit's own cells do."""
    a = layout.create_cell("KIT_A")
    a.shapes(layers[0]).insert(db.Box(0, 0, 200, 1000))
    a.shapes(layers[0]).insert(db.Box(0, 0, 200, 1000))
    a.shapes(layers[1]).insert(db.Box(50, 100, 150, 900))
    b = layout.create_cell("KIT_B")
    b.shapes(layers[0]).insert(db.Box(0, 0, 400, 1000))
    b.shapes(layers[1]).insert(db.Box(100, 100, 300 if not altered else 320, 900))
    return a, b


def via_cell(layout, layers):
    """A via that the top and the block both define, as their DEFs do."""
    via = layout.create_cell("VIA_V1")
    via.shapes(layers[0]).insert(db.Box(-20, -20, 20, 20))
    via.shapes(layers[1]).insert(db.Box(-30, -10, 30, 10))
    return via


def block_cell(layout, layers, a, b):
    block = layout.create_cell("BLOCK")
    block.insert(db.CellInstArray(via_cell(layout, layers).cell_index(), db.Trans(100, 1250)))
    block.insert(db.CellInstArray(a.cell_index(), db.Trans(0, 0)))
    block.insert(db.CellInstArray(b.cell_index(), db.Trans(200, 0)))
    block.insert(db.CellInstArray(a.cell_index(), db.Trans(600, 0)))
    block.shapes(layers[1]).insert(db.Box(0, 1200, 800, 1300))
    return block


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    layout, layers = new_layout()
    kit_cells(layout, layers)
    layout.write(os.path.join(folder, "kit.gds"))
    for name, altered in (("block.gds", False), ("block_altered.gds", True)):
        layout, layers = new_layout()
        a, b = kit_cells(layout, layers, altered)
        block_cell(layout, layers, a, b)
        layout.write(os.path.join(folder, name))
    # The top's own layout, as the flow reads it from its DEF: the cells that it places are empty
    # until the merge reads their layout.
    layout, layers = new_layout()
    a = layout.create_cell("KIT_A")
    block = layout.create_cell("BLOCK")
    top = layout.create_cell("TOP")
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(1000, 0)))
    top.insert(db.CellInstArray(a.cell_index(), db.Trans(2000, 0)))
    top.shapes(layers[1]).insert(db.Box(0, 1500, 2200, 1600))
    top.insert(db.CellInstArray(via_cell(layout, layers).cell_index(), db.Trans(100, 1550)))
    layout.write(os.path.join(folder, "top_own.gds"))


def merge(out, inputs):
    layout = db.Layout()
    for path in inputs:
        layout.read(path)
    layout.write(out)


if __name__ == "__main__":
    if len(sys.argv) >= 4 and sys.argv[1] == "--merge":
        merge(sys.argv[2], sys.argv[3:])
    elif len(sys.argv) == 2:
        write_cases(sys.argv[1])
    else:
        sys.exit(__doc__)
