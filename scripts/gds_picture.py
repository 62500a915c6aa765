# ============================================================================
# gds_picture.py
# Draw the routed metal of a GDS as a small PNG
# ============================================================================
# klayout -zz -r scripts/gds_picture.py -rd gds=IN.gds -rd png=OUT.png -rd width=640 [-rd top=M5]

import pya

# ASAP7 stream layers, each drawn over the ones before it, without the M7
# to M9 supply straps
metals = [
    ("M3", 30, "#4080d0"),
    ("M4", 40, "#40a060"),
    ("M5", 50, "#d0a040"),
    ("M6", 60, "#d05050"),
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("drop-small-cells", "true")
view.set_config("drop-small-cells-value", "4")
view.set_config("inst-color", "#202020")
view.set_config("min-inst-label-size", "100000")

# The wires of the top cell, which sit one level down in the stream, are
# drawn, and the cells and macros below them only as outlines
levels = int(globals().get("levels", "1"))
view.min_hier_levels = 0
view.max_hier_levels = levels
view.clear_layers()
top = globals().get("top", "M6")
shown = metals[:[name for name, number, colour in metals].index(top) + 1]
for name, number, colour in shown:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

box = view.active_cellview().cell.dbbox()
view.zoom_box(box.enlarged(box.width() / 100, box.width() / 100))
pixels = int(globals().get("width", "640"))
view.save_image(png, pixels, max(1, int(pixels * box.height() / box.width())))
