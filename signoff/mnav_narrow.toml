include = ["signoff/mnav.limits.toml", "signoff/mnav_design.toml"]

# The narrow revision is the base's pre-change layout narrowed (its netlist
# and places), with the same metal-only change. Its logic is held to the
# base's by the project's equivalence of the two changed netlists.
[vars]
build = "build/mnav"

[files]
synth = "$build/synth_change/mnav.v"
def = "$build/narrow/change/final.def"
gds = "$build/narrow/change/mnav.gds"

# The change is made in metal on spare cells, so every cell and fill cell
# of the pre-change narrow layout keeps its place, and the outline and pins
# stay.
[frozen]
start = "$build/narrow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# Outline: the strip along the east edge raises utilization from 40% to 46%
# at the frozen base's height, die 2,338.18 x 1,640.16 um
[[goal]]
figure = "die_area_um2"
max = 3835000

[[goal]]
figure = "die_height_um"
min = 1640.15
max = 1640.17
