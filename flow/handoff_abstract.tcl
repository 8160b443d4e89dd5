# Abstract and netlists of the routed layout

source flow/settings.tcl
set handoff_dir $::env(HANDOFF_DIR)

# Read the finished layout
read_db $build_dir/$::env(HANDOFF_STAGE).odb
puts "handoff: read $build_dir/$::env(HANDOFF_STAGE).odb"

# Write the abstract with every occupied layer blocked
write_abstract_lef -bloat_occupied_layers $handoff_dir/mnav.lef.whole

# Drop the blockage on met5
# The whole-layer blockage covers met5 too, because the grid straps lie
# there, but the top owns the rest of met5. The straps stay in the abstract
# as the vccd1 and vssd1 pins, so the top's router keeps clear of them.
set grid_layer met5
set source [open $handoff_dir/mnav.lef.whole]
set target [open $handoff_dir/mnav.lef w]
set in_obstruction 0
set skipping 0
set dropped 0
foreach line [split [string trimright [read $source] \n] \n] {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
        set in_obstruction 0
        set skipping 0
    } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
        set skipping [expr {[lindex $words 1] eq $grid_layer}]
    }
    if {$skipping} {
        incr dropped
        continue
    }
    puts $target $line
}
close $source
close $target
file delete $handoff_dir/mnav.lef.whole
puts "handoff: abstract written, $dropped lines of $grid_layer blockage dropped"

# Write the netlists
# Fill and tap cells have no logic and no Liberty view, so they are left
# out of the plain netlist. The netlist with supply pins keeps them for LVS.
set physical_only_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only_cells $handoff_dir/mnav.v
write_verilog -include_pwr_gnd $handoff_dir/mnav.pg.v
puts "handoff: netlists written"
