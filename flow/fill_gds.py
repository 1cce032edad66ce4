"""Activ fill outside the rows and Metal2 and Metal3 fill beside density_fill's, drawn flat in the top cell."""

import argparse
import sys
import time

import klayout.db as db

DIE_AREA = (189, 4)
ACTIV_FILLER = (1, 22)
# Device layers that a block may draw in its top cell, which the cell outlines would not cover
DEVICE_LAYERS = [(1, 0), (1, 20), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]

# Activ tile and clearance in um
# The tile is 6.0 um square with a 4.8 um Activ filler (AFil.a allows 5.0, AFil.b asks for 1.0 of space).
# The clearance of 1.5 um to every cell outline and to the die edge is the largest of the kit's filler
# spacings (AFil.i, to PWell:block), so it holds for Activ, GatPoly, Cont, NWell and TRANS inside the cells too.
TILE = 6.0
FILLER = 4.8
CLEARANCE = 1.5

# Metal fill in um
# density_fill places its shapes on one grid for the whole core, so slots between wires that are off its
# grid stay empty, and it leaves the core margin alone. Metal2 and Metal3 then stay near 29% against the
# 35% minimum (Mn.j). We pack those slots and the margin with shapes of every size from 2.0 to 5.0 um
# (MFil.a1, MFil.a2), largest first, each pass on the room that the passes before it left. Shapes keep
# 0.6 um to every other filler (MFil.b) and 0.42 um to metal (MFil.c), and 0.6 um to the die edge, so a
# neighbour's filler at our boundary keeps its space too.
METAL_FILL = {"Metal2": 10, "Metal3": 30}
FILL_DATATYPE = 22
TEXT_DATATYPE = 25
FILL_SIDES = [5.0, 4.5, 4.0, 3.5, 3.0, 2.5, 2.0]
FILL_SPACE = 0.6
METAL_SPACE = 0.42
EDGE_SPACE = 0.6


def activ_fill(layout, top, die):
    dbu = layout.dbu

    # Keep-out
    # Every cell, filler cell and SRAM outline, and any device shape drawn in the top cell itself
    keep_out = db.Region()
    outlines = 0
    for instance in top.each_inst():
        if instance.cell.name.startswith("VIA_"):
            continue
        keep_out.insert(instance.bbox())
        outlines += 1
    for layer, datatype in DEVICE_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            keep_out.insert(top.shapes(index))
    clearance = int(round(CLEARANCE / dbu))
    keep_out = keep_out.merged().sized(clearance)
    print(f"keep-out: {outlines} cell outlines, {keep_out.area() * dbu * dbu:.0f} um2 with {CLEARANCE} um clearance")

    room = (db.Region(die.enlarged(-clearance, -clearance)) - keep_out).merged()
    print(f"room for fill: {room.area() * dbu * dbu:.0f} um2")

    # Tiles
    # The room is split into convex pieces, and each piece gets a grid from its own corner, keeping the
    # tiles that lie wholly inside it. Tiles never cross a piece, so fillers in neighbouring pieces keep
    # their space. Cell.fill_region placed only 9 tiles in this room.
    tile = int(round(TILE / dbu))
    filler = int(round(FILLER / dbu))
    inset = (tile - filler) // 2
    fill = db.Region()
    fill.merged_semantics = False
    for piece in room.decompose_convex_to_region(db.Polygon.PO_any).each():
        corner = piece.bbox()
        grid = db.Region()
        grid.merged_semantics = False
        for x in range(corner.left, corner.right - tile + 1, tile):
            for y in range(corner.bottom, corner.top - tile + 1, tile):
                grid.insert(db.Box(x, y, x + tile, y + tile))
        for placed in grid.inside(db.Region(piece)).each():
            fill.insert(placed.bbox().enlarged(-inset, -inset))
    if fill.is_empty():
        sys.exit("no Activ fill was drawn")
    overlap = fill & keep_out
    if not overlap.is_empty():
        sys.exit(f"{overlap.count()} fill shapes reach into the keep-out")
    top.shapes(layout.layer(*ACTIV_FILLER)).insert(fill)

    area = fill.area() * dbu * dbu
    print(f"Activ fill: {fill.count()} shapes, {area:.0f} um2, {100 * area / (die.area() * dbu * dbu):.2f}% of the die")


def metal_keep_out(layout, top, die, layer):
    """Metal of every cell sized by MFil.c, fillers already drawn sized by MFil.b, and the die edge."""
    dbu = layout.dbu
    metal = db.Region()
    filler = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer or info.datatype == TEXT_DATATYPE:
            continue
        shapes = db.Region(top.begin_shapes_rec(index))
        if info.datatype == FILL_DATATYPE:
            filler += shapes
        else:
            metal += shapes
    if metal.is_empty():
        sys.exit(f"no metal on layer {layer}, so the keep-out cannot be drawn")
    edge = int(round(EDGE_SPACE / dbu))
    keep_out = metal.merged().sized(int(round(METAL_SPACE / dbu)))
    keep_out += filler.merged().sized(int(round(FILL_SPACE / dbu)))
    keep_out += db.Region(die) - db.Region(die.enlarged(-edge, -edge))
    return keep_out.merged(), filler.count()


def pack_metal(layout, room, layer):
    """Fills the room with rectangles, largest first, each pass on what the passes before it left."""
    dbu = layout.dbu
    half_space = int(round(FILL_SPACE / dbu)) // 2
    fill_layer = layout.layer(layer, FILL_DATATYPE)
    sizes = sorted(((width, height) for width in FILL_SIDES for height in FILL_SIDES), key=lambda size: -size[0] * size[1])
    shape_cell = layout.create_cell(f"metal_fill_{layer}")
    fill = db.Region()
    fill.merged_semantics = False

    # Each placed box is the shape with half the filler space around it, so boxes that abut leave
    # exactly MFil.b between their shapes, and the room grows by the same half to match. Without an
    # origin, fill_region takes the best grid for each polygon of the room, which finds the slots
    # between wires that one grid for the whole die misses.
    remaining = room.sized(half_space)
    for width, height in sizes:
        shape = db.Box(half_space, half_space, half_space + int(round(width / dbu)), half_space + int(round(height / dbu)))
        shape_cell.clear()
        shape_cell.shapes(fill_layer).insert(shape)
        placed_cell = layout.create_cell(f"metal_fill_{layer}_placed")
        placed_cell.fill_region(remaining, shape_cell.cell_index(), shape.enlarged(half_space, half_space), None)

        # Placed shapes are copied out flat, and their boxes leave the room for the next pass.
        placed = db.Region()
        placed.merged_semantics = False
        for polygon in db.Region(placed_cell.begin_shapes_rec(fill_layer)).each():
            placed.insert(polygon)
        placed_cell.delete()
        remaining -= placed.sized(half_space)
        fill += placed

    shape_cell.delete()
    return fill


def check_metal(fill, keep_out, layer, dbu):
    """Stops the run on a filler that breaks a rule of its own or reaches into the keep-out."""
    if fill.is_empty():
        sys.exit(f"no fill was drawn on layer {layer}")
    overlap = fill & keep_out
    if not overlap.is_empty():
        sys.exit(f"{overlap.count()} fill shapes on layer {layer} reach into the keep-out")
    smallest = int(round(min(FILL_SIDES) / dbu))
    largest = int(round(max(FILL_SIDES) / dbu))
    sizes = [shape.bbox() for shape in fill.each()]
    wrong = [box for box in sizes if min(box.width(), box.height()) < smallest or max(box.width(), box.height()) > largest]
    if wrong:
        sys.exit(f"{len(wrong)} fill shapes on layer {layer} are outside {min(FILL_SIDES)} to {max(FILL_SIDES)} um, first at {wrong[0]}")
    close = fill.space_check(int(round(FILL_SPACE / dbu)))
    touching = fill.count() - fill.merged().count()
    if not close.is_empty() or touching:
        sys.exit(f"fill shapes on layer {layer} closer than {FILL_SPACE} um: {close.count()} pairs, {touching} touching")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = time.monotonic()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.gds}")
    dbu = layout.dbu

    die_index = layout.find_layer(*DIE_AREA)
    if die_index is None or top.shapes(die_index).is_empty():
        sys.exit("no die area shape (189/4) in the top cell")
    die = db.Region(top.shapes(die_index)).bbox()
    die_area = die.area() * dbu * dbu

    # Front end
    activ_fill(layout, top, die)
    print(f"Activ fill: {time.monotonic() - start:.1f} s")

    # Metal
    for name, layer in METAL_FILL.items():
        layer_start = time.monotonic()
        keep_out, drawn = metal_keep_out(layout, top, die, layer)
        room = db.Region(die) - keep_out
        fill = pack_metal(layout, room, layer)
        check_metal(fill, keep_out, layer, dbu)
        top.shapes(layout.layer(layer, FILL_DATATYPE)).insert(fill)
        area = fill.area() * dbu * dbu
        print(f"{name} fill: {fill.count()} shapes, {area:.0f} um2, {100 * area / die_area:.2f}% of the die "
              f"beside {drawn} from density_fill, {time.monotonic() - layer_start:.1f} s")

    layout.write(args.out)
    print(f"fill: {time.monotonic() - start:.1f} s, wrote {args.out}")


if __name__ == "__main__":
    main()
