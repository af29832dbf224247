#!/usr/bin/env python3
# ==============================================================================
# metal_fill.py                         Density fill of the streamed layout
# ==============================================================================

import argparse
import sys
import time

import klayout.db as db

# ==============================================================================
# Rules and patterns (um)
# ==============================================================================

GRID             = 0.005
FILL             = 22
NOFILL           = 23
SLIT             = 24
TRANS            = (26, 0)
NO_METAL_FILLER  = (160, 0)

# A placed cell taller than MACRO_MIN_HEIGHT is a macro. Its halo is wider
# than the 3 um band in which sign-off checks spacing to a black box's own
# metal, which the fill cannot see.
DIE_MARGIN       = 2.0
MACRO_HALO       = 5.0
MACRO_MIN_HEIGHT = 20.0
TILE             = 200.0
TILE_BORDER      = 6.0

# Front-end fill keeps 1.5 um from every cell outline and from front-end and
# well shapes of the top cell, the widest front-end fill spacing in the
# SG13G2 layout rules (AFil.i, section 5.6).
FRONT_SPACE  = 1.5
FRONT_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (28, 0), (31, 0), (32, 0), (46, 21)]

# An Activ square with a GatPoly bar 1.1 um beside it (GFil.d), then small
# Activ squares where that unit does not fit. Each pass is a grid from the
# die's origin, and keeps its margin from the passes before it.
FRONT_PASSES = [
    {"shapes": [(1, (0.0, 0.0, 3.4, 3.4)), (5, (4.5, 0.0, 5.3, 3.4))], "step": (6.4, 5.0), "margin": 1.1},
    {"shapes": [(1, (0.0, 0.0, 1.6, 1.6))],                              "step": (2.2, 2.2), "margin": 1.1},
]

# space is kept to the layer's own shapes (MFil.c, TM1Fil.c, TM2Fil.c, 0.42 and
# 3.0 um) and gap between fill shapes. Both carry a margin over the rules, so
# that snapping to the 5 nm grid cannot bring a shape under them. A pair of
# fill shapes closer than least (MFil.b, TM1Fil.b, TM2Fil.b) loses one shape.
# name        layer  space   gap  least  boxes, largest first
METALS = [
    ("Metal1",      8,  0.45, 0.45,  0.42, [(4.55, 4.55), (2.0, 2.0), (1.0, 1.0)]),
    ("Metal2",     10,  0.45, 0.45,  0.42, [(4.55, 4.55), (2.0, 2.0), (1.0, 1.0)]),
    ("Metal3",     30,  0.45, 0.45,  0.42, [(4.55, 4.55), (2.0, 2.0), (1.0, 1.0)]),
    ("Metal4",     50,  0.45, 0.45,  0.42, [(4.55, 4.55), (2.0, 2.0), (1.0, 1.0)]),
    ("Metal5",     67,  0.45, 0.45,  0.42, [(4.55, 4.55), (2.0, 2.0), (1.0, 1.0)]),
    ("TopMetal1", 126,  3.1,  3.1,   3.0,  [(5.0, 10.0), (5.0, 5.0)]),
    ("TopMetal2", 134,  3.1,  3.1,   3.0,  [(5.0, 10.0), (5.0, 5.0)]),
]
TRANS_SPACE = {8: 1.0, 10: 1.0, 30: 1.0, 50: 1.0, 67: 1.0, 126: 4.9, 134: 4.9}

# Datatypes that the density deck counts on each layer
DENSITY = [
    ("Activ",       1, [0, 20, FILL]),
    ("GatPoly",     5, [0, FILL]),
    ("Metal1",      8, [0, FILL]),
    ("Metal2",     10, [0, FILL]),
    ("Metal3",     30, [0, FILL]),
    ("Metal4",     50, [0, FILL]),
    ("Metal5",     67, [0, FILL]),
    ("TopMetal1", 126, [0, FILL]),
    ("TopMetal2", 134, [0, FILL]),
]


class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def dbu(value, layout):
    return round(value / layout.dbu)


# ==============================================================================
# Placed cells
# ==============================================================================

def placed_cells(layout, top):
    """Outlines of the placed cells that hold front-end or well shapes, and of the macros among them."""
    front = [layout.find_layer(*spec) for spec in FRONT_LAYERS]
    front = [index for index in front if index is not None]
    device = {}
    outlines, macros = db.Region(), db.Region()
    for instance in top.each_inst():
        index = instance.cell_index
        if index not in device:
            device[index] = any(not layout.cell(index).bbox(layer).empty() for layer in front)
        if device[index]:
            outlines.insert(instance.bbox())
            if instance.bbox().height() * layout.dbu > MACRO_MIN_HEIGHT:
                macros.insert(instance.bbox())
    return outlines, macros


# ==============================================================================
# Room for fill, in tiles
# ==============================================================================

def free_areas(layout, top, frame, outlines_layer, threads):
    """{group: where its fill may go}, and {layer: drawn area in um2} for the density report."""
    tiles = db.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = threads
    tiles.tile_size(TILE, TILE)
    tiles.tile_border(TILE_BORDER, TILE_BORDER)
    tiles.var("frame", frame)
    tiles.input("outlines", top.begin_shapes_rec(outlines_layer))
    inputs = set()

    def joined(specs, own=False):
        names = []
        for layer, datatype in specs:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            name = f"l{layer}d{datatype}{'own' if own else ''}"
            if name not in inputs:
                shapes = top.begin_shapes_rec(index)
                if own:
                    shapes.max_depth = 0
                tiles.input(name, shapes)
                inputs.add(name)
            names.append(name)
        return f"({' + '.join(names)})" if names else None

    free, drawn = {}, {}

    # Front end
    free["front"] = db.Region()
    tiles.output("front", free["front"])
    script = f"(_tile & frame) - outlines.sized({dbu(FRONT_SPACE, layout)})"
    if shapes := joined(FRONT_LAYERS + [TRANS, (1, FILL), (5, FILL)], own=True):
        script += f" - {shapes}.sized({dbu(FRONT_SPACE, layout)})"
    if blocked := joined([(1, NOFILL), (5, NOFILL)]):
        script += f" - {blocked}"
    tiles.queue(f"_output(front, {script})")

    # Metals
    for name, layer, space, _, _, _ in METALS:
        free[name] = db.Region()
        tiles.output(name, free[name])
        datatypes = sorted({info.datatype for info in layout.layer_infos() if info.layer == layer} - {FILL, NOFILL, SLIT})
        script = "(_tile & frame)"
        if shapes := joined([(layer, datatype) for datatype in datatypes] + [(layer, FILL)]):
            script += f" - {shapes}.sized({dbu(space, layout)})"
        if blocked := joined([(layer, NOFILL), (layer, SLIT), NO_METAL_FILLER]):
            script += f" - {blocked}"
        if trans := joined([TRANS]):
            script += f" - {trans}.sized({dbu(TRANS_SPACE[layer], layout)})"
        tiles.queue(f"_output({name}, {script})")

    # Drawn area
    for name, layer, datatypes in DENSITY:
        drawn[name] = Sum()
        tiles.output(f"area_{name}", drawn[name])
        if shapes := joined([(layer, datatype) for datatype in datatypes]):
            if slits := joined([(layer, SLIT)]):
                shapes = f"({shapes} - {slits})"
            tiles.queue(f"_output(area_{name}, to_f(({shapes} & _tile).area), false)")

    tiles.execute("room for fill")
    return free, {name: total.total * layout.dbu ** 2 for name, total in drawn.items()}


# ==============================================================================
# Fill
# ==============================================================================

def unit_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    footprint = db.Box()
    for layer, corners in shapes:
        box = db.Box(*(dbu(value, layout) for value in corners))
        cell.shapes(layout.layer(layer, FILL)).insert(box)
        footprint += box
    return cell, footprint


def fill_front(layout, top, region):
    """Front-end fill on fixed grids, so that passes and their shapes keep their spacing by construction."""
    scratch = layout.create_cell("fill_front")
    for number, fill in enumerate(FRONT_PASSES):
        unit, footprint = unit_cell(layout, f"fill_front_{number}", fill["shapes"])
        step_x, step_y = (dbu(value, layout) for value in fill["step"])
        margin = dbu(fill["margin"], layout)
        remaining = db.Region()
        scratch.fill_region(region, unit.cell_index(), footprint, db.Vector(step_x, 0), db.Vector(0, step_y),
                            db.Point(0, 0), remaining, db.Vector(margin, margin), None)
        region = remaining
    scratch.flatten(-1, True)
    for layer in layout.layer_indexes():
        top.shapes(layer).insert(scratch.shapes(layer))
    layout.delete_cell(scratch.cell_index())


def fill_metal(layout, top, region, name, layer, gap, least, boxes):
    """Metal fill that may shift its grid for each piece of free area. Returns the shapes dropped as too close."""
    scratch = layout.create_cell(f"fill_{name}")
    target = layout.layer(layer, FILL)
    margin = dbu(gap, layout)
    for number, (width, height) in enumerate(boxes):
        unit, footprint = unit_cell(layout, f"fill_{name}_{number}", [(layer, (0.0, 0.0, width, height))])
        remaining = db.Region()
        scratch.fill_region_multi(region, unit.cell_index(), footprint,
                                  db.Vector(footprint.width() + margin, 0), db.Vector(0, footprint.height() + margin),
                                  db.Vector(margin, margin), remaining, db.Box())
        region = remaining
    shapes = db.Region()
    shapes.insert(scratch.begin_shapes_rec(target))
    shapes.merged_semantics = False
    layout.prune_cell(scratch.cell_index(), -1)

    # Each piece of free area gets a grid of its own, so shapes from two pieces
    # that meet at a corner can come closer than the gap. The later shape of
    # each such pair is dropped, and any shapes that touch are dropped together.
    shapes = shapes.snapped(dbu(GRID, layout), dbu(GRID, layout))
    count = shapes.count()
    clumps = shapes.merged().interacting(shapes, 2)
    shapes = shapes.not_interacting(clumps)
    pairs = shapes.space_check(dbu(least, layout))
    shapes = shapes.not_interacting(pairs.second_edges())
    top.shapes(target).insert(shapes)
    return count - shapes.count()


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Adds the kit's density fill to a streamed GDS.")
    parser.add_argument("input", help="streamed GDS")
    parser.add_argument("output", help="filled GDS")
    parser.add_argument("--top", help="top cell, by default the only one")
    parser.add_argument("--threads", type=int, default=3, help="threads for the tiled steps")
    args = parser.parse_args()
    start = time.time()

    def log(text):
        print(f"metal_fill: {time.time() - start:6.1f} s  {text}", flush=True)

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        sys.exit(f"metal_fill: {args.input} has no top cell {args.top or ''}")
    die = top.bbox()
    log(f"read {args.input}, top cell {top.name}, die {die.to_dtype(layout.dbu)}")

    # Keep-outs
    outlines, macros = placed_cells(layout, top)
    edge = dbu(DIE_MARGIN, layout)
    frame = db.Region(die.enlarged(-edge, -edge)) - macros.sized(dbu(MACRO_HALO, layout))
    outlines_layer = layout.insert_layer(db.LayerInfo())
    top.shapes(outlines_layer).insert(outlines)
    log(f"{outlines.count()} cell outlines, {macros.count()} macros")

    free, drawn = free_areas(layout, top, frame, outlines_layer, args.threads)
    layout.delete_layer(outlines_layer)
    log("free areas found")

    def fill_area(layer):
        index = layout.find_layer(layer, FILL)
        shapes = db.Region(top.shapes(index)) if index is not None else db.Region()
        shapes.merged_semantics = False
        return shapes.area() * layout.dbu ** 2, shapes.count()

    # Fill
    existing = {name: fill_area(layer) for name, layer, _ in DENSITY}
    fill_front(layout, top, free["front"])
    log("Activ and GatPoly filled")
    for name, layer, _, gap, least, boxes in METALS:
        dropped = fill_metal(layout, top, free[name], name, layer, gap, least, boxes)
        log(f"{name} filled, {dropped} shapes dropped as too close")

    # Density report
    die_area = die.area() * layout.dbu ** 2
    print(f"{'layer':<10} {'before':>8} {'after':>8} {'fill shapes':>12}")
    for name, layer, _ in DENSITY:
        area, count = fill_area(layer)
        after = drawn[name] + area - existing[name][0]
        print(f"{name:<10} {100 * drawn[name] / die_area:7.2f}% {100 * after / die_area:7.2f}% {count - existing[name][1]:>12}")

    layout.write(args.output)
    log(f"wrote {args.output}")


if __name__ == "__main__":
    main()
