# Global placement

source flow/common.tcl
load_checkpoint 4_scan_replace
set block [ord::get_db_block]
read_flow_constraints
set_dont_use $dont_use

# Keep a site free beside tie cells, which break npc.2 where they abut some
# cells.
set_placement_padding -masters $tie_cell -left 1 -right 1

# Cap the density of the horizontal channels during global placement only.
# Taps lie under the caps, which the legalizer's check would refuse, and the
# read network needs no cap once it is placed.
set field_ux 0
set row_bottoms {}
foreach inst [srams] {
    set box [$inst getBBox]
    set field_ux [expr {max($field_ux, [microns [$box xMax]])}]
    lappend row_bottoms [microns [$box yMin]]
}
set core [$block getCoreArea]
set channel_bottom [microns [$core yMin]]
set caps {}
foreach row_bottom [lsort -real -unique $row_bottoms] {
    lappend caps [create_blockage -region [list [microns [$core xMin]] $channel_bottom \
        [expr {$field_ux - $channel_open}] $row_bottom] -max_density $channel_density]
    set channel_bottom [expr {$row_bottom + $sram_height}]
}

global_placement -timing_driven -density $place_density
foreach cap $caps {
    odb::dbBlockage_destroy $cap
}
estimate_parasitics -placement
report_design_area

save_checkpoint 5_global_place
