# Global placement

source flow/common.tcl
load_checkpoint 4_scan_replace
read_flow_constraints
set_dont_use $dont_use

# Keep a site free beside tie cells, which break npc.2 where they abut some
# cells.
set_placement_padding -masters $tie_cell -left 1 -right 1

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_design_area

save_checkpoint 5_global_place
