# GDS merge

import pya

def_file = DEF
out_file = OUT
lef_files = LEFS.split()
gds_files = GDS_FILES.split()

# Read the DEF with the kit's layer map, and the LEF views from their own
# paths, since the technology file would look for them beside the DEF.
technology = pya.Technology()
technology.load(LYT)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Replace the LEF views of the cells with their layouts
drawn = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in drawn:
        cell.clear()
for path in gds_files:
    layout.read(path)
    print(f"gds: merged {path}")

# Drop the library cells that the design doesn't use
used = set(top.called_cells()) | {top.cell_index()}
unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
layout.delete_cells(unused)
print(f"gds: {len(unused)} unused library cells dropped")

# Report the cells that got no layout
missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA")]
if missing:
    raise SystemExit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# Copy the top's pin shapes from datatype 16 to 20
# The reader puts pins on the pin purpose alone; the drawn purpose makes
# the wires of the level above join them.
for layer in (68, 69, 70, 71, 72):
    pins = layout.find_layer(layer, 16)
    if pins is None:
        continue
    top.shapes(layout.layer(layer, 20)).insert(top.shapes(pins))

layout.write(out_file)
print(f"gds: wrote {out_file}")
