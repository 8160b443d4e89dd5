# Constraints of one mode, resolved on the routed layout

source flow/settings.tcl
set mode $::env(MODE)
set corners $::env(HANDOFF_CORNERS)
set parasitics_dir $::env(HANDOFF_PARASITICS)

# Load every sign-off corner with its parasitics
# The port budgets count from the mean clock arrival, and the register that
# stands for it is chosen nearest the mean at every corner loaded.
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $lib_dir/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $sram_lib
}
read_db $build_dir/$::env(HANDOFF_STAGE).odb
foreach corner $corners {
    read_spef -corner $corner $parasitics_dir/$corner.spef
}

# Resolve the mode's constraints on the layout
set ::clock_tree_built 1
read_sdc [set sdc_$mode]
set written $::env(HANDOFF_DIR)/mnav_$mode.sdc
write_sdc $written.corners

# Free the port drivers from the first corner's library
# The writer names the library of the first corner loaded, so that the file
# would not read at the other corners. Without the name, the driver is taken
# from whichever corner's library is loaded.
set source [open $written.corners]
set target [open $written w]
set freed 0
foreach line [split [string trimright [read $source] \n] \n] {
    if {[string match set_driving_cell* $line]} {
        incr freed [regsub { -library \S+} $line {} line]
    }
    puts $target $line
}
close $source
close $target
file delete $written.corners
puts "handoff: $mode constraints written for [join $corners {, }], $freed port drivers freed"
