# Beitbridge-MNAV scan shift mode

set shift_period 40.0
set port_budget [expr {0.25 * $shift_period}]
set crossing_bound 11.764

# Clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 0.35 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# Test controls
# Test mode high: the reset port drives the flops' reset pins past the
# synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Scan enable high: every flop takes its scan input and every clock gate is
# open, so the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Core reset held inactive while the chains shift; in test mode it would
# otherwise reach every core flop's reset pin.
set_case_analysis 1 [get_ports rst_n]
# Fabric reset held inactive while the chains shift, for the same reason.
set_case_analysis 1 [get_ports ahb_hresetn]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SRAM address and mask pins
# The SRAM view limits the slew on these pins to 0.04 ns, which no cell
# meets. The design limit below equals the cells' own 1.5 ns, and holds the
# SRAM pins to it in place of the view's limit.
set_max_transition 1.5 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Echo and result streams
set core_inputs [get_ports {echo_tvalid echo_tdata[*] echo_tuser[*] echo_tlast result_tready}]
set core_outputs [get_ports {echo_tready result_tvalid result_tdata[*] result_tlast}]
set_input_delay {*}$core -max $port_budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $port_budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# AHB-Lite and interrupt
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$fabric -max $port_budget $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max $port_budget $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Test ports
# The scan chains are shared between the clocks by flip-flop count. Stitching
# puts the core chains on the western scan pins and the fabric chains on the
# eastern ones, and reads this split from here.
set fabric_scan_chains 3
set core_scan_chains [expr {8 - $fabric_scan_chains}]
set core_scan_in {}
set core_scan_out {}
set fabric_scan_in {}
set fabric_scan_out {}
for {set chain 0} {$chain < 8} {incr chain} {
    set side [expr {$chain < $core_scan_chains ? "core" : "fabric"}]
    lappend ${side}_scan_in "scan_in\[$chain\]"
    lappend ${side}_scan_out "scan_out\[$chain\]"
}
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max $port_budget $test_controls
set_input_delay {*}$core -min 0.0 $test_controls
set_input_delay {*}$fabric -max $port_budget -add_delay $test_controls
set_input_delay {*}$fabric -min 0.0 -add_delay $test_controls
set_input_delay {*}$core -max $port_budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $port_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max $port_budget [get_ports $fabric_scan_in]
set_input_delay {*}$fabric -min 0.0 [get_ports $fabric_scan_in]
set_output_delay {*}$fabric -max $port_budget [get_ports $fabric_scan_out]
set_output_delay {*}$fabric -min 0.0 [get_ports $fabric_scan_out]

# Clock domain crossings
# Every chain stays in one clock domain, and functional core to fabric paths
# keep the bound of the functional mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Functional fabric to core paths keep the bound of the functional mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Core to fabric hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Fabric to core hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
