# Placed timing repair

source flow/common.tcl
load_checkpoint 7_detail_place
read_flow_constraints
set_dont_use $dont_use
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
report_stage_timing 8_place_repair_before

# Repair slew, load and fanout
repair_design
puts "place_repair: design rules repaired"

# Repair setup at the slow corner
repair_timing -setup -setup_margin $place_setup_margin {*}$setup_repair_options
puts "place_repair: setup repaired"

# Legalize the new and resized cells
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement
estimate_parasitics -placement
report_design_area
report_stage_timing 8_place_repair

save_checkpoint 8_place_repair
