# GDS of one level: the final DEF with the kit's cell layouts and the hardened blocks' own GDS
# klayout -b -r flow/gds_merge.py -rd in_def=DEF -rd top=NAME -rd lefs="..." -rd cells="..."
#     -rd blocks="..." -rd allow_empty=REGEX -rd tech=LYT -rd out=GDS
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The technology's own LEF paths count from the DEF's folder, so every LEF is given in full.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: the DEF has no cell {top}")

# Every cell below the top keeps its name and loses the abstract shapes of its LEF; the vias
# that the DEF defines keep theirs.
placeholders = {}
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or cell.name.startswith("VIA_"):
        continue
    cell.clear()
    placeholders[cell.name] = cell.cell_index()

# kit cells
for path in cells.split():
    layout.read(path)

# Each hardened block brings its own GDS, whose kit cells are those already read. Its placeholder
# steps aside while the block's GDS is read, so that the block's top cell arrives whole, and the
# top's instances are then moved over to it.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in blocks.split():
    source = pya.Layout()
    source.read(path)
    name = source.top_cell().name
    if name not in placeholders:
        sys.exit(f"gds: block {name} from {path} is not placed in {top}")
    placeholder = layout.cell(placeholders[name])
    placeholder.name = name + "__abstract"
    layout.read(path, block_options)
    block_index = layout.cell(name).cell_index()
    for instance in list(top_cell.each_inst()):
        if instance.cell_index == placeholder.cell_index():
            instance.cell_index = block_index
    placeholder.delete()
    del placeholders[name]

# only what the top uses, and no cell left empty unless it may be
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)
allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    elif cell.parent_cells() == 0:
        print(f"gds: error: {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors, no GDS written")
merged.write(out)
print(f"gds: wrote {out} with {merged.cells()} cells")
