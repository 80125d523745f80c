# GDS merge
# Usage: klayout -zz -r scripts/merge_gds.py -rd def=D.def -rd out=O.gds -rd tech=T.lyt
#        -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds" -rd top=NAME [-rd allow_empty=REGEX]

import os
import re
import sys

import pya


def say(message):
    print(f"merge_gds: {message}", flush=True)


def stop(message):
    say(f"FAIL {message}")
    sys.exit(1)


# check the inputs
names = {"def": None, "out": None, "tech": None, "lefs": None, "gds": None, "top": None}
for name in names:
    if name not in globals():
        stop(f"missing -rd {name}=...")
    names[name] = globals()[name]
allow_empty = globals().get("allow_empty", "")
lefs = [os.path.abspath(path) for path in names["lefs"].split()]
cell_files = [os.path.abspath(path) for path in names["gds"].split()]
for path in [names["def"], names["tech"], *lefs, *cell_files]:
    if not os.path.isfile(path):
        stop(f"missing input {path}")

# read the cells' layouts
# The macros of the DEF take these layouts in place of their LEF views.
cell_layouts = []
for path in cell_files:
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
    say(f"read {layout.cells()} cells from {path}")

# read the DEF with the kit's layer map
# The LEF paths are absolute, because the reader looks for relative ones beside the DEF and
# drops the vias it cannot find with only a warning.
technology = pya.Technology()
technology.load(os.path.abspath(names["tech"]))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = os.path.join(os.path.dirname(os.path.abspath(names["tech"])), config.map_file)
config.macro_layouts = cell_layouts
layout = pya.Layout()
layout.read(names["def"], options)
top = layout.top_cell()
top.name = names["top"]
say(f"read {names['def']}: top cell {top.name}, {layout.cells()} cells")

# check that every placed cell has a layout
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_instances() == 0 and not (allow_empty and re.fullmatch(allow_empty, cell.name)):
        empty.append(cell.name)
if empty:
    stop(f"{len(empty)} cells have no layout, first {sorted(empty)[0]}")
if len(layout.top_cells()) != 1:
    stop(f"{len(layout.top_cells())} top cells: {', '.join(cell.name for cell in layout.top_cells())}")

# count the pin shapes and labels
pins = 0
labels = 0
for info in layout.layer_infos():
    shapes = top.shapes(layout.layer(info))
    if info.datatype == 2:
        pins += shapes.size()
    elif info.datatype == 25:
        labels += shapes.size()
say(f"{pins} pin shapes on datatype 2 and {labels} pin labels on datatype 25 in {top.name}")
if pins == 0 or labels == 0:
    stop("the top cell has no pins or no labels")

# write
layout.write(names["out"])
say(f"wrote {names['out']}")
