import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.dbu = 0.001

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_path, options, technology.name, True)
view.max_hier()
view.clear_layers()

# cell and macro outlines, supply straps, pins; later entries are drawn on top
styles = [
    ("235/0", "#495057", None, 1),
    ("70/0", "#f08c00", None, 1),
    ("60/0", "#2b8a3e", None, 1),
    ("50/0", "#1c7ed6", None, 1),
    ("40/251", "#862e9c", "#862e9c", 1),
    ("50/251", "#862e9c", "#862e9c", 1),
]

# a routed GDS: signal and supply metal from M2 up, the top layers last
try:
    routed = routed == "1"
except NameError:
    routed = False
if routed:
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "false")
    styles = [
        ("30/0", "#a5d8ff", "#a5d8ff", 1),
        ("40/0", "#ffa8a8", "#ffa8a8", 1),
        ("50/0", "#4dabf7", "#4dabf7", 1),
        ("60/0", "#51cf66", "#51cf66", 1),
        ("70/0", "#f08c00", "#f08c00", 1),
    ]
for source, frame, fill, width in styles:
    node = pya.LayerProperties()
    node.source = source + "@" + str(index + 1)
    node.frame_color = int(frame[1:], 16)
    node.width = width
    if fill:
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = 0
    else:
        node.dither_pattern = 1
        node.transparent = True
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
# the README takes a smaller copy
try:
    size = (int(image_width), int(image_height))
except NameError:
    size = (1800, 1300)
view.save_image(png, *size)
print("image:", png)
