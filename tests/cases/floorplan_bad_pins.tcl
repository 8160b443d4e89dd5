# Floorplan faults for the check's own test

# Move irq to x = 2150 um, legal at the base width but inside the narrow
# revision's north keep-out
set die_top [microns [[[ord::get_db_block] getDieArea] yMax]]
place_pin -pin_name irq -layer met2 -location [list 2150.0 $die_top] -force_to_die_boundary

# Turn the bank 0 row's first SRAM so that its coarse port faces south
foreach inst [srams] {
    if {[sram_slot $inst] eq {0 0}} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
    }
}
