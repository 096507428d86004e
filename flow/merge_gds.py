# GDS merge

import re
import sys

import pya

# Variables come from klayout -rd
tech_file = globals()["tech"]
def_file = globals()["def_file"]
lef_files = globals()["lefs"].split()
gds_files = globals()["cells"].split()
allow_empty = re.compile(globals()["allow_empty"])
out_file = globals()["out"]


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def shape_count(cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


# Read the DEF with absolute LEF paths
# The technology file names its LEF relative to the DEF's folder, and a DEF read from elsewhere loses its vias with only a warning, so the list is replaced.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

# Take macros as empty cells
# The cell layouts fill them, so no LEF geometry is drawn twice.
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
print(f"gds: reading {def_file}", flush=True)
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    fail(f"the DEF gives {len(top)} top cells")
top = top[0]

# List the LEF macros
# Vias are drawn from the DEF, so only the LEF macros need a layout of their own.
masters = set()
for path in lef_files:
    with open(path) as lef:
        masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))
before = {}
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in masters:
        before[cell.name] = shape_count(cell)

# Merge the cell layouts
for path in gds_files:
    print(f"gds: merging {path}", flush=True)
    layout.read(path)

# Check that every placed cell got a layout
# A cell that no GDS file holds keeps only its outline from the DEF, so its shape count is unchanged.
empty = []
for name, count in before.items():
    cell = layout.cell(name)
    if not allow_empty.match(name) and shape_count(cell) == count:
        empty.append(name)
if empty:
    fail(f"{len(empty)} cells have no layout, first {sorted(empty)[0]}")

# Drop the top cells that the merge brought in
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(out_file, save_options)
print(f"gds: wrote {out_file} with {len(before)} cell masters", flush=True)
