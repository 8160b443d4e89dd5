# Detailed route

source flow/common.tcl
load_checkpoint 10_global_route {slow fast}
set ::clock_tree_built 1
read_flow_constraints

# Route the signal layers
set drc_report $build_dir/reports/route_drc.rpt
file mkdir [file dirname $drc_report]
lassign [split $signal_layers -] bottom_layer top_layer
# A congested route stops after a fixed number of rounds, with its violations.
set round_limit [expr {$route_congested ? [list -droute_end_iter $congested_route_rounds] : {}}]
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1 {*}$round_limit
puts "detail_route: [check_antennas] antenna violations left"

save_checkpoint 11_detail_route
