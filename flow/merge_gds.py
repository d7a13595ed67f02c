# GDS of the block: the routed DEF with the kit's cell layouts, cells kept as instances
#
# Run as: klayout -zz -r flow/merge_gds.py -rd design=DEF -rd top=... -rd tech=... -rd lefs=... -rd cells=...
#         -rd empty=REGEX -rd output=...

import re
import sys

import pya

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

# The LEF files are given by absolute path. Taken from the .lyt they would
# be looked up from the DEF's folder, and a DEF read from elsewhere would
# lose its vias with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"ERROR: the DEF has no cell {top}")
    sys.exit(1)

# Cells hold only their LEF abstracts here; their layouts come from the kit.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# Pins become drawn metal too, so that the level above finds metal under
# each of the block's pins.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawn = layout.layer(info.layer, DRAWN_DATATYPE)
    for shape in top_cell.shapes(index).each():
        top_cell.shapes(drawn).insert(shape)
        copied += 1
print(f"pin shapes copied to drawn metal: {copied}")

# only the cells that the block uses
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)

allowed = re.compile(empty) if empty else None
errors = 0
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
        continue
    if allowed is not None and allowed.fullmatch(cell.name):
        print(f"no layout for {cell.name}: kept as an empty cell")
    else:
        print(f"ERROR: no layout for {cell.name}")
        errors += 1
for cell in result.top_cells():
    if cell.cell_index() != result_top.cell_index():
        print(f"ERROR: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

result.write(output)
instances = sum(1 for _ in result_top.each_inst())
print(f"wrote {output}: {instances} instances of {result.cells() - 1} cells")
