#!/usr/bin/env python3
# ==========================================================================
# layout_picture.py  PNG of a placed DEF or a final GDS
# ==========================================================================

import argparse
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="placed .def or final .gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
if not os.path.isfile(args.layout):
    sys.exit(f"layout_picture: {args.layout} not found")

# Layout
options = db.LoadLayoutOptions()
if args.layout.endswith(".def"):
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", "fakeram_256x128.lef")]
    missing = [name for name in lefs if not os.path.isfile(name)]
    if missing:
        sys.exit(f"layout_picture: missing LEF {missing}")
    lefdef = options.lefdef_config
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.layout, options, True)
view.max_hier()
view.add_missing_layers()

# Routing obstructions, labels and vias hide the cells, so they stay off
hidden = (".BLK", ".LABEL", "V")

# In a GDS the cells' wells and implants cover the whole core, so only the
# routing metals are drawn, each in its own colour (GDS layer, datatype 0).
metals = {20: 0x4060ff, 30: 0x20b020, 40: 0xd02020, 50: 0xc08000, 60: 0x8040c0, 70: 0x00a0a0}
is_gds = args.layout.endswith(".gds")

layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    if is_gds:
        key = props.source_layer if props.source_datatype == 0 else None
        props.visible = key in metals
        if props.visible:
            props.fill_color = metals[key]
            props.frame_color = metals[key]
            props.dither_pattern = 0
            props.transparent = False
            props.width = 0
        view.set_layer_properties(layer, props)
        layer.next()
        continue
    name = props.source_name if hasattr(props, "source_name") else ""
    info = view.cellview(props.cellview()).layout().get_info(props.layer_index()) if props.layer_index() >= 0 else None
    label = info.name if info is not None and info.name else name
    if label.endswith(hidden[:2]) or (label.startswith(hidden[2]) and label[1:2].isdigit()):
        props.visible = False
        view.set_layer_properties(layer, props)
    layer.next()
view.zoom_fit()

top = view.cellview(0).cell
box = top.dbbox()
height = max(1, int(args.width * box.height() / max(box.width(), 1e-6)))
view.zoom_box(box)
view.save_image(args.png, args.width, height)
if not os.path.isfile(args.png) or os.path.getsize(args.png) == 0:
    sys.exit("layout_picture: no image written")
print(f"layout_picture: wrote {args.png} ({args.width} x {height})")
