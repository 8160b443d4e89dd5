include = ["signoff/mnav.limits.toml", "signoff/mnav_design.toml"]

# The trial revision is laid out from the base revision's netlist in a
# larger outline, at the utilization where the detailed route converged
[vars]
build = "build/mnav"

[files]
synth = "$build/synth/mnav.v"
def = "$build/trial/final.def"
gds = "$build/trial/mnav.gds"
