import sys
import time

import pya

# INPUTS
# Given with -rd: top, gds_in and gds_out, and optionally verbose. With layer, only that layer is filled and
# gds_out holds only its fill, in a top cell of the same name, for flow/fill_merge.py to add to the layout: the
# layers are independent, so the flow fills them in processes side by side.
layout = pya.Layout()
layout.read(gds_in)
top_cell = layout.cell(top)
verbose = "verbose" in globals()
only = globals().get("layer")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# RULES
# The kit's metal fill rules: filler at least 1.0 um wide and at most 5.0 um, 0.42 um from other metal and from
# other filler. The spaces are the rule's plus the 5 nm grid: with 0.45 and 0.43 um, Metal2 on the final database
# of run b2-postroute came to 34.95% against the global minimum of 35% (M2.j), and with 0.425 um to 35.26%. Squares of 2 um go first and leave a third of a free area open, so that an empty window stays under
# the 75% coverage limit. Strips of 1 by 4.8 um along the routing direction then take the channels between
# routes, and squares of 1 um what is left.
layers = {"Metal2": (10, "vertical"), "Metal3": (30, "horizontal"), "Metal4": (50, "vertical"),
          "Metal5": (67, "horizontal")}
if only is not None:
    if only not in layers:
        print(f"ERROR: no fill rule for layer {only}")
        sys.exit(1)
    layers = {only: layers[only]}
    fill_layout = pya.Layout()
    fill_layout.dbu = dbu
    fill_top = fill_layout.create_cell(top)
drawing, pin, filler, no_fill = 0, 2, 22, 23
box_sizes = [(um(2.0), um(2.0)), (um(1.0), um(4.8)), (um(1.0), um(1.0))]
box_space = um(0.425)
metal_space = um(0.425)
macro_space = um(1.0)
edge_space = um(2.0)
tile_size = um(100.0)

# MACRO KEEP-OUTS
# The SRAM abstracts obstruct Metal1 to Metal3 over the whole macro and half of it on Metal4, so fill stays off
# their outlines up to Metal4. Metal5 may cross them, at its spacing to the macro's own shapes.
macro_layers = {"Metal2", "Metal3", "Metal4"}
macros = pya.Region()
for instance in top_cell.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13_"):
        macros.insert(instance.bbox())
macros = macros.sized(macro_space)
print(f"{macros.count()} macro outlines")

die = top_cell.bbox().enlarged(-edge_space, -edge_space)

# FILL IN TILES
# The fill pattern's origin is free, so every box is moved down and left onto the 5 nm grid. That takes up to
# 4 nm off a space, which the spacings above allow for.
grid = um(0.005)


def snap(box):
    return box.moved(-(box.left % grid), -(box.bottom % grid))


# fill_region_multi shifts the pattern for each piece of free area, so narrow channels get fill too. Its boxes
# go into a scratch cell and are then copied as plain shapes into the top cell, to add no cell to the layout.
# Each tile's free area keeps half a box space from the tile edge, so that boxes of two tiles never meet.
scratch = layout.create_cell("FILL_SCRATCH")
status = 0
for name, (number, direction) in layers.items():
    start = time.time()
    if only is None:
        shapes = top_cell.shapes(layout.layer(number, filler))
    else:
        shapes = fill_top.shapes(fill_layout.layer(number, filler))
    box_cells = []
    for width, length in box_sizes:
        box = pya.Box(0, 0, width, length) if direction == "vertical" else pya.Box(0, 0, length, width)
        cell = layout.create_cell(f"FILL_{name}_{box.width()}_{box.height()}")
        cell.shapes(layout.layer(number, filler)).insert(box)
        box_cells.append((cell, box))
    keep_layers = [layout.find_layer(number, datatype) for datatype in (drawing, pin, filler, no_fill)]
    keep_layers = [index for index in keep_layers if index is not None]
    added = 0
    area = 0
    for x0 in range(die.left, die.right, tile_size):
        for y0 in range(die.bottom, die.top, tile_size):
            tile = pya.Box(x0, y0, x0 + tile_size, y0 + tile_size) & die
            free = pya.Region(tile.enlarged(-box_space // 2, -box_space // 2))
            if name in macro_layers:
                free -= macros
            if free.is_empty():
                continue
            search = free.bbox().enlarged(metal_space, metal_space)
            keep = pya.Region()
            for index in keep_layers:
                keep.insert(top_cell.begin_shapes_rec_touching(index, search))
            free -= keep.sized(metal_space)
            for cell, box in box_cells:
                if free.is_empty():
                    break
                remaining = pya.Region()
                scratch.fill_region_multi(free, cell.cell_index(), box, pya.Vector(box.width() + box_space, 0),
                                          pya.Vector(0, box.height() + box_space), pya.Vector(box_space, box_space),
                                          remaining, pya.Box())
                free = remaining
            placed = pya.Region()
            for instance in scratch.each_inst():
                box = instance.cell.bbox()
                for trans in instance.cell_inst.each_trans():
                    placed.insert(snap(box.transformed(trans)))
            scratch.clear_insts()
            # Pieces of free area that touch at a corner get patterns of their own origin, and boxes there can
            # come closer than the rule. Both boxes of such a pair are dropped.
            close = placed.space_check(box_space - grid).polygons()
            placed -= placed.interacting(close)
            shapes.insert(placed)
            added += placed.count()
            area += placed.area()
        if verbose:
            print(f"  {name} x {x0 * dbu:.0f} um: {added} boxes, {time.time() - start:.0f} s", flush=True)
    for cell, _ in box_cells:
        cell.delete()
    print(f"{name}: {added} fill boxes ({area * dbu * dbu:.0f} um2) in {time.time() - start:.0f} s")
    if added == 0:
        print(f"ERROR: no fill on {name}")
        status = 1
scratch.delete()

(layout if only is None else fill_layout).write(gds_out)
print(f"wrote {gds_out}")
sys.exit(status)
