import argparse
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def content(layout, cell):
    """Distinct shapes by layer and child instances of one cell, and its shape count."""
    shapes = set()
    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes.add((info.layer, info.datatype, str(shape)))
            count += 1
    instances = set()
    for instance in cell.each_inst():
        instances.add((layout.cell(instance.cell_index).name, str(instance.cplx_trans),
                       instance.na, instance.nb, str(instance.a), str(instance.b)))
    return shapes, instances, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--empty", default="", help="the cells that may be empty, by comma")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("GDS", "CELL", "COUNT"),
                        help="a block's own GDS, its cell and how often the top places it")
    args = parser.parse_args()
    problems = []
    layout = read(args.gds)

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        problems.append(f"top cells {tops}, expected {args.top}")

    # EMPTY CELLS
    # Only a cell that the kit ships as an abstract without layout may be empty.
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.child_cells() == 0 and all(cell.shapes(index).is_empty() for index in layout.layer_indexes()))
    allowed = sorted(name for name in args.empty.split(",") if name)
    print(f"handoff: {args.gds}: {layout.cells()} cells, empty: {', '.join(empty) or 'none'}")
    if empty != allowed:
        problems.append(f"empty cells {empty}, expected {allowed}")
    withdrawn = [cell.name for cell in layout.each_cell() if "256x128" in cell.name]
    if withdrawn:
        problems.append(f"cells of the withdrawn memory: {', '.join(withdrawn)}")

    # MERGED BLOCKS
    # Every cell of the block's own GDS must appear with the same shapes and instances. The merge
    # reads the standard cells from both files, so a cell may hold each shape twice.
    for block_gds, block_cell, count in args.block:
        block = read(block_gds)
        if block.dbu != layout.dbu:
            problems.append(f"{block_gds} has a database unit of {block.dbu}, the top {layout.dbu}")
            continue
        placed = 0
        top = layout.cell(args.top)
        if top is not None:
            for instance in top.each_inst():
                if layout.cell(instance.cell_index).name == block_cell:
                    placed += instance.size()
        if placed != int(count):
            problems.append(f"{args.top} places {block_cell} {placed} times, expected {count}")
        root = block.cell(block_cell)
        if root is None:
            problems.append(f"{block_gds} holds no cell {block_cell}")
            continue
        called = set(root.called_cells())
        cells = [block.cell(index) for index in sorted(called | {root.cell_index()})]
        differ = []
        doubled = 0
        for cell in cells:
            merged = layout.cell(cell.name)
            if merged is None:
                differ.append(f"{cell.name} missing")
                continue
            own_shapes, own_instances, own_count = content(block, cell)
            shapes, instances, merged_count = content(layout, merged)
            if shapes != own_shapes or instances != own_instances:
                differ.append(cell.name)
            elif merged_count != own_count:
                doubled += 1
        root_shapes = content(block, root)[2]
        print(f"handoff: {block_cell}: {len(cells)} cells of {block_gds} checked, {root_shapes} shapes in "
              f"{block_cell} itself, placed {placed} times, {len(differ)} differ, {doubled} hold repeated shapes")
        if differ:
            problems.append(f"{len(differ)} cells of {block_gds} differ in {args.gds}: {', '.join(differ[:10])}")

    for problem in problems:
        print(f"handoff: FAIL, {problem}")
    if problems:
        sys.exit(1)
    print(f"handoff: GDS PASS {args.gds}")


if __name__ == "__main__":
    main()
