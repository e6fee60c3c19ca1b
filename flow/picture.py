# Layout picture of a routed DEF, and optionally a global-route congestion picture
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) not in (3, 5):
    sys.exit("usage: picture.py DEF PNG [CONGESTION_CSV CONGESTION_PNG]")
def_file, picture_file = sys.argv[1:3]

platform_dir = os.environ["FLOW_HOME"] + "/platforms/asap7"
vt_flavours = ["L", "R", "SL"]
macros = ["fakeram_256x64", "fakeram7_256x256", "fakeregfile_64x64"]
lef_files = [platform_dir + "/lef/asap7_tech_1x_201209.lef"]
lef_files += [platform_dir + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in vt_flavours]
lef_files += [platform_dir + "/lef/%s.lef" % name for name in macros]

# DEF with LEF outlines
# The grid's wiring goes to layers of its own, so that only signal wiring shows on M2 to M7.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1
config.special_routing_suffix = ".SUPPLY"
config.special_routing_datatype = 5
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()


def draw(layout, shown, hidden_cells, file_name):
    view = lay.LayoutView()
    for key, value in [("background-color", "#ffffff"), ("text-visible", "false"), ("grid-visible", "false"),
                       ("inst-visible", "false"), ("ghost-cells-visible", "false")]:
        view.set_config(key, value)
    # The view takes ownership of the layout it shows, so it gets a copy.
    view.show_layout(layout.dup(), True)
    view.max_hier()
    for cell in layout.each_cell():
        if hidden_cells(cell.name):
            view.hide_cell(cell.cell_index(), 0)
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current().dup()
        name = properties.source_name
        properties.visible = name in shown
        if name in shown:
            properties.fill_color, properties.dither_pattern = shown[name]
            properties.frame_color = properties.fill_color
        view.set_layer_properties(layer, properties)
        layer.next()
    view.zoom_fit()
    view.save_image(file_name, 1500, 1000)


# Layout picture
# Fill and decap cells are hidden, and so are the vias, whose landings are below a pixel.
shown = {
    "OUTLINE": (0xa0a8b0, 1),
    "M2": (0x2060d0, 0),
    "M3": (0x20a040, 0),
    "M4": (0xe08020, 0),
    "M5": (0xd02020, 0),
    "M6": (0x8040c0, 0),
    "M7": (0x10a0a0, 0),
}
draw(layout, shown, lambda name: name.startswith(("FILLER", "DECAP", "VIA_")), picture_file)

# Congestion picture
# Either OpenROAD's dump of its routing congestion heat map (gui::dump_heatmap Routing, a CSV of
# boxes in microns with their usage in percent, boxes under 50% left blank), or a global router's
# congestion report (.rpt), whose gcells are drawn by their overflow in tracks.
if len(sys.argv) == 5:
    congestion_file, congestion_picture = sys.argv[3:5]
    colors = [0xffe080, 0xffa040, 0xf05020, 0xa00000]
    if congestion_file.endswith(".rpt"):
        lows = [1, 5, 20, 100]
        boxes = []
        overflow = None
        with open(congestion_file) as source:
            for line in source:
                found = re.search(r"overflow:(\d+)", line)
                if found:
                    overflow = int(found.group(1))
                found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
                if found:
                    if overflow is None:
                        sys.exit("picture.py: a gcell without its overflow in " + congestion_file)
                    boxes.append(([float(value) for value in found.groups()], overflow))
                    overflow = None
    else:
        lows = [50, 70, 85, 100]
        boxes = []
        with open(congestion_file) as source:
            for row in csv.DictReader(source):
                boxes.append(([float(row[key]) for key in ("x0", "y0", "x1", "y1")], float(row["value (%)"])))
    bands = [(low, "CONGESTION.%d" % low, color) for low, color in zip(lows, colors)]
    band_layers = [(low, layout.layer(db.LayerInfo(name))) for low, name, color in bands]
    for corners, value in boxes:
        layers = [index for low, index in band_layers if value >= low]
        if not layers:
            continue
        top.shapes(layers[-1]).insert(db.DBox(*corners).to_itype(layout.dbu))
    shown = {"OUTLINE": (0x404040, 1)}
    for low, name, color in bands:
        shown[name] = (color, 0)
    draw(layout, shown, lambda name: name not in macros and name != top.name, congestion_picture)
