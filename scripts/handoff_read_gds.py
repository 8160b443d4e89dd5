# GDS read-back

import re
import sys

import pya

failures = 0


def verdict(name, ok, detail):
    global failures
    print(f"handoff read {name:<12} {'pass' if ok else 'FAIL'}  {detail}")
    if not ok:
        failures += 1


# Outline and pins of the abstract
abstract = open(LEF).read()
size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", abstract, re.M)
pins = set(re.findall(r"^  PIN (\S+)$", abstract, re.M))

layout = pya.Layout()
layout.read(GDS)
tops = layout.top_cells()
verdict("top_cell", len(tops) == 1 and tops[0].name == "mnav", f"top cells {[cell.name for cell in tops]}")
top = tops[0]

# Check the outline against the abstract
box = top.bbox()
width, height = box.width() * layout.dbu, box.height() * layout.dbu
expected = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)
verdict("outline", box.left == 0 and box.bottom == 0 and abs(width - expected[0]) < 0.001
        and abs(height - expected[1]) < 0.001, f"{width:.2f} x {height:.2f} um, abstract {expected[0]} x {expected[1]} um")

# Check that every cell below the top has a layout
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty()]
verdict("cells", not empty, f"{layout.cells() - 1} cells below the top, {len(empty)} empty {sorted(empty)[:5]}")

# Check that every pin of the abstract has a label on a pin shape
labelled = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    pin_layer = layout.find_layer(info.layer, 16)
    if pin_layer is None:
        continue
    pin_shapes = pya.Region(top.begin_shapes_rec(pin_layer))
    for shape in top.shapes(index).each(pya.Shapes.STexts):
        point = shape.text.trans.disp
        if pin_shapes.interacting(pya.Region(pya.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))).count():
            labelled.add(shape.text_string)
missing = sorted(pins - labelled)
verdict("pin_labels", pins and not missing, f"{len(labelled)} labels on pin shapes for {len(pins)} pins; missing {missing[:5]}")

if failures:
    print(f"handoff read: {failures} checks failed")
    sys.exit(1)
