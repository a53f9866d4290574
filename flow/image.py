# Layout picture of the placed design
# Run as: klayout -zz -r flow/image.py -rd def_file=... -rd lef_files=a.lef,b.lef -rd png=...

import pya

# Read outlines, blockages and pins only
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split(",")
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK (236/0)"
config.produce_regions = False
# Draw the signal routing too when asked, for the routed picture
routed = globals().get("routing", "0") == "1"
config.produce_routing = routed
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_lef_pins = False
config.produce_pins = True
config.produce_labels = False

view = pya.LayoutView()
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
view.clear_layers()

# Draw SRAMs and standard cells as boxes on layers of their own, from the DEF placements and the
# LEF sizes, then drop the instances so that no instance frames or names are drawn
sizes = {}
for lef in lef_files.split(","):
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

top = layout.top_cell()
macros = layout.layer(237, 0)
cells = layout.layer(238, 0)
scale = 1.0 / layout.dbu
in_components = False
for line in open(def_file):
    if line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components and line.lstrip().startswith("- "):
        words = line.replace("(", " ").replace(")", " ").split()
        master = words[2]
        if "PLACED" not in words and "FIXED" not in words or "tapvpwrvgnd" in master or master not in sizes:
            continue
        # Leave fill out of the routed picture, where it would hide the wires
        if routed and "__fill_" in master:
            continue
        at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
        x, y, orientation = float(words[at + 1]), float(words[at + 2]), words[at + 3]
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = pya.Box(x, y, x + width * scale, y + height * scale)
        top.shapes(macros if master.startswith("sky130_sram") else cells).insert(box)
top.clear_insts()

def show(source, fill, frame, dither):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

if routed:
    colors = {"met5": 0x9050c0, "met4": 0xc0a020, "met3": 0x40a040, "met2": 0xd04040, "met1": 0x3070c0}
    routing_layers = {info.name: info for info in layout.layer_infos() if info.name in colors}
    for name, color in colors.items():
        if name in routing_layers:
            show(f"{routing_layers[name].layer}/{routing_layers[name].datatype}@1", color, color, 0)
show("235/0@1", 0xffffff, 0x000000, 1)
show("237/0@1", 0x606060, 0x202020, 0)
show("238/0@1", 0x5b8fd8, 0x5b8fd8, 0)
show("236/0@1", 0xe0a030, 0xa06010, 5)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, int(globals().get("image_width", "1600")), int(globals().get("image_height", "1000")))
print(f"image: {png}")
