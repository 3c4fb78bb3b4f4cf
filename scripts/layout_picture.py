# Layout picture of a placed or routed block

import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
from spare_marks import macro_sizes, mark_groups, spare_groups

def_path = os.environ["PICTURE_DEF"]
out_path = os.environ["PICTURE_PNG"]
lef_paths = os.environ["PICTURE_LEFS"].split()
width = int(os.environ.get("PICTURE_WIDTH", "1200"))

# Read the DEF with the technology, cell and macro LEFs
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.produce_obstructions = True
config.produce_blockages = False
config.produce_cell_outlines = True
config.produce_placement_blockages = False
config.instance_property_name = "name"
layout = db.Layout()
layout.read(def_path, options)
print("picture: read %s with %d LEF files" % (def_path, len(lef_paths)))

# Draw every layer in its own colour on a dark background
view = lay.LayoutView()
view.set_config("background-color", "#101010")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()

# Hide the rails and the lower routing layers, which would cover the cells
hidden = ("Metal1", "Metal2", "Metal3", "Metal4", "Via")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_name.startswith(hidden) or properties.name.startswith(hidden):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
bbox = layout.top_cell().dbbox()
height = max(200, int(width * bbox.height() / bbox.width()))

# Mark the spare groups in magenta
shown = view.cellview(0).layout()
groups = spare_groups(shown.top_cell(), macro_sizes(lef_paths))
marks = shown.layer(db.LayerInfo(999, 0, "spares"))
mark_groups(shown.top_cell(), marks, groups, bbox.width() / width)
properties = lay.LayerProperties()
properties.source = "999/0@1"
properties.name = "spares"
properties.fill_color = 0xff40c0
properties.frame_color = 0xff40c0
properties.dither_pattern = 0
properties.width = 2
view.insert_layer(view.begin_layers(), properties)
print("picture: %d spare groups marked" % len(groups))
view.save_image(out_path, width, height)
print("picture: wrote %s, %d x %d pixels" % (out_path, width, height))
