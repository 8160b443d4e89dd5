# Global route

source flow/common.tcl
load_checkpoint 9_cts {slow fast}
set ::clock_tree_built 1
read_flow_constraints
set_dont_use $dont_use

# Cut capacity on the lower layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route, failing on overflow over the budget unless a congested route is
# asked for
# Every set of layer adjustments tried left overflow on layouts that the
# detailed router then closed (runs/012), so the gate is the total overflow
# of the congestion report at the flow's adjustments.
proc report_overflow {report} {
    set overflow 0
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {congestion:(\d+)} $line -> count]} {
            incr overflow $count
        }
    }
    close $channel
    return $overflow
}

set congestion_report $build_dir/reports/congestion.rpt
file mkdir [file dirname $congestion_report]
file delete -force $congestion_report
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $congestion_report -verbose -allow_congestion
if {![file exists $congestion_report]} {
    error "global_route: no congestion report in $congestion_report"
}
set overflow [report_overflow $congestion_report]
puts "global_route: overflow $overflow tracks, budget $overflow_budget"
if {$overflow > $overflow_budget} {
    if {!$route_congested} {
        error "global_route: overflow of $overflow tracks is over the budget of $overflow_budget"
    }
    puts "global_route: congested route kept on request"
}

estimate_parasitics -global_routing
report_stage_timing 10_global_route_before

# Repair timing on the global routes
# Repairs run inside an incremental session, so that only the nets they
# touch are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $grt_setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $grt_hold_margin
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
puts "global_route: repairs routed again"

# Repair antennas on the global routes
repair_antennas $diode_cell -ratio_margin $antenna_margin
puts "global_route: [check_antennas] antenna violations left"

estimate_parasitics -global_routing
report_design_area
report_stage_timing 10_global_route

save_checkpoint 10_global_route
