# Layout merge of a routed level

import os
import sys
import tempfile

import pya


def words(name):
    return [word for word in globals().get(name, "").split() if word]


def fail(message):
    print(f"gds_merge: error: {message}")
    sys.exit(1)


def cells_below(layout, top):
    return [layout.cell(index) for index in top.called_cells()]


# Read the routed DEF with the technology and cell LEFs, leaving each cell as a placeholder
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.read_lef_with_def = False
config.lef_files = words("lefs")
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
layout = pya.Layout()
layout.read(def_file, options)
design = layout.top_cells()[0]
print(f"gds_merge: read {def_file}, top cell {design.name}")

# Fill the placeholders from the kit's cell and memory layouts
kit_cells = set()
for path in words("cells"):
    reader = pya.Layout()
    reader.read(path)
    kit_cells.update(cell.name for cell in reader.each_cell())
    layout.read(path)
    print(f"gds_merge: read {path}")

# Take each block's own cell from its layout. Its copies of kit cells are emptied, since the kit's
# are already in place, and its other cells get the block's name in front to stay apart.
for path in words("blocks"):
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cells()[0]
    for cell in list(block.each_cell()):
        if cell.name in kit_cells:
            cell.clear_shapes()
            cell.clear_insts()
    for cell in list(block.each_cell()):
        if cell.cell_index() != block_top.cell_index() and cell.name not in kit_cells:
            cell.name = f"{block_top.name}_{cell.name}"
    orphans = [cell for cell in block.each_cell()
               if cell.cell_index() != block_top.cell_index() and cell.parent_cells() == 0]
    for cell in orphans:
        cell.prune_cell()
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, "block.gds")
        block.write(copy)
        layout.read(copy)
    print(f"gds_merge: read {path}, block {block_top.name}")

# Drop the kit's cells that the design does not use
for cell in layout.top_cells():
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()

# Check that every cell of the design has a layout
used = cells_below(layout, design)
ghosts = sorted(cell.name for cell in used if cell.is_ghost_cell())
if ghosts:
    fail(f"no layout for {len(ghosts)} cells: {', '.join(ghosts[:10])}")
placed = {instance.cell.name for instance in design.each_inst()}
empty = sorted(name for name in placed if layout.cell(name).bbox().empty())
if empty:
    fail(f"empty layout for {len(empty)} placed cells: {', '.join(empty[:10])}")
print(f"gds_merge: {len(used)} cells under {design.name}, {len(placed)} kinds placed")

# Write the merged layout
partial = out + ".partial"
save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(partial, save)
os.replace(partial, out)
print(f"gds_merge: wrote {out}")
