# GDS of the trial top: the routed DEF with the kit's cell layouts and the block's own GDS
#
# Run as: klayout -zz -r flow/trial_top/merge_gds.py -rd design=DEF -rd top=... -rd tech=... -rd lefs=...
#         -rd cells=... -rd block=BLOCK.gds -rd block_cell=... -rd empty=REGEX -rd output=...

import os
import re
import sys
import tempfile

import pya

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

# The LEF files are given by absolute path, so that a DEF read from another
# folder keeps its vias.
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

# Cells hold only their LEF abstracts here; the standard cells' layouts come
# from the kit and the block's from its own GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
kit_cells = set()
for path in cells.split():
    kit = pya.Layout()
    kit.read(path)
    kit_cells.update(cell.name for cell in kit.each_cell())
    layout.read(path)

# The block's GDS holds the kit's cells too, which stay the kit's. Any other
# cell of the block whose name the top already uses (a via of the same name,
# say) is renamed first, so that neither level's cell replaces the other's.
abstract = layout.cell(block_cell)
if abstract is None:
    print(f"ERROR: the DEF places no {block_cell}")
    sys.exit(1)
abstract.name = block_cell + "_abstract"
block_layout = pya.Layout()
block_layout.read(block)
if block_layout.cell(block_cell) is None:
    print(f"ERROR: {block} has no cell {block_cell}")
    sys.exit(1)
renamed = 0
for cell in block_layout.each_cell():
    if cell.name in kit_cells or cell.name == block_cell:
        continue
    if layout.has_cell(cell.name):
        block_layout.rename_cell(cell.cell_index(), f"{cell.name}_{block_cell}")
        renamed += 1
print(f"cells of the block renamed apart from the top's: {renamed}")
with tempfile.TemporaryDirectory() as folder:
    copy = os.path.join(folder, "block.gds")
    block_layout.write(copy)
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(copy, block_options)
merged = layout.cell(block_cell)
placed = 0
for instance in [instance for instance in top_cell.each_inst() if instance.cell_index == abstract.cell_index()]:
    instance.cell_index = merged.cell_index()
    placed += 1
if placed != 1:
    print(f"ERROR: {placed} instances of {block_cell} in the top, not 1")
    sys.exit(1)
layout.delete_cell(abstract.cell_index())
print(f"block {block_cell} taken from {block}")

# Pins become drawn metal too, so that the level above finds metal under
# each of the top's pins.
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

# only the cells that the top uses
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
