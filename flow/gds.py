import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Merge a routed DEF with the cells' GDS.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells'")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# DEF WITH THE PLATFORM'S LAYER MAP
# The technology file names its LEFs relative to the DEF's folder, and a DEF
# read from elsewhere loses its vias with only a warning. The LEFs are given
# here in full instead.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.paths_relative_to_cwd = True

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"{arguments.def_file} has no cell {arguments.top}")

# CELLS FROM THEIR GDS
# The DEF reader draws each cell from its LEF abstract. Those cells are
# emptied and filled from the library's GDS, and the vias that the DEF
# made stay as they are.
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        abstracts.add(cell.name)

for file in arguments.gds:
    layout.read(file)

# TOP CELL ALONE
# The library files bring every cell they hold. Only what the top places is
# copied out, and a cell still empty has no layout.
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(arguments.top).copy_tree(top)

empty = sorted(cell.name for cell in merged.each_cell() if cell.name in abstracts and cell.is_empty())
if empty:
    sys.exit(f"no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

pins = {}
for index in merged.layer_indexes():
    info = merged.get_info(index)
    count = merged.cell(arguments.top).shapes(index).size()
    if count and info.datatype != 0:
        pins[f"{info.layer}/{info.datatype}"] = count
print(f"{arguments.top}: {merged.cells()} cells; top-level shapes off datatype 0: {pins}")

# No time stamps, so that the same DEF streams to the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(arguments.out, save)
