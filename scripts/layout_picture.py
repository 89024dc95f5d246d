# ==============================================================================
# layout_picture.py - PNG of a placed block, cells coloured by unit
# ==============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#e377c2", "#17becf", "#bcbd22", "#7f7f7f"]
FIXED = {"die": "#000000", "pin": "#000000", "macro": "#303030", "other": "#b0b0b0"}

def main():
    boxes_file, png_file, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    for line in open(boxes_file):
        unit, x0, y0, x1, y1 = line.split()
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        box = db.Box(int(x0), int(y0), int(x1), int(y1))
        if unit == "die":
            top.shapes(layers[unit]).insert(db.Path([box.p1, db.Point(box.right, box.bottom), box.p2,
                                                     db.Point(box.left, box.top), box.p1], 400))
        else:
            top.shapes(layers[unit]).insert(box)

    # Through a scratch GDS, so the view makes one layer entry a unit
    scratch = png_file + ".gds"
    layout.write(scratch)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(scratch, True)
    view.max_hier()

    # One colour a unit, solid, in the order of the units' names
    named = sorted(name for name in layers if name not in FIXED)
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        unit = "other"
        for name, index in layers.items():
            if props.source_layer == layout.get_info(index).layer:
                unit = name
        colour = FIXED.get(unit) or COLOURS[named.index(unit) % len(COLOURS)]
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 0
        props.width = 0
        view.set_layer_properties(layer, props)
        layer.next()

    view.zoom_fit()
    view.save_image(png_file, width, height)
    os.remove(scratch)

if __name__ == "__main__":
    main()
