# Narrow revision placement

source flow/common.tcl
load_checkpoint 4_scan_replace
set block [ord::get_db_block]
read_flow_constraints
set_dont_use $dont_use

# Put every cell where the base has it
# The places come from the narrow floorplan, already moved for the new
# outline. Global placement is skipped, so that the base's scan order stays
# as short in the narrow revision as it is in the base.
set places_file $build_dir/base_places.txt
set channel [open $places_file]
set placed 0
set unknown 0
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] ne "place"} continue
    lassign $line - name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr unknown
        continue
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} continue
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr placed
}
close $channel
puts "narrow_place: $placed cells placed from $places_file, $unknown base cells not in the netlist"

# Every cell must have a place
# The narrow netlist is the base's, so a cell without a base place means
# that the netlist and the places file come from different runs.
set unplaced {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$inst getName]
    }
}
if {[llength $unplaced]} {
    error "narrow_place: [llength $unplaced] cells without a base place: [lrange $unplaced 0 4]"
}

estimate_parasitics -placement
report_design_area

save_checkpoint 5_global_place
