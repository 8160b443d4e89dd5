# Power grid

source flow/common.tcl
load_checkpoint 2_floorplan

# Supply nets
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# Core grid
# The met5 straps are the block's supply pins, since the top owns the rest
# of met5. The met4 straps fall only where no macro stands, in the channels
# and the compute region.
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_met4_width -pitch $strap_met4_pitch \
    -offset [expr {$strap_met4_pitch / 2.0}]
add_pdn_stripe -grid core -layer met5 -width $strap_met5_width -pitch $strap_met5_pitch \
    -offset [expr {$strap_met5_pitch / 2.0}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid
# Each macro's met4 ring meets the met5 straps that cross it.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Check both nets
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
    puts "pdn: $net connected"
}

save_checkpoint 3_pdn
