import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Merge the routed top's DEF with the cells' and the hardened blocks' GDS.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
parser.add_argument("--gds", nargs="+", required=True, help="the cell libraries' GDS")
parser.add_argument("--block", nargs="+", default=[], help="a hardened block's GDS, whose top cell the DEF places")
parser.add_argument("--allow-empty", default="", help="regular expression for macros that have no layout")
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
# The DEF reader draws each cell and macro from its LEF abstract. Those are
# emptied, and the vias that the DEF made stay as they are.
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        abstracts.add(cell.name)

for file in arguments.gds:
    layout.read(file)

# HARDENED BLOCKS
# A block's GDS holds its own copies of the library cells and vias of its
# own, whose names can clash with the top's. Its top cell is copied into the
# emptied macro cell, its library cells are taken from those just read, and
# its vias come over under names prefixed with the block's.
for file in arguments.block:
    block = db.Layout()
    block.read(file)
    source_top = block.top_cell()
    target = layout.cell(source_top.name)
    if target is None or source_top.name not in abstracts:
        sys.exit(f"{arguments.def_file} places no {source_top.name} from {file}")
    if block.dbu != layout.dbu:
        sys.exit(f"{file} has a database unit of {block.dbu}, the top {layout.dbu}")
    mapped = {source_top.cell_index(): target.cell_index()}
    reused = set()
    for index in source_top.called_cells():
        cell = block.cell(index)
        known = layout.cell(cell.name)
        if known is not None and not cell.name.startswith("VIA_") and known.cell_index() != top.cell_index():
            mapped[index] = known.cell_index()
            reused.add(index)
        else:
            mapped[index] = layout.add_cell(f"{source_top.name}_{cell.name}")
    layers = {index: layout.layer(block.get_info(index)) for index in block.layer_indexes()}
    for source_index, target_index in mapped.items():
        if source_index in reused:
            continue
        source, destination = block.cell(source_index), layout.cell(target_index)
        for source_layer, target_layer in layers.items():
            destination.shapes(target_layer).insert(source.shapes(source_layer))
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapped[array.cell_index]
            destination.insert(array)
    print(f"{source_top.name}: {len(reused)} library cells and {len(mapped) - len(reused) - 1} cells of its own, from {file}")

# TOP CELL ALONE
# The library files bring every cell they hold. Only what the top places is
# copied out, and a cell still empty has no layout unless it is allowed to.
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(arguments.top).copy_tree(top)

allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
empty = sorted(cell.name for cell in merged.each_cell() if cell.name in abstracts and cell.is_empty())
missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
if missing:
    sys.exit(f"no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
if empty:
    print(f"left empty, as their abstracts allow: {', '.join(empty)}")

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
