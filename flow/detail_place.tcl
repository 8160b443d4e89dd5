# Detailed placement

source flow/common.tcl
load_checkpoint 6_scan_stitch
read_flow_constraints
set_dont_use $dont_use

set_placement_padding -masters $tie_cell -left 1 -right 1

# Spare cells, legalized with the rest and then fixed
source flow/spare_cells.tcl

detailed_placement
optimize_mirroring
check_placement
report_design_area

save_checkpoint 7_detail_place
