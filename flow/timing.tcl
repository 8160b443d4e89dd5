# Timing of one mode at one stage

source flow/common.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
lassign [dict get $stage_timing $stage] parasitics clocks

# Both corners once the tree stands, since hold is judged at the fast one
if {$clocks eq "propagated"} {
    load_checkpoint $stage {slow fast}
    set ::clock_tree_built 1
} else {
    load_checkpoint $stage
}
read_sdc [set sdc_$mode]
source $rc_script
switch $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extraction { extract_corners }
}
puts "timing: $stage $mode, $parasitics parasitics, $clocks clocks"

report_stage_timing $stage/$mode
report_tns >> $build_dir/reports/$stage/$mode.rpt
report_wns >> $build_dir/reports/$stage/$mode.rpt
