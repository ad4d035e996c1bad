import sys

import pya

# Adds the fill of each layer, written by flow/fill.py with layer set, to the layout: given with -rd, gds_in,
# fills (the fill files, separated by spaces) and gds_out. Reading a file into a layout adds its shapes to the
# cell of the same name, so the fill lands in the top cell with no cell of its own.
layout = pya.Layout()
layout.read(gds_in)
top_name = layout.top_cell().name
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
status = 0
names = sorted(cell.name for cell in layout.each_cell())
for path in fills.split():
    layout.read(path, options)
    tops = [cell.name for cell in layout.top_cells()]
    if sorted(cell.name for cell in layout.each_cell()) != names or tops != [top_name]:
        print(f"ERROR: {path} added a cell or another top cell (top cells {tops})")
        status = 1
    print(f"added {path}")
if status == 0:
    layout.write(gds_out)
    print(f"wrote {gds_out}")
sys.exit(status)
