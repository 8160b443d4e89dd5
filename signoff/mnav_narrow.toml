include = ["signoff/mnav.limits.toml", "signoff/mnav_design.toml"]

# The narrow revision is laid out from the base revision's netlist
[vars]
build = "build/mnav"

[files]
synth = "$build/synth/mnav.v"
def = "$build/narrow/final.def"
gds = "$build/narrow/mnav.gds"
