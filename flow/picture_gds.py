"""Picture of the final GDS, fill and seal ring included, with the kit's layer colours"""
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--size", type=int, default=640)
parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                    help="part of the die to draw, in um; default all of it")
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()
if args.window:
    view.zoom_box(db.DBox(*args.window))
else:
    view.zoom_fit()

# the top cell must show more than its outline
if view.active_cellview().cell is None:
    raise SystemExit("picture: no top cell in " + args.gds)
view.save_image(args.out, args.size, args.size)
print("picture: wrote", args.out)
