#!/usr/bin/env python3
# npc shapes at cell edges

import re
import sys

import klayout.db as db

NPC_LAYER = (95, 20)
BOUNDARY_LAYER = (236, 0)
SPACING = 270


def main(gds_path, lef_path, out_path):
    # Read cell sizes from the LEF
    # The placer abuts cells by their LEF SIZE, so that is the edge. The GDS
    # boundary layer agrees with it on every single-height cell.
    with open(lef_path) as lef:
        sizes = {
            name: (round(float(width) * 1000), round(float(height) * 1000))
            for name, width, height in re.findall(
                r"^MACRO (\S+)\n.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S | re.M)
        }
    if not sizes:
        sys.exit(f"npc_edges: no cell sizes in {lef_path}")
    print(f"npc_edges: {len(sizes)} cell sizes from {lef_path}")

    layout = db.Layout()
    layout.read(gds_path)
    if layout.dbu != 0.001:
        sys.exit(f"npc_edges: {gds_path} has a database unit of {layout.dbu} um, not 1 nm")
    npc = layout.find_layer(*NPC_LAYER)
    boundary = layout.find_layer(*BOUNDARY_LAYER)
    if npc is None or boundary is None:
        sys.exit(f"npc_edges: {gds_path} has no npc or boundary layer")

    # Clip the merged npc to a band at each side, as boxes
    lines = []
    cells = 0
    edged = 0
    unbounded = []
    disagree = []
    for name in sorted(sizes):
        cell = layout.cell(name)
        if cell is None:
            print(f"npc_edges: {name} is in the LEF only, left out")
            continue
        width, height = sizes[name]
        outline = db.Region(cell.begin_shapes_rec(boundary)).bbox()
        if outline.empty():
            unbounded.append(name)
        elif outline != db.Box(0, 0, width, height):
            disagree.append(name)
        lines.append(f"cell {name} {width} {height}")
        cells += 1

        bands = {
            "left": db.Box(-SPACING, -SPACING, SPACING, height + SPACING),
            "right": db.Box(width - SPACING, -SPACING, width + SPACING, height + SPACING),
        }
        shapes = db.Region(cell.begin_shapes_rec(npc)).merged()
        found = False
        for side, band in bands.items():
            for piece in (shapes & db.Region(band)).each():
                for box in piece.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                    box = box.bbox()
                    distance = box.left if side == "left" else width - box.right
                    lines.append(f"box {name} {side} {distance} {box.bottom} {box.top}")
                    found = True
        edged += found

    print(f"npc_edges: GDS boundary matches the LEF SIZE on {cells - len(unbounded) - len(disagree)} cells, "
          f"{len(unbounded)} have none")
    if disagree:
        print(f"npc_edges: GDS boundary differs from the LEF SIZE on {' '.join(disagree)}")
    with open(out_path, "w") as out:
        out.write("# npc boxes within 0.27 um of a cell's left or right edge, in nm\n")
        out.write("# cell NAME WIDTH HEIGHT\n")
        out.write("# box NAME SIDE DISTANCE_INSIDE_EDGE Y_LOW Y_HIGH\n")
        out.write("\n".join(lines) + "\n")
    print(f"npc_edges: {edged} of {cells} cells have npc within 0.27 um of an edge, written to {out_path}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: npc_edges.py CELLS.gds CELLS.lef TABLE")
    main(*sys.argv[1:])
