# Timing ECO on the routed layout

source flow/common.tcl
source flow/reset_tree.tcl
load_checkpoint 12_final {slow fast}
set ::clock_tree_built 1
read_flow_constraints
set_dont_use $dont_use
set block [ord::get_db_block]

# Violations in a router report
proc drc_violations {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# A second round mends what the first round's new wires broke: a repair
# buffer whose net is routed round a crowded channel can miss its slew limit.
# Setup margin of the sizing with the core reset tree free: a recovery path
# met by 0.085 ns on the repair's estimated wires missed by 0.121 ns once
# they were routed (runs/026)
set eco_sizing_margin 0.2

set spef_dir [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : ""}]
remove_fillers
for {set round 1} {$round <= $eco_max_rounds} {incr round} {
    # Read sign-off's parasitics where a run left them, else extract
    if {$round == 1 && $spef_dir ne "" && [file exists $spef_dir/ss_100C_1v60.spef]} {
        read_spef -corner slow $spef_dir/ss_100C_1v60.spef
        read_spef -corner fast $spef_dir/ff_n40C_1v95.spef
        puts "eco: round $round, parasitics from $spef_dir"
    } else {
        extract_corners
        puts "eco: round $round, parasitics extracted"
    }
    report_stage_timing 13_eco_before_$round

    # Go on past the planned rounds only while a pin is over a slew or load
    # limit, or setup or recovery is missed at the slow corner: a recovery
    # path of the narrow revision that the second round's repair had met on
    # estimated wires missed by 0.12 ns once they were routed (runs/026)
    # A round's new wires are read only at the start of the next: a repair
    # buffer's net of 137 um in the base was routed round the crowded north
    # strip in the last planned round, with 3 mm of wire and 2.2 ns of slew at
    # its load (r102).
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set setup_worst [worst_slack -max -corner slow]
    puts [format "eco: round %d, %d pins over a slew or load limit, worst setup or recovery slack %.3f ns" $round $electrical $setup_worst]
    if {$round > $eco_rounds && $electrical == 0 && $setup_worst >= 0.0} break

    # Note where every cell stands
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    # Repair inside an incremental global route
    # The scan enable tree is freed for this repair alone, because its nets
    # can be routed round crowded channels as well. The margins leave room
    # for the new wires, which are routed only after the repair.
    # test_mode is freed as well: held at 0 it is a constant, whose net the
    # repair skips, and sign-off found its reset bypass selects at 1.513 ns.
    # So is the core reset tree, which is held for the timing repairs
    # (flow/reset_tree.tcl).
    global_route -start_incremental
    keep_scan_enable_tree 0
    reset_tree_hold 0
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    set_case_analysis 0 [get_ports test_mode]
    keep_scan_enable_tree 1
    puts "eco: round $round, core reset tree of [reset_tree_hold 1] nets held"
    repair_timing -setup -setup_margin $eco_setup_margin {*}$setup_repair_options

    # The held core reset tree is out of reach of that repair, and the design
    # rule repair above buffers its nets against crosstalk in each round. So
    # where setup or recovery is missed, at the start of the round or now,
    # the tree is freed for a repair that only sizes cells, aiming a margin
    # further for the wires still to be routed. The narrow revision's
    # recovery paths from the core reset synchronizer, 30 repeaters long,
    # had lost 0.13 ns to one such buffer (runs/026).
    if {$setup_worst < 0.0 || [worst_slack -max -corner slow] < 0.0} {
        reset_tree_hold 0
        repair_timing -setup -setup_margin $eco_sizing_margin \
            -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
        puts [format "eco: round %d, cells sized with the core reset tree free, worst setup or recovery slack %.3f ns, tree of %d nets held again" \
            $round [worst_slack -max -corner slow] [reset_tree_hold 1]]
    }
    repair_timing -hold -hold_margin $eco_hold_margin

    # Legalize the new and resized cells alone
    # Unchanged cells are locked around the legalizer, so that the routed
    # neighbourhood keeps its wires.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters $tie_cell -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Drop the wires of every net on a new, resized or moved cell
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched $net 1
            }
        }
    }
    foreach net [dict keys $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: round $round, [llength $locked] cells held, [dict size $touched] nets to route again"
    global_route -end_incremental

    # Route the touched nets and repair their antennas
    set drc_report $build_dir/reports/eco_drc.rpt
    file mkdir [file dirname $drc_report]
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

    # Route again while violations are left
    # One call ends after a few rounds, with the untouched wires fixed, and
    # left shorts in the crowded corners of the narrow revision's open
    # region. A further call goes on from the wires that the last one left.
    for {set call 2} {$call <= $eco_route_calls && [drc_violations $drc_report] > 0} {incr call} {
        puts "eco: round $round, [drc_violations $drc_report] violations left, routing again"
        detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    }
    puts "eco: round $round, [check_antennas] antenna violations left"
}

filler_placement $fill_cells
global_connect
check_placement
save_checkpoint 13_eco

extract_corners
report_design_area
report_stage_timing 13_eco

# The last round's wires are read only here. A pin that is still over a slew
# or load limit after the last round stops the flow, rather than passing a
# layout that sign-off would fail.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: after the last round, $electrical pins over a slew or load limit"
if {$electrical > 0} {
    error "eco: $electrical pins over a slew or load limit after the last round"
}

# Setup and recovery at the slow corner must be met here too. The ECO's
# timing repair cannot touch the held core reset tree, and a narrow layout
# whose repairs left a recovery miss of 0.47 ns went on to sign-off, which
# found it (runs/026).
set setup_worst [worst_slack -max -corner slow]
puts [format "eco: after the last round, worst setup or recovery slack %.3f ns at ss_100C_1v60" $setup_worst]
if {$setup_worst < 0.0} {
    error [format "eco: setup or recovery misses by %.3f ns at ss_100C_1v60 after the last round" [expr {-$setup_worst}]]
}
