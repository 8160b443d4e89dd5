include = ["signoff/mnav.limits.toml", "signoff/mnav_design.toml"]

# The trial revision is laid out from the base revision's netlist in the
# smallest larger outline found whose route meets timing
[vars]
build = "build/mnav"

[files]
synth = "$build/synth/mnav.v"
def = "$build/trial/final.def"
gds = "$build/trial/mnav.gds"
