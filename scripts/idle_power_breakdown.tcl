# Power breakdown of one window

# Instance names without escapes
proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}

# Unit of a name: its first hierarchy level, if it has one
proc unit_of_name {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    return ""
}

# Add to an entry of an array in the caller
proc accumulate {array_name key value} {
    upvar 1 $array_name values
    if {![info exists values($key)]} { set values($key) 0.0 }
    set values($key) [expr {$values($key) + $value}]
}

proc total_power {inst} {
    lindex [sta::instance_power $inst [sta::cmd_scene]] 3
}

# Walk each clock from its port through buffers, inverters and gates
# A buffer or inverter belongs to the subtree of the net that drives it, a
# clock gate starts a subtree of its own, and every other load is a sink.
proc walk_clock {root} {
    set queue [list [list [get_nets $root] "$root trunk"]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net subtree
        set queue [lrange $queue 1 end]
        if {$net eq ""} continue
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [get_cells -of_objects $pin]
            if {$inst eq ""} continue
            set name [plain_name $inst]
            if {[info exists ::clock_cell($name)]} continue
            set cell [get_property $inst ref_name]
            if {[string match *sdlclkp* $cell] && [string match */CLK [get_full_name $pin]]} {
                set ::clock_cell($name) $subtree
                set child "$root [string map {.u_cell {}} $name]"
                lappend queue [list [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]] $child]
            } elseif {[regexp {clkbuf|clkinv|_buf_|_inv_|clkdlybuf} $cell]} {
                set ::clock_cell($name) $subtree
                lappend queue [list [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]] $subtree]
            } else {
                set ::sink_of($name) $subtree
            }
        }
    }
}

proc write_breakdown {path window} {
    array unset ::clock_cell
    array unset ::sink_of
    foreach root {clk hclk} {
        walk_clock $root
    }

    # Sum every instance into its unit and its clock subtree
    array set unit_power {}
    array set subtree_cells {}
    array set subtree_sinks {}
    array set subtree_sink_count {}
    set rows {}
    foreach inst [get_cells *] {
        set name [plain_name $inst]
        set power [total_power $inst]
        if {[info exists ::clock_cell($name)]} {
            set subtree $::clock_cell($name)
            accumulate subtree_cells $subtree $power
            set group "clock tree"
        } elseif {[get_property $inst ref_name] eq $::sram_master} {
            set group "SRAM macros, left out of the check"
        } else {
            set unit [unit_of_name $name]
            if {$unit eq ""} {
                # Name an anonymous cell after the first named net on its pins
                foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $inst]] {
                    if {$net eq "NULL"} continue
                    set unit [unit_of_name [plain_name $net]]
                    if {$unit ne ""} break
                }
            }
            if {$unit eq ""} { set unit "(unnamed)" }
            set kind [expr {[regexp {__(s?df|s?edf|dl|sdl)} [get_property $inst ref_name]] ? "sequential" : "logic"}]
            set group "$unit $kind"
            if {[info exists ::sink_of($name)]} {
                set subtree $::sink_of($name)
                accumulate subtree_sinks $subtree $power
                accumulate subtree_sink_count $subtree 1
            }
        }
        accumulate unit_power $group $power
        lappend rows [list $power $name [get_property $inst ref_name]]
    }

    set channel [open $path w]
    puts $channel "Power breakdown of the $window window, mW"
    puts $channel "\nBy unit and kind"
    foreach {group power} [lsort -stride 2 -index 1 -real -decreasing [array get unit_power]] {
        puts $channel [format "  %8.3f  %s" [expr {$power * 1e3}] $group]
    }

    # Subtrees, each named after the gate that starts it
    puts $channel "\nBy clock subtree: tree cells, sinks (count)"
    set subtree_names [lsort -unique [concat [array names subtree_cells] [array names subtree_sinks]]]
    set ordered {}
    foreach subtree $subtree_names {
        foreach values {subtree_cells subtree_sinks subtree_sink_count} {
            if {![info exists ${values}($subtree)]} { set ${values}($subtree) 0 }
        }
        lappend ordered [list $subtree $subtree_cells($subtree) $subtree_sinks($subtree) [expr {int($subtree_sink_count($subtree))}]]
    }
    foreach entry [lsort -index 1 -real -decreasing $ordered] {
        lassign $entry subtree cells sinks count
        puts $channel [format "  %8.3f  %8.3f (%5s)  %s" [expr {$cells * 1e3}] [expr {$sinks * 1e3}] $count $subtree]
    }

    # Sinks of the trunks by unit
    puts $channel "\nUngated sinks of each trunk, by unit"
    foreach root {clk hclk} {
        array unset trunk_sinks
        foreach {name subtree} [array get ::sink_of] {
            if {$subtree ne "$root trunk"} continue
            set unit [unit_of_name $name]
            if {$unit eq ""} { set unit "(unnamed)" }
            accumulate trunk_sinks $unit 1
        }
        foreach {unit count} [lsort -stride 2 -index 1 -real -decreasing [array get trunk_sinks]] {
            puts $channel [format "  %5d  %s %s" [expr {int($count)}] $root $unit]
        }
    }
    puts $channel "\nUngated sinks of each trunk"
    foreach {name subtree} [lsort -stride 2 [array get ::sink_of]] {
        if {[string match "* trunk" $subtree]} {
            puts $channel "  $subtree $name"
        }
    }

    # Buffer trees in front of the macros' port 0 pins, with the registers that drive them
    puts $channel "\nPort 0 input trees of the macros, by pin group"
    foreach group {din0 addr0 csb0 web0} {
        set seen [dict create]
        set frontier {}
        foreach macro [get_cells -filter "ref_name == $::sram_master" *] {
            foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
                if {[string match "*/$group*" [get_full_name $pin]]} { lappend frontier $pin }
            }
        }
        set sum 0.0
        while {[llength $frontier] > 0} {
            set next {}
            foreach pin $frontier {
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq "" || $net eq "NULL"} continue
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    set inst [get_cells -of_objects $driver]
                    set name [plain_name $inst]
                    if {[dict exists $seen $name]} continue
                    dict set seen $name 1
                    set sum [expr {$sum + [total_power $inst]}]
                    if {[regexp {_buf_|_inv_|bufinv|clkbuf|clkinv} [get_property $inst ref_name]]} {
                        lappend next {*}[get_pins -of_objects $inst -filter "direction == input"]
                    }
                }
            }
            set frontier $next
        }
        puts $channel [format "  %8.3f  %s (%d cells, through buffers to the first logic or register)" [expr {$sum * 1e3}] $group [dict size $seen]]
    }

    # Logic with the loads of its output, to place an anonymous cell
    puts $channel "\nHighest logic instances, with a load of each"
    set shown 0
    foreach row [lsort -index 0 -real -decreasing $rows] {
        lassign $row power name cell
        if {[info exists ::clock_cell($name)] || [string match *sram* $cell]} continue
        set inst [get_cells $name]
        set loads {}
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || $net eq "NULL"} continue
            set far [get_pins -quiet -of_objects $net -filter "direction == input"]
            lappend loads "[plain_name $net] ([llength $far] loads, e.g. [plain_name [lindex $far 0]])"
        }
        puts $channel [format "  %8.4f  %-32s %s -> %s" [expr {$power * 1e3}] $cell $name [join $loads {, }]]
        if {[incr shown] == 60} break
    }
    close $channel
    puts "idle_power: wrote the $window breakdown to $path"
}
