#!/usr/bin/env python3
# Bad case: two layouts in which a library cell has moved

import sys

import klayout.db as db


def write(path, offset):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("sky130_fd_sc_hd__inv_1")
    cell.shapes(layout.layer(68, 20)).insert(db.Box(0, 0, 1380, 2720))
    top = layout.create_cell("mnav")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(offset, 0))))
    top.shapes(layout.layer(69, 20)).insert(db.Box(0, 0, 10000, 140))
    layout.write(path)


write(sys.argv[1], 0)
write(sys.argv[2], 460)
print(f"mask_layers_moved: {sys.argv[1]} and {sys.argv[2]} written, the inverter 0.46 um apart")
