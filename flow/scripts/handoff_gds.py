"""The hand-off's check of a GDS: one top cell, no empty cell but the memory's abstract, no cell of
the withdrawn memory, each cell of the kit equal to the kit's, and each block's cells equal to the
block's own GDS. Equal means the same shapes and instances, each as often: a cell that holds the
kit's or the block's shapes twice fails, as one that holds other shapes does."""
import argparse
import sys

from gds_cells import compare, content, kit_cells, read


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--empty", default="", help="the cells that may be empty, by comma")
    parser.add_argument("--kit", action="append", default=[], help="a GDS file of the kit's cells")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("GDS", "CELL", "COUNT"),
                        help="a block's own GDS, its cell and how often the top places it")
    args = parser.parse_args()
    if not args.kit:
        parser.error("at least one --kit GDS is needed")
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

    # KIT CELLS
    # Every cell with a kit cell's name holds exactly the kit's shapes and instances.
    kit = kit_cells(args.kit)
    verdicts = {"same": [], "repeated": [], "differ": []}
    for cell in layout.each_cell():
        if cell.name in kit:
            verdicts[compare(kit[cell.name][1], content(layout, cell))].append(cell.name)
    checked = sum(len(names) for names in verdicts.values())
    print(f"handoff: kit: {checked} cells of the kit checked, {len(verdicts['same'])} equal to the kit's, "
          f"{len(verdicts['repeated'])} hold repeated shapes, {len(verdicts['differ'])} differ")
    for verdict in ("repeated", "differ"):
        if verdicts[verdict]:
            names = sorted(verdicts[verdict])
            problems.append(f"{len(names)} kit cells {'hold repeated shapes' if verdict == 'repeated' else 'differ from the kit'}"
                            f": {', '.join(names[:10])}")

    # MERGED BLOCKS
    # Every cell of the block's own GDS appears with the same shapes and instances, each as often.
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
        block_verdicts = {"same": [], "repeated": [], "differ": []}
        for cell in cells:
            merged = layout.cell(cell.name)
            if merged is None:
                block_verdicts["differ"].append(f"{cell.name} missing")
                continue
            block_verdicts[compare(content(block, cell), content(layout, merged))].append(cell.name)
        root_shapes = sum(content(block, root)[0].values())
        print(f"handoff: {block_cell}: {len(cells)} cells of {block_gds} checked, {root_shapes} shapes in "
              f"{block_cell} itself, placed {placed} times, {len(block_verdicts['same'])} equal, "
              f"{len(block_verdicts['repeated'])} hold repeated shapes, {len(block_verdicts['differ'])} differ")
        for verdict in ("repeated", "differ"):
            if block_verdicts[verdict]:
                names = sorted(block_verdicts[verdict])
                problems.append(f"{len(names)} cells of {block_gds} "
                                f"{'hold repeated shapes' if verdict == 'repeated' else 'differ'} in {args.gds}: "
                                f"{', '.join(names[:10])}")

    for problem in problems:
        print(f"handoff: FAIL, {problem}")
    if problems:
        sys.exit(1)
    print(f"handoff: GDS PASS {args.gds}")


if __name__ == "__main__":
    main()
