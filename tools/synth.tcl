# Synthesis of mnav

# Words: output folder, then the RTL files
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
source flow/settings.tcl
file mkdir $out_dir
set_thread_count $threads

# Libraries
# The slow corner comes first because the first library sets the units, and
# the SRAM's run-time view comes last.
read_liberty $slow_lib
read_liberty $sram_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set_dont_use $synth_dont_use

# Registers keep their names and count
# Constant, equal and complementary registers stay, because the sign-off RTL
# check pairs registers by name and can't follow merges.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Clock gates for register enables
set_clock_gating -cells $clock_gate_cell
set_tie_cells -high [list $tie_cell HI] -low [list $tie_cell LO] -per_port

# Design
read_rtl -top $design -include rtl {*}$rtl_files
link_design $design
read_sdc -read_dir /opt/signoff $sdc_func

# Build
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/$design.v
write_register_record $out_dir/registers.tsv

# Reports
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_results > $out_dir/results.rpt
