import argparse
import re
import sys

import klayout.db as db

# Layers as in the kit's layer map
ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
GATPOLY = (5, 0)
GATPOLY_FILL = (5, 22)
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0), (46, 21)]
SEAL = (39, 0)
METAL4 = [(50, 0), (50, 2), (50, 22)]
METAL4_FILL = (50, 22)

# Shapes that the kit's scripts add as cells are drawn into the top cell.
ADDED_CELLS = re.compile(r"sealring$|.*_FILL_CELL$")


def um(layout, value):
    return int(round(value / layout.dbu))


def region(layout, cell, layer, recursive=True, box=None):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    if box is not None:
        return db.Region(cell.begin_shapes_rec_overlapping(index, box))
    if recursive:
        return db.Region(cell.begin_shapes_rec(index))
    return db.Region(cell.shapes(index))


def grid(layout, area, size, pitch):
    """Squares of the given size on a pitch over the box area."""
    side = um(layout, size)
    step = um(layout, pitch)
    boxes = db.Region()
    for x in range(area.left, area.right - side, step):
        for y in range(area.bottom, area.top - side, step):
            boxes.insert(db.Box(x, y, x + side, y + side))
    return boxes


def draw_into_top(layout, top):
    added = {cell.cell_index(): cell for cell in layout.each_cell() if ADDED_CELLS.match(cell.name)}
    places = {index: [] for index in added}
    for inst in top.each_inst():
        if inst.cell_index in places:
            places[inst.cell_index].extend(inst.cell_inst.each_cplx_trans())
    for index, cell in added.items():
        for layer in layout.layer_indexes():
            shapes = db.Region(cell.begin_shapes_rec(layer))
            if shapes.is_empty():
                continue
            drawn = db.Region()
            for trans in places[index]:
                drawn.insert(shapes.transformed(trans))
            top.shapes(layer).insert(drawn)
    layout.delete_cells(list(added))


def main():
    parser = argparse.ArgumentParser(description="Add Activ, GatPoly and Metal4 fill to the top cell of a GDS.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True, help="cell whose outlines take the Metal4 top-up")
    parser.add_argument("--tile", type=float, default=100.0)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill: {args.input} has no cell {args.top}")

    draw_into_top(layout, top)

    # FREE AREA
    # Inside the seal ring, 6 um clear of it, and 1.5 um clear of every cell and front-end shape of the
    # top cell. Front-end fill never lies over a cell, but it may lie under the bond pads, which are
    # shapes of the top cell.
    seal = region(layout, top, SEAL, recursive=False).merged()
    inside = seal.holes().sized(-um(layout, 6.0))
    if inside.is_empty():
        sys.exit("fill: no seal ring found")
    outlines = db.Region()
    partitions = db.Region()
    for inst in top.each_inst():
        outlines.insert(inst.bbox())
        if inst.cell.name == args.partition:
            partitions.insert(inst.bbox())
    blocked = outlines
    for layer in FRONT_END:
        blocked += region(layout, top, layer, recursive=False)
    frame = inside.bbox()
    keepout = blocked.sized(um(layout, 1.5)) + (db.Region(frame) - inside)

    # ACTIV AND GATPOLY
    # The free area is split into tiles, about 55% for Activ and the rest for GatPoly, each tile 0.6 um
    # inside its edges so that the two fills keep 1.2 um apart.
    tile = um(layout, args.tile)
    margin = um(layout, 0.6)
    activ_tiles = db.Region()
    gatpoly_tiles = db.Region()
    for column, x in enumerate(range(frame.left, frame.right, tile)):
        for row, y in enumerate(range(frame.bottom, frame.top, tile)):
            box = db.Box(x + margin, y + margin, x + tile - margin, y + tile - margin)
            if (column + row) % 2 == 0 or (column + 2 * row) % 10 == 0:
                activ_tiles.insert(box)
            else:
                gatpoly_tiles.insert(box)
    activ = grid(layout, frame, 5.0, 6.0).inside(activ_tiles).not_interacting(keepout)
    gatpoly = grid(layout, frame, 5.0, 5.8).inside(gatpoly_tiles).not_interacting(keepout)
    top.shapes(layout.layer(*ACTIV_FILL)).insert(activ)
    top.shapes(layout.layer(*GATPOLY_FILL)).insert(gatpoly)

    # METAL4
    # The kit's metal fill leaves the matrix short of Metal4 between the pixels' wires. Squares of 2 um,
    # then of 1 um, 0.6 um from every Metal4 shape, make up the difference over the partitions.
    # Metal4 just outside the partitions counts too: a 1 um square at the matrix's edge came 0.38 um
    # from a top-level wire (M4Fil.c) when only shapes over the matrix were read.
    matrix = partitions.bbox()
    metal4 = db.Region()
    for layer in METAL4:
        metal4 += region(layout, top, layer, box=matrix.enlarged(um(layout, 2.0), um(layout, 2.0)))
    metal4_fill = db.Region()
    for size in (2.0, 1.0):
        taken = (metal4 + metal4_fill).sized(um(layout, 0.6))
        metal4_fill += grid(layout, matrix, size, size + 0.6).inside(partitions).not_interacting(taken)
    top.shapes(layout.layer(*METAL4_FILL)).insert(metal4_fill)

    save = db.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(args.output, save)

    die = top.bbox()
    for name, layers in (("Activ", [ACTIV, ACTIV_FILL]), ("GatPoly", [GATPOLY, GATPOLY_FILL])):
        shapes = db.Region()
        for layer in layers:
            shapes += region(layout, top, layer)
        print(f"fill: {name} {100.0 * shapes.area() / die.area():.2f}% of the die")
    print(f"fill: {activ.count()} Activ, {gatpoly.count()} GatPoly and {metal4_fill.count()} Metal4 squares in {args.output}")


if __name__ == "__main__":
    main()
