# Idle power recovery in the capture unit's clock trees
#
# In the idle window the capture unit writes each echo word to a row of
# macros, and little else runs. The breakdown of the narrow revision's idle
# power in r101 (POWER_BREAKDOWN=1) gave the clock trees behind the capture
# gate and the three row gates 1.03 mW of 5.32 mW. The tree builder gives
# their leaves clkbuf_16 for 8 to 10 registers, for 4/5 of the sink slew
# limit, and these leaves run in every idle cycle. Once the tree is built,
# each clock buffer behind those gates takes the smallest of the tree's
# buffers that keeps every pin below it within the slew bound at the loaded
# corners and moves its sinks by no more than the shift bound; the deepest
# go first, so that a leaf's smaller input eases the buffer above it. The
# setup and hold repairs that follow see the result.
#
# The buffer trees in front of the macros' port 0 data and address pins,
# which also toggle in idle, were sized down as well in two trials and are
# left as they are. At this stage, on the placement's parasitics, the routed
# wires then missed the slew that the sizing had been judged at, and the
# repairs added 75 inverters to the data trees, which cost more than the
# sizing saved (r103, r104). On the routed layout, in the ECO's first round,
# the base gained but the narrow revision did not, at 15.05% (r105, r106).
#
# The slew bound is 0.19 ns at the loaded corners, the slow one binding,
# which leaves sign-off's clock slew limit of 150 ps at tt clear (102 ps at
# most in r118). At 0.16 ns the narrow revision of the layout with the reset
# tree kept 8 of the capture gate's leaves at clkbuf_16, whose clkbuf_8 read
# 0.162 to 0.172 ns, and measured 15.1% (r116); at 0.19 ns it sized 24 of 48
# buffers, against 16, and measured 14.8% (r118). The base's sizing was the
# same at both bounds.
set idle_clock_gates {u_echo_capture.u_capture_gate.u_cell u_echo_capture.g_row*.u_gate.u_cell}
set idle_clock_gate_count 4
set idle_clock_max_slew 0.19
set idle_clock_max_shift 0.05

# The narrow revision sizes its clock trunks too, from the clk and hclk pins
# down to the gates and ungated registers. Its rebuilt tree has 192 clk trunk
# buffers against the base's 150, which run in every idle cycle, and its full
# load is 0.4 mW lower, so it measured 15.1% with the capture trees alone
# (r152).
set idle_clock_roots [expr {$revision eq "narrow" ? {clk hclk} : {}}]

proc idle_output_pin {cell} {
    get_pins -of_objects $cell -filter "direction == output"
}

proc idle_worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew ne "" && $slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

# Clock buffers behind the gates, the deepest first
proc idle_clock_cells {gates} {
    set order {}
    foreach gate $gates {
        set frontier [list [get_nets -of_objects [idle_output_pin $gate]]]
        while {[llength $frontier] > 0} {
            set next {}
            foreach net $frontier {
                foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    set cell [get_cells -of_objects $pin]
                    if {[lsearch -exact $::cts_buffers [get_property $cell ref_name]] < 0} continue
                    lappend order $cell
                    lappend next [get_nets -of_objects [idle_output_pin $cell]]
                }
            }
            set frontier $next
        }
    }
    lreverse $order
}

# Clock buffers of the trunks, the deepest first
proc idle_trunk_cells {roots} {
    set order {}
    foreach root $roots {
        set frontier [list [get_nets -of_objects [get_ports $root]]]
        while {[llength $frontier] > 0} {
            set next {}
            foreach net $frontier {
                foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    set cell [get_cells -of_objects $pin]
                    if {[lsearch -exact $::cts_buffers [get_property $cell ref_name]] < 0} continue
                    lappend order $cell
                    lappend next [get_nets -of_objects [idle_output_pin $cell]]
                }
            }
            set frontier $next
        }
    }
    lreverse $order
}

# Sink pins below a clock buffer, and every pin on the way
proc idle_clock_below {cell} {
    set sinks {}
    set pins {}
    set frontier [list [get_nets -of_objects [idle_output_pin $cell]]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                lappend pins $pin
                set load [get_cells -of_objects $pin]
                if {[lsearch -exact $::cts_buffers [get_property $load ref_name]] >= 0} {
                    lappend next [get_nets -of_objects [idle_output_pin $load]]
                } else {
                    lappend sinks $pin
                }
            }
        }
        set frontier $next
    }
    list $sinks $pins
}

proc idle_arrivals {pins} {
    lmap pin $pins { get_property $pin arrival_max_rise }
}

# Size one clock buffer down as far as the bounds allow. Its sinks' shift is
# taken from their arrivals in origin where a sink has one, else from the
# arrivals just before this cell is tried.
proc idle_size_cell {cell origin} {
    lassign [idle_clock_below $cell] sinks pins
    if {[llength $sinks] == 0} { return 0 }
    set master [get_property $cell ref_name]
    set before {}
    foreach sink $sinks now [idle_arrivals $sinks] {
        set name [get_full_name $sink]
        lappend before [expr {[dict exists $origin $name] ? [dict get $origin $name] : $now}]
    }
    foreach smaller [lrange $::cts_buffers 0 [expr {[lsearch -exact $::cts_buffers $master] - 1}]] {
        replace_cell $cell $smaller
        set shift 0.0
        foreach after [idle_arrivals $sinks] was $before {
            set shift [expr {max($shift, abs($after - $was))}]
        }
        if {[idle_worst_slew $pins] <= $::idle_clock_max_slew && $shift <= $::idle_clock_max_shift} {
            return 1
        }
        replace_cell $cell $master
    }
    return 0
}

proc idle_recover_power {} {
    set block [ord::get_db_block]
    set gates {}
    foreach pattern $::idle_clock_gates {
        lappend gates {*}[get_cells -quiet $pattern]
    }
    if {[llength $gates] != $::idle_clock_gate_count} {
        error "idle_recovery: [llength $gates] idle clock gates found, $::idle_clock_gate_count expected"
    }
    set resized 0
    set cells 0
    foreach cell [idle_clock_cells $gates] {
        if {[[$block findInst [string map {\\ {}} [get_full_name $cell]]] isDoNotTouch]} continue
        incr cells
        incr resized [idle_size_cell $cell {}]
    }
    puts "idle_recovery: $resized of $cells clock buffers behind the idle gates sized down"

    # A trunk is up to 20 buffers deep, and the bound on each step would let
    # the shifts of the buffers above a sink add up: sized that way, the
    # narrow revision's core reset synchronizer took its clock later and its
    # recovery paths missed by 0.29 ns at sign-off. So a trunk sink's shift
    # is measured from its arrival before the trunks are sized.
    set trunk [idle_trunk_cells $::idle_clock_roots]
    set origin [dict create]
    foreach cell $trunk {
        lassign [idle_clock_below $cell] sinks pins
        foreach sink $sinks now [idle_arrivals $sinks] {
            dict set origin [get_full_name $sink] $now
        }
    }
    set resized 0
    set cells 0
    foreach cell $trunk {
        if {[[$block findInst [string map {\\ {}} [get_full_name $cell]]] isDoNotTouch]} continue
        incr cells
        incr resized [idle_size_cell $cell $origin]
    }
    if {[llength $::idle_clock_roots] > 0} {
        puts "idle_recovery: $resized of $cells trunk clock buffers sized down, [dict size $origin] sinks within $::idle_clock_max_shift ns of the tree as built"
    }
}

idle_recover_power
