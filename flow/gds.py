import sys

import pya

# INPUTS
# Given with -rd: top, def_file, gds_file, tech_file, layer_map, lef_files and cell_gds (space separated).
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# Every path is absolute, so the DEF may sit in any folder without losing its vias.
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.map_file = layer_map

# DEF WITH ABSTRACT CELLS
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
# Vias and the DEF's fill stay as read. Every other cell is an abstract and is replaced by its layout.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

# CELL LAYOUTS
for path in cell_gds.split():
    layout.read(path)

# TOP CELL ONLY
# The SRAM libraries hold bit-cell placeholders that are empty by design, and only cells under the top are
# written, so an empty cell is an error only if the top instantiates it.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_")]
bit_cells = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name.startswith("RM_IHPSG13_")
             and "BITKIT" not in cell.name]
for name in empty + bit_cells:
    print(f"ERROR: cell {name} has no layout")
result.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in result.each_cell())} cells")
sys.exit(1 if empty or bit_cells else 0)
