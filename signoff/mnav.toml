include = "signoff/mnav.limits.toml"
design = "design.json"

[files]
synth = "build/mnav/synth/mnav.v"
def = "build/mnav/7_detail_place.def"

[[mode]]
name = "func"
sdc = ["constraints/mnav_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mnav_shift.sdc"]

# The flow's copy of the SRAM LEF, with a gate area on each input pin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/mnav/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns slew limit on address and mask pins, which no cell meets; held to the SDC's 1.5 ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties the scan outputs low"
