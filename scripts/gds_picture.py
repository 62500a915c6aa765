# ============================================================================
# gds_picture.py
# Draw the routed metal of a GDS as a small PNG
# ============================================================================
# klayout -zz -r scripts/gds_picture.py -rd gds=IN.gds -rd png=OUT.png -rd width=640

import pya

# ASAP7 stream layers, each drawn over the ones before it
metals = [
    ("M7", 70, "#8040c0"),
    ("M6", 60, "#d05050"),
    ("M5", 50, "#d0a040"),
    ("M4", 40, "#40a060"),
    ("M3", 30, "#4080d0"),
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.clear_layers()
for name, number, colour in metals:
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
