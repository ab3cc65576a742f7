"""Seal ring and density fill for the streamed chip, drawn into its top cell."""

import argparse
import multiprocessing
import sys

import klayout.db as db

UM = 1000

# Fill squares of each layer on a grid over the die. Device fill (Activ and
# GatPoly) shares one grid, so that the two kinds stand side by side and
# never overlap. It keeps 2 um from every cell outline, because the I/O
# cells overhang theirs by 0.62 um and the fill rules ask 1.1 um from Activ,
# GatPoly and the wells. A second pass with smaller squares on the metal
# layers reaches into the gaps between wires that the first one leaves.
DEVICE_PITCH = (10.0, 5.0)
DEVICE_SQUARES = {"Activ": (0.4, 0.4, 4.2), "GatPoly": (5.4, 0.4, 4.2)}
DEVICE_MARGIN = 2.0
BLOCK_MARGIN = 1.0

METAL_PASSES = [(4.0, 5.0), (1.4, 1.9)]
METAL_SPACE = 0.45
GAP_FILL_LAYERS = ["Metal2", "Metal3"]
GAP_FILL_WIDTH = 1.1
FILL_WIDTH = 1.0
FILL_SPACE = 0.42
TOP_METAL_PASSES = [(8.0, 11.5), (5.0, 8.2)]
TOP_METAL_SPACE = 3.1

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0),
    "Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0),
    "Metal5": (67, 0), "TopMetal1": (126, 0), "TopMetal2": (134, 0),
}
FILL_DATATYPE = 22
METAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP_METAL_LAYERS = ["TopMetal1", "TopMetal2"]
SEALRING_MARGIN = 5.0

# Metal fill goes over a block on the layers that it leaves empty (the
# kit's SRAMs draw nothing above Metal4). The kit's I/O cells (pads, corners
# and I/O fillers) hold too little Metal2 of their own for the global
# density, so Metal2 fill also goes over them.
PAD_PREFIX = "sg13g2_"
PAD_FILL_LAYERS = ["Metal2"]

# Bond pads take no fill under them, where the kit draws the stack alone,
# nor within the 7 um exit length of their metal (rule Pad.fR).
BOND_PAD_PREFIX = "bondpad"
BOND_PAD_MARGIN = 8.0

EDGE_SEAL_BOUNDARY = (39, 4)
CELL_BOUNDARY = (189, 4)
DIE_AREA = (189, 4)
ROW_HEIGHT = 3780

TILE = 200.0
HALO = 20.0
WINDOW = 800.0


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--sealring", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    return parser.parse_args()


def grid_squares(box, offset, pitch, size):
    """Squares of one pass whose lower left corner lies in the box."""
    px, py = int(pitch[0] * UM), int(pitch[1] * UM)
    ox, oy = int(offset[0] * UM), int(offset[1] * UM)
    side = int(size * UM)
    squares = db.Region()
    x_first = -(-(box.left - ox) // px)
    y_first = -(-(box.bottom - oy) // py)
    for i in range(x_first, (box.right - ox - 1) // px + 1):
        for j in range(y_first, (box.top - oy - 1) // py + 1):
            x, y = ox + i * px, oy + j * py
            squares.insert(db.Box(x, y, x + side, y + side))
    return squares


def starts_in(polygon, box):
    corner = polygon.bbox().p1
    return box.left <= corner.x < box.right and box.bottom <= corner.y < box.top


# Polygons pass from the workers as plain points, holes included.
def outline_points(polygon):
    hull = [(point.x, point.y) for point in polygon.each_point_hull()]
    holes = [[(point.x, point.y) for point in polygon.each_point_hole(index)]
             for index in range(polygon.holes())]
    return hull, holes


# Set up in the parent before the workers fork, and read by them.
chip = {}


def fill_tile(box):
    top = chip["top"]
    window = box.enlarged(int(HALO * UM), int(HALO * UM))
    window_region = db.Region(window)
    allowed = chip["inside"] & window_region
    result = {}

    # device fill keeps clear of every cell
    device_allowed = allowed - (chip["cells"] & window_region).sized(int(DEVICE_MARGIN * UM))
    for name, (x, y, size) in DEVICE_SQUARES.items():
        squares = grid_squares(box, (x, y), DEVICE_PITCH, size)
        result[name] = list(squares.inside(device_allowed).each())

    # Metal fill keeps clear of the blocks that draw on its layer, of the
    # bond pads by the exit length of their metal, and of the metal itself.
    # Every pass runs over the whole window, so that neighbouring tiles
    # agree near their common edge, and each keeps the shapes whose grid
    # square starts inside it.
    for name in METAL_LAYERS + TOP_METAL_LAYERS:
        layer_allowed = (allowed - (chip["blocks"][name] & window_region).sized(int(BLOCK_MARGIN * UM))
                         - (chip["bond_pads"] & window_region).sized(int(BOND_PAD_MARGIN * UM)))
        if name in TOP_METAL_LAYERS:
            passes, space = TOP_METAL_PASSES, TOP_METAL_SPACE
        else:
            passes, space = METAL_PASSES, METAL_SPACE
        metal = db.Region(top.begin_shapes_rec_overlapping(chip["layers"][name], window))
        free = layer_allowed - metal.sized(int(space * UM))
        placed = []
        for size, pitch in passes:
            squares = grid_squares(window, (0.0, 0.0), (pitch, pitch), size).inside(free)
            placed.extend(square for square in squares.each() if starts_in(square, box))
            free -= squares.sized(int(space * UM))

        # On the sparse layers, what is left and at least the minimum width
        # is cut into pieces on the first pass's grid and filled as it is.
        if name in GAP_FILL_LAYERS:
            half = int(GAP_FILL_WIDTH * UM / 2)
            size, pitch = passes[0]
            grid = grid_squares(box, (0.0, 0.0), (pitch, pitch), pitch - space)
            pieces = (free.sized(-half).sized(half) & grid).sized(-half).sized(half)
            narrow = pieces.width_check(int(FILL_WIDTH * UM)).polygons()
            narrow += pieces.space_check(int(FILL_SPACE * UM)).polygons()
            placed.extend(pieces.not_interacting(narrow).each())
        result[name] = placed

    # drawn and fill area of each layer within the tile, for the log
    tile_region = db.Region(box)
    areas = {}
    boxes = {}
    for name, polygons in result.items():
        boxes[name] = [outline_points(polygon) for polygon in polygons]
        drawn = db.Region(top.begin_shapes_rec_overlapping(chip["layers"][name], box)) & tile_region
        fill = db.Region(polygons)
        areas[name] = ((drawn + fill) & tile_region).area()
    return boxes, areas


def main():
    args = parse_arguments()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.bbox_per_layer(layout.layer(*DIE_AREA))
    layers = {name: layout.layer(*number) for name, number in LAYERS.items()}

    # Seal ring shapes go into the top cell itself, so that sign-off sees no
    # cell that the DEF does not place.
    ring_layout = db.Layout()
    ring_layout.read(args.sealring)
    ring_top = ring_layout.top_cell()
    ring = db.Region()
    boundary = db.Box()
    for index in ring_layout.layer_indexes():
        info = ring_layout.get_info(index)
        shapes = db.Region(ring_top.begin_shapes_rec(index))
        if shapes.is_empty():
            continue
        top.shapes(layout.layer(info.layer, info.datatype)).insert(shapes)
        if (info.layer, info.datatype) == EDGE_SEAL_BOUNDARY:
            boundary = shapes.bbox()
        else:
            ring += shapes
    ring.merge()

    # Cells of the DEF, and the outlines of the blocks (macros, pads and bond
    # pads) on each layer that they draw on. A cell's outline is its
    # boundary shape, which its layout can overhang by the well or the rails.
    boundary_layer = layout.find_layer(*CELL_BOUNDARY)
    outlines = {}
    drawn_layers = {}
    cells = db.Region()
    blocks = {name: db.Region() for name in METAL_LAYERS + TOP_METAL_LAYERS}
    bond_pads = db.Region()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.startswith("VIA_"):
            continue
        cells.insert(instance.bbox())
        index = cell.cell_index()
        if index not in outlines:
            outline = cell.bbox()
            if boundary_layer is not None and not cell.shapes(boundary_layer).is_empty():
                outline = cell.bbox_per_layer(boundary_layer)
            outlines[index] = outline
            drawn_layers[index] = [name for name in blocks
                                   if cell.name.startswith(BOND_PAD_PREFIX)
                                   or not cell.bbox_per_layer(layers[name]).empty()
                                   and not (cell.name.startswith(PAD_PREFIX) and name in PAD_FILL_LAYERS)]
        if outlines[index].height() == ROW_HEIGHT:
            continue
        outline = outlines[index].transformed(instance.cplx_trans)
        if cell.name.startswith(BOND_PAD_PREFIX):
            bond_pads.insert(outline)
        for name in drawn_layers[index]:
            blocks[name].insert(outline)
    cells.merge()
    bond_pads.merge()
    for region in blocks.values():
        region.merge()

    # The ring must span the die exactly and keep off every cell.
    if boundary != die:
        sys.exit("fill: seal ring boundary %s is not the die %s" % (boundary, die))
    overlap = ring & cells
    if not overlap.is_empty():
        sys.exit("fill: seal ring overlaps cells at %s" % overlap.bbox())

    # the area inside the innermost ring of the seal
    centre = die.center()
    inside = db.Region([polygon for polygon in (ring.holes() - ring).each()
                        if polygon.inside(centre)])
    if not (cells - inside).is_empty():
        sys.exit("fill: cells reach into the seal ring")
    inner = inside.bbox()
    nearest = cells.bbox()
    print("fill: seal ring inner edge %.1f um from the die edge, cells from %.1f um" % (
        inner.left / UM, nearest.left / UM))
    inside = inside.sized(-int(SEALRING_MARGIN * UM))

    # The workers fork from here and read the layout as it stands.
    layout.update()
    chip.update(top=top, layers=layers, cells=cells, blocks=blocks, bond_pads=bond_pads,
                inside=inside)


    tiles = []
    step = int(TILE * UM)
    for x in range(die.left, die.right, step):
        for y in range(die.bottom, die.top, step):
            tiles.append(db.Box(x, y, min(x + step, die.right), min(y + step, die.top)))
    context = multiprocessing.get_context("fork")
    with context.Pool(args.threads) as pool:
        results = pool.map(fill_tile, tiles, chunksize=1)

    # fill shapes on the filler datatype of each layer
    counts = {}
    areas = {}
    for tile_boxes, tile_areas in results:
        for name, area in tile_areas.items():
            areas[name] = areas.get(name, 0) + area
        for name, boxes in tile_boxes.items():
            number = LAYERS[name][0]
            shapes = top.shapes(layout.layer(number, FILL_DATATYPE))
            for hull, holes in boxes:
                polygon = db.Polygon([db.Point(x, y) for x, y in hull])
                for hole in holes:
                    polygon.insert_hole([db.Point(x, y) for x, y in hole])
                shapes.insert(polygon)
            counts[name] = counts.get(name, 0) + len(boxes)

    # Global density, and the range over windows of four by four tiles
    # (800 um), as a guide to the kit's density rules.
    columns = len(range(die.left, die.right, step))
    rows = len(range(die.bottom, die.top, step))
    span = int(WINDOW / TILE)
    for name in LAYERS:
        local = []
        for column in range(0, max(columns - span, 0) + 1):
            for row in range(0, max(rows - span, 0) + 1):
                area = 0
                window_area = 0
                for i in range(column, min(column + span, columns)):
                    for j in range(row, min(row + span, rows)):
                        area += results[i * rows + j][1][name]
                        window_area += tiles[i * rows + j].area()
                local.append((area / window_area, tiles[column * rows + row].p1))
        lowest = min(local, key=lambda window: window[0])
        print("fill: %s %d shapes, density %.1f%%, %.1f%% to %.1f%% in %d um windows, lowest at %s" % (
            name, counts.get(name, 0), 100.0 * areas.get(name, 0) / die.area(),
            100.0 * lowest[0], 100.0 * max(window[0] for window in local), WINDOW, lowest[1] / UM))

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)
    print("fill: wrote %s" % args.out)


if __name__ == "__main__":
    main()
