# Finishing fixes

source flow/common.tcl
source flow/reset_tree.tcl
load_checkpoint 13_eco {slow fast}
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]

# Read the violating pins from the report
# The router's own check joins a macro's met4 pin to the rest of its net, so
# it passes wires that the open tool, like sign-off, finds over the side-area
# ratio with no diffusion beside the pin.
set report [open $build_dir/reports/antenna_open.rpt]
set pins {}
set net ""
set pin ""
foreach line [split [read $report] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
        set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [string match *VIOLATED* $line]} {
        dict set pins $pin $net
    }
}
close $report
puts "finish: [dict size $pins] pins over a ratio"

# Drive each pin from a buffer of its own beside it
# A diode beside a macro pin was not always joined to the pin's met4 wire in
# the open tool's reading. A buffer's output diffusion is, because the pin
# then hangs on the buffer's net alone.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set antenna_buffer_cell sky130_fd_sc_hd__buf_2
set reroute [dict create]
# The scan enable tree is held, and a pin on it can break a ratio too (a
# repair buffer's input in the ECO's layout of the base); it is freed for the
# insertion and held again with its new buffers.
keep_scan_enable_tree 0
reset_tree_hold 0
dict for {pin net_name} $pins {
    set separator [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$separator + 1}] end]]
    set box [$iterm getBBox]
    set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set buffer [insert_buffer -buffer_cell $antenna_buffer_cell -load_pins [list $pin] -location $location \
        -buffer_name antenna_pin_buffer -net_name antenna_pin_net]
    dict set reroute $net_name 1
    dict set reroute [[$iterm getNet] getName] 1
}
keep_scan_enable_tree 1
reset_tree_hold 1

# Part abutting cells whose npc shapes break npc.2
# The LEF views carry no npc, so the placer abuts cells whose shapes stand
# under 0.27 um apart across the shared edge. Each such pair gets a free site
# between its cells, on the side of the one that can move.
set npc_edges [read_npc_edges $npc_edge_table]
set npc_found [npc_pairs $block $npc_edges]
report_npc_pairs finish $npc_found
set padding [dict create]
foreach pair $npc_found {
    lassign $pair left right
    if {[$right getPlacementStatus] eq "PLACED"} {
        dict set padding $right left 1
    } else {
        dict set padding $left right 1
    }
}
set parted [dict keys $padding]
dict for {inst sides} $padding {
    set_placement_padding -instances [sta::find_instance [$inst getName]] \
        -left [dict exists $sides left] -right [dict exists $sides right]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set reroute [$net getName] 1
        }
    }
}
puts "finish: [llength $parted] cells parted from a neighbour for npc spacing"

# Legalize the new and parted cells alone
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $parted} continue
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Check that legalization left no pair
set npc_left [npc_pairs $block $npc_edges]
if {[llength $npc_left]} {
    report_npc_pairs finish $npc_left
    error "finish: [llength $npc_left] abutting pairs still break npc spacing after legalization"
}

# Route their nets again
foreach net_name [dict keys $reroute] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set drc_report $build_dir/reports/finish_drc.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

filler_placement $fill_cells
global_connect
check_placement
save_checkpoint 14_finish

extract_corners
report_design_area
report_stage_timing 14_finish
