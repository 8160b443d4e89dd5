include = ["signoff/mnav.limits.toml", "signoff/mnav_design.toml"]

# The narrow revision is an ECO of the frozen base: its netlist is the base's
# synthesized netlist, and its layout starts from the base's routed layout
[vars]
build = "build/mnav"

[files]
synth = "$build/synth/mnav.v"
def = "$build/narrow/final.def"
gds = "$build/narrow/mnav.gds"

# The base's routed layout is read as the DEF that the router writes beside
# its database, since sign-off can't read the router's database format.
[frozen]
start = "$build/final.def"
keep = ["logic", "pin_order", "pins"]
except = ["result_*"]
reason = "the east pins (the result stream) move in with the east edge, in the base's order and at the base's y positions"

# Outline: the strip along the east edge raises utilization from 40% to 46%
# at the frozen base's height, die 2,338.18 x 1,640.16 um
[[goal]]
figure = "die_area_um2"
max = 3835000

[[goal]]
figure = "die_height_um"
min = 1640.15
max = 1640.17
