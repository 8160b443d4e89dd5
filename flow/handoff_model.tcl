# Timing model of one corner

source flow/settings.tcl
set corner $::env(CORNER)

# Load the corner's Liberty, the layout and its parasitics
read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_db $build_dir/$::env(HANDOFF_STAGE).odb
read_spef $::env(HANDOFF_PARASITICS)/$corner.spef

# Read the functional constraints without the port drivers
# The model would otherwise add a driver's delay to every arc from an input.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
puts [format "handoff: %s setup slack %.3f ns, hold slack %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

# Write the model
write_timing_model -library_name mnav_$corner $::env(HANDOFF_DIR)/mnav_$corner.lib
puts "handoff: $corner model written"
