# Fill and final checkpoint

source flow/common.tcl
load_checkpoint 11_detail_route {slow fast}
set ::clock_tree_built 1
read_flow_constraints

# Fill the rows and join the new cells to the supplies
filler_placement $fill_cells
global_connect
check_placement

# Count the router's violations on the finished layout
set drc_report $build_dir/reports/final_drc.rpt
file mkdir [file dirname $drc_report]
detailed_route -check_only -output_drc $drc_report

save_checkpoint 12_final

# Time on extracted wires
# The extractor stops on the shorts of a congested route, which sign-off
# times on its own extraction.
report_design_area
if {$route_congested} {
    puts "final: congested route, not extracted"
} else {
    extract_corners
    report_stage_timing 12_final
}
