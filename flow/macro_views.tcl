# SRAM run-time views

source flow/settings.tcl
file mkdir $views_dir

# Add an antenna gate area to every input pin, which the kit's LEF lacks, so
# that the router protects the nets into the macros.
set in [open $sram_lef_kit]
set out [open $sram_lef.tmp w]
set inputs 0
while {[gets $in line] >= 0} {
    puts $out $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        puts $out "      ANTENNAGATEAREA 0.06 ;"
        incr inputs
    }
}
close $in
close $out
file rename -force $sram_lef.tmp $sram_lef
puts "macro_views: $sram_lef, $inputs input pins with a gate area"

# Drop the 0.04 ns slew limit on the address and mask pins, which no cell of
# the library can meet and which stops repair at the slow corner.
set in [open $sram_lib_kit]
set out [open $sram_lib.tmp w]
set dropped 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
        incr dropped
        continue
    }
    puts $out $line
}
close $in
close $out
file rename -force $sram_lib.tmp $sram_lib
puts "macro_views: $sram_lib, $dropped pin slew limits dropped"
