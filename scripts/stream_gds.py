# Stream a routed DEF to GDS with the cells' and macros' own layouts
#
# Run as: klayout -zz -r scripts/stream_gds.py, with
#   STREAM_LYT   technology file whose LEF paths count from the DEF's folder
#   STREAM_MAP   layer map of the kit
#   STREAM_DEF   routed DEF
#   STREAM_TOP   name of the design
#   STREAM_GDS   layouts of the cells and macros, separated by spaces
#   STREAM_OUT   GDS to write
#   STREAM_EMPTY regular expression of cells that may stay empty (the SRAMs'
#                bit-cell kit has cells that draw nothing)
#
# The DEF's cells come in as LEF abstracts. Each is emptied and filled again
# from the layouts, and any cell that is still empty afterwards stops the run,
# so that a missing layout never passes as an abstract.

import os
import re
import sys

import pya


def env(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        sys.stderr.write(f"stream: {name} is not set\n")
        sys.exit(2)
    return value


tech = pya.Technology()
tech.load(env("STREAM_LYT"))
options = tech.load_layout_options
options.lefdef_config.map_file = env("STREAM_MAP")

top_name = env("STREAM_TOP")
layout = pya.Layout()
layout.read(env("STREAM_DEF"), options)
top = layout.cell(top_name)
if top is None:
    sys.stderr.write(f"stream: the DEF has no cell {top_name}\n")
    sys.exit(1)

# Drop the abstracts; vias made from the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in env("STREAM_GDS").split():
    if not os.path.isfile(path):
        sys.stderr.write(f"stream: layout {path} does not exist\n")
        sys.exit(1)
    layout.read(path)

# Keep only what the top uses
out = pya.Layout()
out.dbu = layout.dbu
out_top = out.create_cell(top_name)
out_top.copy_tree(top)

allowed = re.compile(env("STREAM_EMPTY", "^$"))
empty = []
for cell in out.each_cell():
    if cell.is_empty() and not allowed.search(cell.name):
        empty.append(cell.name)
if empty:
    sys.stderr.write(f"stream: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}\n")
    sys.exit(1)

out.write(env("STREAM_OUT"))
print(f"final: wrote {env('STREAM_OUT')} with {out.cells()} cells")
