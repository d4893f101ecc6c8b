"""Draw a GDS to a PNG with the platform's layer colours, off screen.

Only the routing metals named by --metals are drawn, found by name in the platform's
layer file and given colours of their own (the file's are pale pastels, and its fins,
wells and implants are opaque and hide the wiring), with no text and no cell frames. Used by `make picture`; KLayout's Python module draws it.
"""
import argparse
import re

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="KLayout layer properties file (.lyp)")
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=2400)
parser.add_argument("--metals", default="M2,M3,M4,M5,M6,M7,M8,M9")
args = parser.parse_args()

metals = set(args.metals.split(","))
COLOURS = {"M1": 0x808080, "M2": 0x3060ff, "M3": 0x20c040, "M4": 0xff3030, "M5": 0xffa000,
           "M6": 0x00d0d0, "M7": 0xd040d0, "M8": 0xffff40, "M9": 0xc0c0c0}

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)

shown = []
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    match = re.match(r"\s*\d+\s*/\s*0\s+(M\d)\s+drawing", props.name)
    visible = bool(match) and match.group(1) in metals
    props.visible = visible
    if visible:
        props.transparent = True
        props.fill_color = COLOURS[match.group(1)]
        props.frame_color = COLOURS[match.group(1)]
        props.dither_pattern = 1
        shown.append(match.group(1))
    view.set_layer_properties(iterator, props)
    iterator.next()
if not shown:
    raise SystemExit(f"no layer of {args.metals} found in {args.layers}")

# the picture takes the die's own aspect, since the view's box is square
view.max_hier()
box = view.cellview(0).cell.dbbox()
height = max(200, int(args.width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(args.output, args.width, height)
print(f"wrote {args.output} at {args.width} x {height}, layers {' '.join(sorted(shown))}")
