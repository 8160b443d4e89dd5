include = ["signoff/mnav.limits.toml", "signoff/mnav_design.toml"]

# The build tree; a partial run of another tree takes -D build=build/NAME
[vars]
build = "build/mnav"

# The delivered base is the metal-only change of the pre-change layout, and
# is proved equal to the changed RTL's netlist.
[files]
synth = "$build/synth_change/mnav.v"
def = "$build/change/final.def"
gds = "$build/change/mnav.gds"

# The change is made in metal on spare cells, so every cell and fill cell
# of the pre-change layout keeps its place, and the outline and pins stay.
[frozen]
start = "$build/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
