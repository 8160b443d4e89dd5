# Beitbridge-MNAV flow settings

set design mnav
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build/$design"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : $build_root}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/make_tracks.tcl
set site unithd

# SRAM views
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_lef_kit $sram_dir/lef/$sram_master.lef
set sram_lib_kit $sram_dir/lib/${sram_master}_TT_1p8V_25C.lib
set views_dir $build_root/views
set sram_lef $views_dir/$sram_master.lef
set sram_lib $views_dir/${sram_master}_TT_1p8V_25C.lib
set sram_name_pattern {s(?:et\[)?(\d)\]?[._](?:g_)?b(?:ank\[)?(\d)}

# Cells kept out of the design
set dont_use {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__dlx*
    sky130_fd_sc_hd__dlr*
}

# Synthesis
# Scan and enable flops are kept out, so that every register maps to a plain
# flop whose scan twin the replacement after the floorplan knows. The full
# and half adder cells take about 1 ns at the slow corner and were kept out
# after they set the worst placed paths in the lag lanes (2.5 ns short, 1.4
# without them).
set synth_dont_use [concat $dont_use {
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__fa_*
    sky130_fd_sc_hd__ha_*
}]
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_2
set tie_cell sky130_fd_sc_hd__conb_1
set synth_netlist $build_root/synth/$design.v
set sdc_func constraints/mnav_func.sdc
set sdc_shift constraints/mnav_shift.sdc

# Floorplan: outline
# The outline frozen with the RTL, 2,428.1 x 1,618.7 um at 40%, does not
# route (runs/014). The base is laid out in the smallest outline at 1.5:1 in
# which both revisions route clean.
set core_width 2565.7
set core_height 1710.1
set core_margin 10.0
set utilization_base 40.0
set utilization_narrow 46.0

# Floorplan: macro field
set sram_width 683.1
set sram_height 416.54
set west_channel 41.8
# The open region lies between the second and third columns, so that every
# row's read data crosses at most one column to reach it. The third column
# stands east_channel from the core's east edge, which the result pins face.
set column_gap 50.0
set open_column 2
set east_channel 30.0
# The inner channels give height to the north strip, which carried four times
# their overflow at the frozen outline.
set south_channel 37.9
set coarse_channel 117.0
set fine_channel 120.0
set macro_top_grid 6.9
set macro_top_offset 0.8
set macro_halo 4.0
set channel_mouth 30.0
# Banks 1 and 2 are mirrored so that all three coarse read ports (port 1, on
# the macro's top edge) face the two inner channels, which open into the open
# region where the lag lanes sit. With bank 2 upright its coarse port faced
# north and drew the lanes into the north-west.
set bank_orient {R0 MX MX}
set tap_free_edge 14.0

# Floorplan: pins
set pin_layer_vertical met2
set pin_layer_horizontal met3
set north_south_keepout 0.15
set west_pin_pitch 5.44
set east_pin_pitch 5.44
# The AHB pins sit over the north-east, beside the register file, but west
# of the narrow revision's keep-out.
set north_pin_span {1500.0 1950.0}
set south_pin_span {150.0 1850.0}

# Power grid
set power_net vccd1
set ground_net vssd1
set rail_width 0.48
set strap_met4_width 1.6
set strap_met4_pitch 27.14
set strap_met5_width 1.6
set strap_met5_pitch 27.2

# Placement
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set place_density 0.50
# The channels between the macro rows take the read network at about 15%
# cell density, under a cap that keeps the compute units out of them but for
# their ends at the open region.
set channel_density 25
set channel_open 150.0
# The column gap and the west and east channels carry every vertical wire
# between the macro rows outside the open region, so cells are kept out of
# them.
set gap_density 10
set north_density 100
# The base keeps the part of the open region that the narrow revision gives
# up nearly free of cells during global placement.
set strip_density 10
# Spare cells
# Islands of these cells, by count, are fixed after global placement so that
# a late change can be made in metal. Every point of the open region, the
# north strip and the inner channels' mouths lies within the region's reach
# of an island's centre. With every reach at 250 um a metal-only change of
# 80 cells missed setup by 5 ns on the wires between islands (r132). The
# north strip keeps 250 um, because at 175 um its third island east of the
# open region sat in the register file's congestion, and the timing ECO
# left a net there routed round it at 1.9 ns of slew (r133). One island
# stands at the read data's output buffers with a term and a driver for
# eight bits more: an island 700 um away cost 5 ns at ahb_hrdata[9] (r132),
# and one island there with the common mix alone left 1.8 ns (r138).
set spare_mix {
    sdfrtp_2 3 nand2_1 4 nor2_1 3 a21oi_1 2 o21ai_1 2 mux2_1 2 xor2_1 2
    inv_1 3 buf_2 2 clkbuf_2 1 clkinv_2 1
}
set spare_bus_mix {a21oi_1 8 inv_2 8}
set spare_reach {open_region 250.0 north_strip 250.0 mouth 175.0}
set spare_tie_loads 16

set signal_layers met1-met4
set clock_layers met3-met4

# Scan
set scan_chains 8
set max_fanout 24
set sync_first_stage_pattern {*stage1*}
set buffer_pattern {__(clk)?buf_|__bufbuf_|__dlygate|__dlymetal|__clkdlybuf}
set inverter_pattern {__(clk)?inv_|__bufinv_|__clkinvlp_}

# The SDC times each scan port against its chain's clock, so the split of the
# chains between the clocks is read from there.
set sdc_channel [open $sdc_func]
regexp {set fabric_scan_chains (\d+)} [read $sdc_channel] -> fabric_scan_chains
close $sdc_channel

# Parasitics and clocks that each stage is timed with
set stage_timing {
    7_detail_place {placement ideal}
    8_place_repair {placement ideal}
    9_cts {placement propagated}
    10_global_route {global_routing propagated}
    11_detail_route {extraction propagated}
    12_final {extraction propagated}
    13_eco {extraction propagated}
}

# Placement repair
set place_setup_margin 0.0

# Clock tree
# The unit gates and the per-macro port 0 gates are the RTL's own, each an
# sdlclkp named u_cell inside its wrapper.
set unit_gate_pattern {u_*.u_cell}
set unit_gate_columns 3
set hub_register_columns 4
set inner_gate_cell sky130_fd_sc_hd__sdlclkp_4
# The builder pads the clk trunk, which runs in every cycle, up to the read
# network's branch. Padding with clkbuf_2 takes a fifth to a quarter off the
# trunk's idle power against clkbuf_4.
set cts_buffers {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_max_skew 0.25
# Sign-off holds register clock pins to 150 ps at the typical corner, and the
# tree is built at the slow corner, whose edges are slower. At 0.2 ns the
# words behind the stronger inner gates reached 168 ps at the typical corner.
set cts_max_sink_slew 0.17
set cts_small_clock_buffer sky130_fd_sc_hd__clkbuf_2
set cts_small_clock_sinks 10
set cts_setup_margin 0.05
set cts_hold_margin 0.1

# Global route
# A route whose global route overflows its budget is finished only on request
# (ROUTE_CONGESTED=1), so that the layout can be timed and checked. It is a
# record of the misses and is never signed off.
set route_congested [expr {[info exists ::env(ROUTE_CONGESTED)] ? $::env(ROUTE_CONGESTED) : 0}]
set congested_route_rounds 12
# The detailed router closed every layout whose global route left at most
# 41,495 tracks of overflow at these adjustments, and none with 57,644 or more.
set overflow_budget 45000
# Capacity is cut on the lower layers, where pin access crowds, and only in
# the global route step, because the placer reads the same adjustments and
# spreads cells by them.
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set congestion_iterations 100
set grt_setup_margin 0.0
set grt_hold_margin 0.05
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30

# Detailed route and finish
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set npc_edge_table $views_dir/npc_edges.txt
# Routed layouts are extracted with the kit's rules for each corner and the
# cut resistances of its nominal technology LEF, as sign-off extracts them.
# The platform's single rule file read up to 0.3 ns less setup slack than
# sign-off on long detoured nets.
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules_slow $rcx_dir/rules.openrcx.sky130A.max.calibre
set rc_rules_fast $rcx_dir/rules.openrcx.sky130A.min.calibre
set cut_resistance_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# ECO
set eco_setup_margin 0.0
set eco_hold_margin 0.02
set eco_rounds 2
set eco_max_rounds 4
set eco_route_calls 4
# Slew is repaired to 20% under its limit: with 10% a buffer input that
# the flow read under 1.35 ns read 1.512 ns at sign-off (r139).
set eco_slew_margin 20
set eco_cap_margin 10

# Narrow revision
# The strip taken off the east edge is sized so that the free area shrinks by
# the ratio of the two utilizations, which keeps the same cells at 46%.
set macro_area [expr {9 * $sram_width * $sram_height}]
set free_area_base [expr {$core_width * $core_height - $macro_area}]
set narrow_strip [expr {$free_area_base * (1.0 - $utilization_base / $utilization_narrow) / $core_height}]
set base_core_width $core_width
set narrow_core_width [expr {$core_width - $narrow_strip}]
if {$revision eq "narrow"} {
    set core_width $narrow_core_width
}

# Setup repair in the narrow revision sizes and buffers only, because
# sign-off holds its logic to the base's. Without pin swaps the router's
# setup repair also rebuilds no cones of logic. It keeps the base's buffers
# as well, because taking them out left two input ports (ahb_haddr[2],
# echo_tdata[4]), whose only buffer in the base is a hold buffer, with no
# buffer at all.
set setup_repair_options [expr {$revision eq "narrow" ? {-skip_pin_swap -skip_buffer_removal} : {}}]
