# Layout picture for the README: flops coloured by unit, other cells grey, macros, keep-out and monitor corridor outlined
# Usage: $PYTHON_EXE scripts/layout_picture.py BOXES.txt OUT.png [ROUTER_DRC.rpt]
# (boxes from scripts/dump_placement.tcl; the detailed router's -output_drc report, if given,
# marks each violation with a 2 um square)
import re
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path = sys.argv[1], sys.argv[2]

colours = {
    "u_desc": 0x1f77b4, "u_config": 0xaec7e8, "u_scheduler": 0xff7f0e, "u_predictor": 0xffbb78,
    "u_context": 0x2ca02c, "u_window": 0x98df8a, "u_window_align": 0xd62728, "u_src": 0xff9896,
    "u_residual": 0x9467bd, "u_transform": 0xc5b0d5, "u_quantizer": 0x8c564b, "u_rate": 0xc49c94,
    "u_decide": 0xe377c2, "u_dec": 0xf7b6d2,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("skip_engine")
layers = {}


def layer_for(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


with open(boxes_path) as handle:
    for line in handle:
        kind, unit, x0, y0, x1, y1 = line.split()
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "cell" and unit in colours:
            name = unit
        elif kind == "cell":
            name = "other"
        else:
            name = kind
        top.shapes(layer_for(name)).insert(box)

if len(sys.argv) > 3:
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(sys.argv[3]) as handle:
        found = pattern.findall(handle.read())
    if not found:
        sys.exit(f"no violation boxes in {sys.argv[3]}")
    for x0, y0, x1, y1 in found:
        x, y = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
        top.shapes(layer_for("marker")).insert(db.DBox(x - 1, y - 1, x + 1, y + 1))

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "skip_engine"

styles = {
    "die": (0x000000, 1, False), "keepout": (0xd62728, 5, True), "macro": (0x404040, 5, True),
    "corridor": (0x1f3fff, 5, True),
    "tap": (0xdddddd, 0, False), "other": (0xc8c8c8, 0, False), "marker": (0xffff00, 0, False),
}
for name, layer in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    colour, pattern, outline_only = styles.get(name, (colours.get(name, 0x000000), 0, False))
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if outline_only else 0
    props.width = 2 if outline_only else 0
    props.name = name
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 900, 700)
