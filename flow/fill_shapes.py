"""Metal fill of a GDS as boxes, one per line: layer, then the corners in database units"""
import argparse
import sys

import klayout.db as db

# fill shapes of the kit's routing layers: GDS layer, datatype 22
FILL_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5"}

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
if abs(layout.dbu - 0.001) > 1e-9:
    sys.exit(f"fill: database unit {layout.dbu} um, the layout's is 0.001 um")

total = 0
with open(args.out, "w") as out:
    for number, name in FILL_LAYERS.items():
        index = layout.find_layer(number, 22)
        if index is None:
            sys.exit(f"fill: no fill layer {number}/22 in {args.gds}")
        count = 0
        for polygon in db.Region(top.begin_shapes_rec(index)).each():
            pieces = [polygon] if polygon.is_box() else polygon.decompose_trapezoids()
            for piece in pieces:
                box = piece.bbox()
                out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                count += 1
        print(f"fill: {name} {count} boxes")
        total += count
if total == 0:
    sys.exit(f"fill: no fill shapes in {args.gds}")
