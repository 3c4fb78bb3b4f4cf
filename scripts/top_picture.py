# Layout picture of the top with its floorplan marked

import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
from spare_marks import macro_sizes, mark_groups, spare_groups

def_path = os.environ["PICTURE_DEF"]
out_path = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "700"))
slice_master = "rake_slice"
slice_names = ["u_slice_%d" % index for index in range(4)]
cell_prefix = "sg13g2_"


def fail(message):
    print("picture: error: " + message, file=sys.stderr)
    sys.exit(1)


# Check the LEF files and make their paths absolute, because the reader
# looks for a relative path beside the DEF
lef_paths = []
for path in os.environ["PICTURE_LEFS"].split():
    if not os.path.isfile(path):
        fail("no LEF file %s" % path)
    lef_paths.append(os.path.abspath(path))

# Read the DEF with the outlines of its cells and macros. Every LEF macro of
# the kit and the slice names a FOREIGN cell, so the reader must build each
# from its LEF, or it leaves them empty and without a size.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_obstructions = False
config.produce_lef_pins = False
config.produce_pins = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_fills = False
# Keep the supply nets apart from the signal wires
config.special_routing_datatype = 6
config.instance_property_name = "name"
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
die = top.dbbox()
print("picture: read %s with %d LEF files, die %.1f x %.1f um" % (def_path, len(lef_paths), die.width(), die.height()))

# Find the spare groups before the instances are cleared
groups = spare_groups(top, macro_sizes(lef_paths))
print("picture: %d spare groups" % len(groups))

# Sort the placed instances by master
outline_layer = layout.find_layer(config.cell_outline_layer)
if outline_layer is None:
    fail("no cell outlines in %s" % def_path)
slices = {}
macros = []
cells = []
for instance in top.each_inst():
    master = instance.cell
    if master.shapes(outline_layer).is_empty():
        continue
    if master.name == slice_master:
        slices[instance.property("name")] = instance.dbbox()
    elif master.name.startswith(cell_prefix):
        cells.append(instance.dbbox())
    else:
        macros.append(instance.dbbox())
if sorted(slices) != slice_names:
    fail("expected %s instances %s, found %s" % (slice_master, " ".join(slice_names), " ".join(sorted(slices)) or "none"))
print("picture: %d slices, %d other macros, %d cells" % (len(slices), len(macros), len(cells)))

# Derive the strip, band and corridor from the slices
slice_left = min(box.left for box in slices.values())
slice_right = max(box.right for box in slices.values())
north, south = sorted([slices["u_slice_1"], slices["u_slice_2"]], key=lambda box: box.bottom, reverse=True)
if south.top >= north.bottom or slice_left <= die.left or slice_right >= die.right:
    fail("the slices leave no band, strip or corridor")
strip = db.DBox(die.left, die.bottom, slice_left, die.top)
band = db.DBox(slice_left, south.top, slice_right, north.bottom)
corridor = db.DBox(slice_right, die.bottom, die.right, die.top)
for name, box in (("west strip", strip), ("band", band), ("east corridor", corridor)):
    print("picture: %s %.1f x %.1f um at (%.1f, %.1f)" % (name, box.width(), box.height(), box.left, box.bottom))

# Collect the top's own wires and its straps on the two top metals
routing = db.Region()
straps = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = db.Region(top.shapes(index))
    if info.datatype == config.routing_datatype and info.name != config.cell_outline_layer:
        routing += shapes
    elif info.datatype == config.special_routing_datatype and info.name in ("TopMetal1", "TopMetal2"):
        straps += [polygon.bbox().to_dtype(layout.dbu) for polygon in shapes.each()]
print("picture: %d wire shapes, %d supply straps" % (routing.count(), len(straps)))

# Size the labels in pixels. The strip is too narrow for its label, so a
# margin west of the die takes it.
label_pixels = 20
pad_pixels = 6
margin_pixels = label_pixels + 2 * pad_pixels
scale = (width - margin_pixels) / die.width()
label_height = label_pixels / scale
pixel = 1.0 / scale
canvas = db.DBox(die.left - margin_pixels * pixel, die.bottom - pad_pixels * pixel,
                 die.right, die.top + pad_pixels * pixel)
height = int(round(width * canvas.height() / canvas.width()))

# Replace the top's contents by the picture layers, drawn in this order
top.clear_insts()
top.clear_shapes()
styles = [
    # name, fill, frame, dither pattern (0 solid, 1 hollow), frame width
    ("die", 0x101010, 0x808080, 1, 1),
    ("cells", 0x3c5064, 0x3c5064, 0, 0),
    ("routing", 0x5a4878, 0x5a4878, 0, 0),
    ("macros", 0x7058b0, 0xb8a8e8, 0, 1),
    ("slices", 0x1e2430, 0xe8e8e8, 0, 2),
    ("straps", 0x343c48, 0x343c48, 0, 0),
    ("strip", 0x30c8d8, 0x30c8d8, 1, 2),
    ("band", 0x88d048, 0x88d048, 1, 2),
    ("corridor", 0xf0a030, 0xf0a030, 1, 2),
    ("spares", 0xff40c0, 0xff40c0, 0, 1),
    ("slice names", 0xffffff, 0xffffff, 0, 0),
    ("strip name", 0x30c8d8, 0x30c8d8, 0, 0),
    ("band name", 0x88d048, 0x88d048, 0, 0),
    ("corridor name", 0xf0a030, 0xf0a030, 0, 0),
]
layers = {}
for number, style in enumerate(styles):
    layers[style[0]] = layout.layer(db.LayerInfo(100 + number, 0, style[0]))

# Draw cells, wires, macros and slices
top.shapes(layers["die"]).insert(die)
for box in cells:
    top.shapes(layers["cells"]).insert(box)
top.shapes(layers["routing"]).insert(routing)
for box in macros:
    top.shapes(layers["macros"]).insert(box)
for box in slices.values():
    top.shapes(layers["slices"]).insert(box)

# Thin each strap to a line of one pixel along its middle
for box in straps:
    middle = box.center()
    if box.width() > box.height():
        line = db.DBox(box.left, middle.y - pixel / 2, box.right, middle.y + pixel / 2)
    else:
        line = db.DBox(middle.x - pixel / 2, box.bottom, middle.x + pixel / 2, box.top)
    top.shapes(layers["straps"]).insert(line)

# Mark the spare groups
mark_groups(top, layers["spares"], groups, pixel)

# Frame the regions
top.shapes(layers["strip"]).insert(strip)
top.shapes(layers["band"]).insert(band)
top.shapes(layers["corridor"]).insert(corridor)


# The view's stroke font (font 2) scales with the layout, but its strokes are
# a pixel thin, so each label is drawn twice, offset by part of a pixel.
def label(text, layer, center, vertical=False):
    rotation = db.DTrans.R90 if vertical else db.DTrans.R0
    for offset in (0.0, 0.6 * pixel):
        mark = db.DText(text, db.DTrans(rotation, center.x + offset, center.y))
        mark.font = 2
        mark.size = label_height
        mark.halign = db.HAlign.HAlignCenter
        mark.valign = db.VAlign.VAlignCenter
        top.shapes(layers[layer]).insert(mark)


# Name the slices and regions
for name, box in slices.items():
    label(name, "slice names", box.center())
label("west strip", "strip name", db.DPoint((canvas.left + strip.left) / 2, die.center().y), vertical=True)
label("east corridor", "corridor name", corridor.center(), vertical=True)

# Put the band's name in its widest stretch clear of the macros
stretches = [(band.left, band.right)]
for box in sorted(macros, key=lambda box: box.left):
    if box.overlaps(band):
        left, right = stretches.pop()
        stretches += [(left, box.left), (box.right, right)]
left, right = max(stretches, key=lambda stretch: stretch[1] - stretch[0])
label("band", "band name", db.DPoint((left + right) / 2, band.center().y))

# Render on a dark background
view = lay.LayoutView()
view.set_config("background-color", "#101010")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()
for name, fill, frame, pattern, frame_width in styles:
    properties = lay.LayerProperties()
    properties.source = "%d/0@1" % layout.get_info(layers[name]).layer
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(out_path, width, height, 0, 2, 0, canvas, False)
print("picture: wrote %s, %d x %d pixels" % (out_path, width, height))
