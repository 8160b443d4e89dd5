# Idle and full-load standard-cell power

source flow/settings.tcl

proc fail {message} {
    puts "idle_power: FAIL $message"
    exit 1
}

proc need {path what} {
    if {![file isfile $path] || ![file readable $path]} {
        fail "$what '$path' is missing or unreadable"
    }
}

proc setting {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# Inputs
set netlist [setting POWER_NETLIST]
set spef [setting POWER_SPEF]
set def [setting POWER_DEF]
set sdc [setting POWER_SDC]
set windows {idle full}
set activity(idle) [setting POWER_IDLE_ACTIVITY]
set activity(full) [setting POWER_FULL_ACTIVITY]
set result_file [setting POWER_RESULT]
set min_annotated [setting POWER_MIN_ANNOTATED]
set scope idle_power/bench/dut
set typical_lib $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib

# The specification's idle: capture running, correlators and fit at rest, bus quiet
set capture_gate u_echo_capture.u_capture_gate.u_cell
set rest_gates {u_complex_correlator.u_gate.u_cell u_lag_array.u_gate.u_cell u_motion_fit.u_clock_gate.u_cell}
set bus_select ahb_hsel

# Check the inputs
need $netlist netlist
need $sdc SDC
need $typical_lib "typical cell Liberty"
need $sram_lib_kit "typical SRAM Liberty"
foreach window $windows {
    need $activity($window) "$window activity"
}
if {$spef ne ""} {
    need $spef SPEF
} elseif {$def ne ""} {
    need $def DEF
} else {
    fail "no parasitics: give a SPEF, or a DEF to estimate them from placement"
}

# Read the design
puts "idle_power: reading $netlist"
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef_kit
read_liberty $typical_lib
read_liberty $sram_lib_kit
read_verilog $netlist
link_design $design
set instance_count [llength [get_cells *]]
set macro_count [llength [get_cells -filter "ref_name == $sram_master" *]]
puts "idle_power: $instance_count instances, $macro_count SRAM macros"

# Constraints
# The clocks are propagated before any estimate, so that their nets take the
# clock wire model and not the signal one.
read_sdc $sdc
set_propagated_clock [all_clocks]

# Read or estimate the parasitics
if {$spef ne ""} {
    puts "idle_power: parasitics from $spef"
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} else {
    # The netlist stays the reference: the DEF only places its instances.
    puts "idle_power: parasitics estimated from the placement in $def"
    read_def -incremental $def
    set unplaced 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} { incr unplaced }
    }
    if {$unplaced > 0} {
        fail "$unplaced instances of the netlist are not placed in $def"
    }
    source $rc_script
    estimate_parasitics -placement
    set parasitics "estimated from the placement in [file tail $def]"
}

# Count the loads of the core clock port: a built tree leaves a few
set clock_port_loads [llength [get_pins -of_objects [get_nets clk]]]
puts "idle_power: $clock_port_loads loads on the clk port net"

# Index the nets by name without escapes
# The activity file escapes the dots and brackets of flattened names, and the
# netlist escapes brackets only; both agree once every backslash is dropped.
set net_of [dict create]
foreach net [get_nets *] {
    dict set net_of [string map {\\ {}} [get_full_name $net]] $net
}
puts "idle_power: [dict size $net_of] nets"

# Read a window's nets as name {toggles density duty}
proc read_activity {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {\(DURATION\s+(\d+)\)} $text -> duration] || $duration == 0} {
        fail "$path has no duration"
    }
    if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $text -> scale unit]} {
        fail "$path has no time scale"
    }
    set seconds [expr {$scale * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
    # Keep the nets of the design's own scope, not those inside its macros
    set entries {}
    set scopes {}
    foreach line [split $text \n] {
        if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
            lappend scopes $name
        } elseif {[string match "(NET*" $line]} {
            lappend scopes NET
        } elseif {$line eq ")"} {
            set scopes [lrange $scopes 0 end-1]
        } elseif {[join $scopes /] eq "$::scope/NET" && [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)$} $line -> name t0 t1 toggles]} {
            dict set entries [string map {\\ {}} $name] \
                [list $toggles [expr {$toggles / ($duration * $seconds)}] [expr {double($t1) / $duration}]]
        }
    }
    if {[dict size $entries] == 0} {
        fail "$path holds no nets of $::scope"
    }
    return [list [expr {$duration * $seconds}] $entries]
}

# Toggles of the net on a clock gate's output
proc gated_clock_toggles {gate entries} {
    set cell [get_cells -quiet $gate]
    if {[llength $cell] != 1} {
        fail "no clock gate $gate in the netlist"
    }
    set net [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    set key [string map {\\ {}} $net]
    if {![dict exists $entries $key]} {
        fail "no activity for $net, the output of $gate"
    }
    lindex [dict get $entries $key] 0
}

# Check that a window is idle as the specification means it
proc check_idle {entries} {
    if {[gated_clock_toggles $::capture_gate $entries] == 0} {
        fail "the idle window is not idle: the capture clock ($::capture_gate) does not run"
    }
    foreach gate $::rest_gates {
        set toggles [gated_clock_toggles $gate $entries]
        if {$toggles > 0} {
            fail "the idle window is not idle: $gate clocks its unit $toggles times"
        }
    }
    if {![dict exists $entries $::bus_select]} {
        fail "no activity for $::bus_select"
    }
    lassign [dict get $entries $::bus_select] toggles density duty
    if {$toggles > 0 || $duty > 0} {
        fail "the idle window is not idle: $::bus_select is high for [format %.1f [expr {100 * $duty}]]% of it"
    }
    puts "idle_power: idle window is idle: capture clock running, [llength $::rest_gates] unit clocks stopped, $::bus_select low"
}

# Count annotated pins from the tool's own summary
proc annotated_share {report} {
    report_activity_annotation > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set annotated 0
    set unannotated 0
    foreach {match origin count} [regexp -all -inline -line {^(vcd|saif|input)\s+(\d+)} $text] {
        incr annotated $count
    }
    regexp -line {^unannotated\s+(\d+)} $text -> unannotated
    list $annotated [expr {$annotated + $unannotated}]
}

set results {}
foreach window $windows {
    puts "idle_power: annotating the $window window from $activity($window)"
    lassign [read_activity $activity($window)] seconds entries

    if {$window eq "idle"} {
        check_idle $entries
    }

    # Annotate the ports, then every instance pin on each net
    # A zero-delay simulation gives all pins of a net the same activity.
    read_saif -scope $scope $activity($window)
    set missing 0
    set clock_density 0.0
    dict for {name entry} $entries {
        lassign $entry toggles density duty
        if {![dict exists $net_of $name]} {
            incr missing
            continue
        }
        set pins [get_pins -quiet -of_objects [dict get $net_of $name]]
        foreach pin $pins {
            sta::set_power_pin_activity $pin $density $duty
        }
        if {$name eq "clk"} { set clock_density $density }
    }
    lassign [annotated_share [file rootname $result_file].$window.annotation] annotated pins
    set share [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
    puts [format "idle_power: %s window %.3f us, %d of %d nets found, %d of %d pins annotated (%.2f%%)" \
        $window [expr {$seconds * 1e6}] [expr {[dict size $entries] - $missing}] [dict size $entries] $annotated $pins $share]
    if {$share < $min_annotated} {
        fail [format "the %s activity annotates %.2f%% of the pins, under %s%%" $window $share $min_annotated]
    }

    # Check that the simulated clock ran at the SDC's period
    set period [get_property [get_clocks clk] period]
    if {$clock_density == 0.0} {
        fail "the $window window has no activity on clk"
    }
    set simulated [expr {2.0 / $clock_density * 1e9}]
    if {abs($simulated - $period) > 0.01 * $period} {
        fail [format "clk ran at %.3f ns in the %s window, the SDC has %.3f ns" $simulated $window $period]
    }

    # Power by group, in mW
    # Each group gives internal, switching, leakage and total power.
    set groups [sta::design_power [sta::cmd_scene]]
    lassign [lmap index {3 7 11 15 19 23} {lindex $groups $index}] total sequential combinational clock macro pad
    set cells [expr {($total - $macro - $pad) * 1e3}]
    set clock_mw [expr {$clock * 1e3}]
    puts [format "idle_power: %s standard cells %.3f mW, clock tree %.3f mW (%.1f%%), sequential %.3f mW, combinational %.3f mW, SRAM macros left out %.3f mW" \
        $window $cells $clock_mw [expr {$cells > 0 ? 100.0 * $clock_mw / $cells : 0.0}] \
        [expr {$sequential * 1e3}] [expr {$combinational * 1e3}] [expr {$macro * 1e3}]]
    lappend results "$window cells_mw $cells clock_mw $clock_mw annotated_pct $share window_us [expr {$seconds * 1e6}]"

    # Break the window down by unit and clock subtree, when asked
    if {[setting POWER_BREAKDOWN] ne ""} {
        source [file join [file dirname [info script]] idle_power_breakdown.tcl]
        write_breakdown [file rootname $result_file].$window.breakdown $window
    }
}

# Result for the driver
set channel [open $result_file w]
puts $channel "parasitics $parasitics"
puts $channel "clock_port_loads $clock_port_loads"
foreach line $results {
    puts $channel $line
}
close $channel
puts "idle_power: wrote $result_file"
