include = ["signoff/mnav.limits.toml", "signoff/mnav_design.toml"]

# The build tree; a partial run of another tree takes -D build=build/NAME
[vars]
build = "build/mnav"

[files]
synth = "$build/synth/mnav.v"
def = "$build/final.def"
gds = "$build/mnav.gds"
