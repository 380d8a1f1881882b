"""Cell contents of a GDS, compared shape by shape, for the GDS merge and the hand-off's GDS check."""
import collections

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def geometry(shape):
    """A shape as its geometry: a box, a polygon or a path as the polygon that it covers, since a
    cell read from a DEF holds polygons where the same cell read back from GDS holds boxes; a text
    as its string and position."""
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return "polygon " + str(shape.polygon)
    if shape.is_text():
        return "text " + str(shape.text)
    return str(shape)


def content(layout, cell):
    """Shapes by layer and child instances of one cell, each with how often the cell holds it."""
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes[(info.layer, info.datatype, geometry(shape))] += 1
    instances = collections.Counter()
    for instance in cell.each_inst():
        instances[(layout.cell(instance.cell_index).name, str(instance.cplx_trans),
                   instance.na, instance.nb, str(instance.a), str(instance.b))] += 1
    return shapes, instances


def compare(own, merged):
    """'same', 'repeated' where the merged cell holds every item of the own one a whole number of
    times more, or 'differ'."""
    if own == merged:
        return "same"
    own_shapes, own_instances = own
    shapes, instances = merged
    if set(shapes) == set(own_shapes) and set(instances) == set(own_instances):
        return "repeated"
    return "differ"


def kit_cells(paths):
    """Each cell that the kit's GDS files define, by name: its file and content."""
    cells = {}
    for path in paths:
        layout = read(path)
        for cell in layout.each_cell():
            cells[cell.name] = (path, content(layout, cell))
    return cells
