# Metal-only change on the routed layout

source flow/common.tcl
load_checkpoint 14_finish {slow fast}
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]
set patch_file $::env(CHANGE_PATCH)
source $patch_file
puts "change: patch $patch_file on [$block getName], $revision revision"

# Cells by their plain name
set cell_named [dict create]
foreach inst [$block getInsts] {
    dict set cell_named [string map {\\ {}} [$inst getName]] $inst
}
proc cell {name} {
    if {![dict exists $::cell_named $name]} { error "change: no cell $name" }
    dict get $::cell_named $name
}
proc pin_of {name pin} {
    set iterm [[cell $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "change: $name has no pin $pin" }
    return $iterm
}

# Output pin of a cell
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "change: [$inst getName] has no output"
}

# The buffer between a port and the logic
proc port_buffer {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "change: no port $port" }
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [$driver getTypeName] ne "dbITerm"} { error "change: $port has no driving cell" }
        return [[$driver getInst] findITerm A]
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} { error "change: $port has [llength $loads] loads" }
    return [[[lindex $loads 0] getInst] findITerm X]
}

# Every place before the change, to prove that no cell moves
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# The net that a net repeats, back through buffers
proc source_net {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [$driver getTypeName] ne "dbITerm"} break
        if {![regexp $::buffer_pattern [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# The output of the one cell of a kind whose pins read given signals, each
# directly or through buffers, and nothing else
proc gate_output {pattern pins} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match sky130_fd_sc_hd__$pattern [[$inst getMaster] getName]]} continue
        set match 1
        set inputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
            incr inputs
            set pin [[$iterm getMTerm] getName]
            if {![dict exists $pins $pin] || [$iterm getNet] eq "NULL" ||
                [source_net [$iterm getNet]] ne [source_net [dict get $::signal_net [dict get $pins $pin]]]} {
                set match 0
                break
            }
        }
        if {$match && $inputs == [dict size $pins]} { lappend found [output_pin $inst] }
    }
    if {[llength $found] != 1} { error "change: [llength $found] cells $pattern read $pins" }
    return [lindex $found 0]
}

# Resolve a binding to a pin: a cell's pin, a port buffer's logic side, or
# the output of a gate that reads some signals
proc binding_pin {binding} {
    lassign $binding kind name pin
    switch $kind {
        pin { return [pin_of $name $pin] }
        port { return [port_buffer $name] }
        gate { return [gate_output $name $pin] }
        default { error "change: unknown binding $binding" }
    }
}

# Resolve the signals that the change reads
set signal_net [dict create]
set signal_at [dict create]
foreach {signal binding} $patch_inputs {
    set iterm [binding_pin $binding]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "change: $signal is on an unconnected pin" }
    dict set signal_net $signal $net
    set driver [net_driver $net]
    set located [expr {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm" ? [$driver getInst] : [$iterm getInst]}]
    dict set signal_at $signal [$located getLocation]
}
puts "change: [dict size $signal_net] signals read"

# Ports that a net reaches through logic, stopping at registers
proc ports_reached {net {depth 0}} {
    if {[dict exists $::reach_memo $net]} { return [dict get $::reach_memo $net] }
    set found {}
    if {$depth < 40} {
        foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[ports_reached [$out getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    set found [lsort -unique $found]
    dict set ::reach_memo $net $found
    return $found
}
set reach_memo [dict create]

# The one pin through which a register reaches one port among its ports
# Returns the pin and whether the register's value arrives inverted there.
proc only_path {register port} {
    set net [[[cell $register] findITerm Q] getNet]
    set found {}
    foreach entry [loads_past_repeaters $net] {
        lassign $entry load inversions
        if {[$load getTypeName] ne "dbITerm"} continue
        set inst [$load getInst]
        if {[$inst findITerm CLK] ne "NULL"} continue
        set reached {}
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend reached {*}[ports_reached [$out getNet]] }
        }
        if {[lsort -unique $reached] eq [list $port]} { lappend found [list $load [expr {$inversions % 2}]] }
    }
    if {[llength $found] != 1} { error "change: $register reaches $port alone through [llength $found] pins" }
    return [lindex $found 0]
}

# Pins that each output signal takes over
set target_pins [dict create]
foreach {signal targets} $patch_outputs {
    foreach {kind name pin} $targets {
        if {$kind eq "loads"} {
            foreach iterm [[[pin_of $name $pin] getNet] getITerms] {
                if {[$iterm isInputSignal]} { dict lappend target_pins $signal $iterm }
            }
        } else {
            dict lappend target_pins $signal [binding_pin [list $kind $name $pin]]
        }
    }
}

# Free spares by cell, and the tie cells
set free [dict create]
set ties {}
set tie_master [string map {sky130_fd_sc_hd__ {}} $tie_cell]
foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    set master [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {$master eq $tie_master} {
        lappend ties $inst
    } elseif {!$used} {
        dict lappend free $master $inst
    }
}

# Take the free spare of a cell nearest a point
proc take_spare {master point} {
    if {![dict exists $::free $master] || ![llength [dict get $::free $master]]} {
        error "change: no free spare $master is left"
    }
    lassign $point x y
    set best ""
    set best_distance Inf
    foreach inst [dict get $::free $master] {
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
    return $best
}

# Pick a spare for every new flip-flop and gate
# Each takes the free spare of its cell nearest the mean of what it reads
# and drives. A first pass goes in order, so that a chain of gates follows
# its inputs; later passes move each cell again beside its neighbours'
# spares, which draws a chain into as few islands as its cells allow.
set patch_cells {}
set master_of [dict create]
set flop_near [dict create]
set flop_clock [dict create]
foreach {signal spec} $patch_flops {
    lappend patch_cells $signal $patch_flop [dict remove $spec near clock]
    dict set flop_near $signal [cell [dict get $spec near]]
    dict set flop_clock $signal [dict get $spec clock]
}
foreach {signal master pins} $patch_gates {
    lappend patch_cells $signal $master $pins
    dict set master_of $signal $master
}
set readers [dict create]
foreach {signal master pins} $patch_cells {
    foreach {pin source} $pins {
        if {$source ne "low"} { dict lappend readers $source $signal }
    }
}
# A connection counts by the cell that drives it: three times for a gate,
# once for a buffer, so that each gate stands by what it drives and the
# long wires fall to the buffers
proc weight {signal} {
    foreach {pattern count} $::patch_weights {
        if {[string match $pattern $signal]} { return $count }
    }
    if {[dict exists $::master_of $signal] && [dict get $::master_of $signal] in {buf_2 clkbuf_2 inv_2}} { return 1 }
    return 3
}
proc neighbours {signal pins} {
    set points {}
    foreach {pin source} $pins {
        if {$source ne "low" && $source ne $signal && [dict exists $::signal_at $source]} {
            lappend points {*}[lrepeat [weight $source] [dict get $::signal_at $source]]
        }
    }
    foreach reader [expr {[dict exists $::readers $signal] ? [dict get $::readers $signal] : {}}] {
        if {$reader ne $signal && [dict exists $::signal_at $reader]} {
            lappend points {*}[lrepeat [weight $signal] [dict get $::signal_at $reader]]
        }
    }
    # Pins that a signal takes over count three times, so that the last gate
    # of a path stands by the pins it drives
    foreach iterm [expr {[dict exists $::target_pins $signal] ? [dict get $::target_pins $signal] : {}}] {
        lappend points {*}[lrepeat [expr {3 * [weight $signal]}] [[$iterm getInst] getLocation]]
    }
    return $points
}
proc mean {points} {
    if {![llength $points]} { error "change: a gate has nothing to place it by" }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]
}
set spare_of [dict create]
foreach {signal master pins} $patch_cells {
    set points [neighbours $signal $pins]
    if {[dict exists $flop_near $signal]} { lappend points [[dict get $flop_near $signal] getLocation] }
    set inst [take_spare $master [mean $points]]
    dict set spare_of $signal $inst
    dict set signal_at $signal [$inst getLocation]
}
for {set pass 1} {$pass <= $change_passes} {incr pass} {
    set wire 0
    foreach {signal master pins} $patch_cells {
        set inst [dict get $spare_of $signal]
        dict lappend free $master $inst
        set inst [take_spare $master [mean [neighbours $signal $pins]]]
        dict set spare_of $signal $inst
        dict set signal_at $signal [$inst getLocation]
    }
    foreach {signal master pins} $patch_cells {
        lassign [dict get $signal_at $signal] x y
        foreach point [neighbours $signal $pins] {
            set wire [expr {$wire + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        }
    }
    puts [format "change: pass %d, %.0f um between the patch's pins" $pass [microns $wire]]
}
# Drive every long patch net through a spare buffer by its driver
# A signal whose farthest patch load or taken-over pin lies more than
# change_buffer_reach from its driver gets the free buffer nearest the
# driver, and the patch's loads and pins move to the buffer's output. The
# weak spare gates and the existing cells that the patch taps could not
# drive those wires within their slew and load limits (r141).
proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set buffered 0
foreach signal [dict keys $signal_at] {
    if {[string match *_drive $signal]} continue
    set from [dict get $signal_at $signal]
    set far 0
    foreach reader [expr {[dict exists $readers $signal] ? [dict get $readers $signal] : {}}] {
        if {$reader ne $signal} { set far [expr {max($far, [manhattan $from [dict get $signal_at $reader]])}] }
    }
    foreach iterm [expr {[dict exists $target_pins $signal] ? [dict get $target_pins $signal] : {}}] {
        set far [expr {max($far, [manhattan $from [[$iterm getInst] getLocation]])}]
    }
    if {$far <= [dbu $change_buffer_reach]} continue
    # Take the nearer of the free buffers, and none that stands far off
    set inst ""
    foreach master {buf_2 clkbuf_2} {
        if {![dict exists $free $master] || ![llength [dict get $free $master]]} continue
        set candidate [take_spare $master $from]
        if {$inst eq "" || [manhattan $from [$candidate getLocation]] < [manhattan $from [$inst getLocation]]} {
            if {$inst ne ""} { dict lappend free [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] $inst }
            set inst $candidate
        } else {
            dict lappend free $master $candidate
        }
    }
    if {$inst eq "" || [manhattan $from [$inst getLocation]] > [dbu [expr {$change_buffer_reach / 2}]]} {
        if {$inst ne ""} { dict lappend free [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] $inst }
        puts "change: no spare buffer near $signal, which drives [format %.0f [microns $far]] um"
        continue
    }
    set master [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
    set drive ${signal}_drive
    lappend patch_cells $drive $master [list A $signal]
    dict set spare_of $drive $inst
    dict set signal_at $drive [$inst getLocation]
    # Move the loads and pins, but a flop keeps its own output on D
    set moved {}
    foreach {reader master_of pins} $patch_cells {
        if {$reader eq $drive} { lappend moved $reader $master_of $pins; continue }
        set new_pins {}
        foreach {pin source} $pins {
            if {$source eq $signal && $reader ne $signal} { set source $drive }
            lappend new_pins $pin $source
        }
        lappend moved $reader $master_of $new_pins
    }
    set patch_cells $moved
    if {[dict exists $target_pins $signal]} {
        dict set target_pins $drive [dict get $target_pins $signal]
        dict unset target_pins $signal
    }
    incr buffered
}
puts "change: $buffered long nets driven through spare buffers"

# The narrow revision takes the base's spares
# Its netlist is the base's, and its change takes the same cells on the
# same spares with the same buffers, so that the two changed netlists pair
# register by register. The base writes its choice beside its database.
set choice_file $build_root/change_spares.tcl
if {$revision eq "narrow"} {
    source $choice_file
    set patch_cells {}
    set spare_of [dict create]
    foreach {signal master pins spare} $base_cells {
        lappend patch_cells $signal $master $pins
        dict set spare_of $signal [cell $spare]
    }
    set target_pins [dict create]
    foreach {signal pins} $base_targets {
        foreach {name pin} $pins { dict lappend target_pins $signal [pin_of $name $pin] }
    }
    puts "change: [expr {[llength $base_cells] / 4}] cells on the base's spares from $choice_file"
} else {
    set channel [open $choice_file w]
    puts $channel "# Generated by eco/change.tcl: the spares that the base's change takes"
    puts $channel "set base_cells {"
    foreach {signal master pins} $patch_cells {
        puts $channel "    [list $signal $master $pins [string map {\\ {}} [[dict get $spare_of $signal] getName]]]"
    }
    puts $channel "}"
    puts $channel "set base_targets {"
    dict for {signal iterms} $target_pins {
        set pins {}
        foreach iterm $iterms { lappend pins [string map {\\ {}} [[$iterm getInst] getName]] [[$iterm getMTerm] getName] }
        puts $channel "    [list $signal $pins]"
    }
    puts $channel "}"
    close $channel
}

set chosen {}
foreach {signal master pins} $patch_cells {
    lappend chosen $signal [dict get $spare_of $signal] $master $pins \
        [expr {[dict exists $flop_near $signal] ? [dict get $flop_near $signal] : ""}]
}

# Leaves of the clock tree that clocks a register
# The tree is followed up through its buffers to the gate or port that
# drives it, then down to every net that clocks a register.
proc clock_leaves {register} {
    if {[dict exists $::leaves_of $register]} { return [dict get $::leaves_of $register] }
    set net [[[cell $register] findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [$driver getTypeName] ne "dbITerm"} break
        if {![regexp $::buffer_pattern [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set clocks_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[regexp $::buffer_pattern [[$load getMaster] getName]]} {
                lappend pending [[$load findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                set clocks_register 1
            }
        }
        if {$clocks_register} { lappend leaves $net }
    }
    puts "change: [llength $leaves] leaves in the clock tree of $register"
    dict set ::leaves_of $register $leaves
    return $leaves
}
set leaves_of [dict create]

# Leaf nearest a cell
proc nearest_leaf {inst register} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance Inf
    foreach net [clock_leaves $register] {
        lassign [[[net_driver $net] getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Rewire inside an incremental global route
# A spare's output net is new; each pin it takes over leaves its old net.
# The incremental route repairs antennas as the last repair call did, and
# diodes would add cells, so the repair is set to metal bridges alone.
repair_antennas $diode_cell -jumper_only
global_route -start_incremental
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
        dict set ::touched $net 1
    }
}
proc reconnect {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    touch $net
    $iterm connect $net
}
foreach {signal inst master pins near} $chosen {
    $inst setDoNotTouch 0
    set net [odb::dbNet_create $block change_${signal}_net]
    [output_pin $inst] connect $net
    dict set signal_net $signal $net
    touch $net
}
foreach {signal inst master pins near} $chosen {
    foreach {pin source} $pins {
        if {$source eq "low"} continue
        reconnect [$inst findITerm $pin] [dict get $signal_net $source]
    }
    if {$near ne ""} {
        reconnect [$inst findITerm CLK] [nearest_leaf $inst [dict get $flop_clock $signal]]
        reconnect [$inst findITerm RESET_B] [[$near findITerm RESET_B] getNet]
    }
}
# Cut a register's term out of one port: its pin takes the value that the
# register's 0 gives there, from the nearest tie cell
proc tie_net {iterm level} {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance Inf
    foreach tie $::ties {
        lassign [$tie getLocation] tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$distance < $best_distance} { set best $tie; set best_distance $distance }
    }
    set pin [expr {$level ? "HI" : "LO"}]
    set net [[$best findITerm $pin] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$best getName]_high]
        [$best findITerm $pin] connect $net
    }
    return $net
}
set tie_pins 0
foreach {register port} $patch_cuts {
    lassign [only_path $register $port] iterm inverted
    puts "change: $register term of $port cut at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    reconnect $iterm [tie_net $iterm $inverted]
    incr tie_pins
}
foreach {signal iterms} $target_pins {
    foreach iterm $iterms {
        reconnect $iterm [dict get $signal_net $signal]
    }
}

# Drop the wires of every touched net and route them again
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "change: [expr {[llength $chosen] / 5}] spares used, $tie_pins pins tied, [dict size $touched] nets to route again"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $build_dir/reports/change_drc.rpt
file mkdir [file dirname $drc_report]
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Route again while violations are left
proc drc_violations {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}
for {set call 2} {$call <= $eco_route_calls && [drc_violations $drc_report] > 0} {incr call} {
    puts "change: [drc_violations $drc_report] violations left, routing again"
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
puts "change: [drc_violations $drc_report] router violations left"
puts "change: [check_antennas] antenna violations left"

# No cell may be added, removed, moved, turned or resized
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne \
        [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        incr moved
        if {$moved <= 5} {
            puts "change: [$inst getName] [expr {[dict exists $places_before $name] ? [dict get $places_before $name] : "new"}] now\
                [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]"
        }
    }
}
if {$moved || [llength [$block getInsts]] != [dict size $places_before]} {
    error "change: $moved cells differ from the pre-change layout"
}

# Spares used, by cell
set used [dict create]
foreach {signal inst master pins near} $chosen { dict incr used $master }
puts "change: spares used $used"
foreach {signal inst master pins near} $chosen {
    lassign [$inst getLocation] x y
    puts [format "change: %-18s %-10s %s at %.1f %.1f" $signal $master [$inst getName] [microns $x] [microns $y]]
}

save_checkpoint 15_change

# Time the changed paths on extracted wires
extract_corners
report_stage_timing 15_change
set changed_pins {}
foreach {signal inst master pins near} $chosen {
    lappend changed_pins [get_pins "[string map {\\ {}} [$inst getName]]/[[[output_pin $inst] getMTerm] getName]"]
}
set report $build_dir/reports/change_paths.rpt
report_checks -path_delay max -corner slow -through $changed_pins -format end -group_path_count 10 > $report
report_checks -path_delay min -corner fast -through $changed_pins -format end -group_path_count 10 >> $report
report_checks -path_delay max -corner slow -through $changed_pins -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -through $changed_pins -digits 3 >> $report
proc worst_slack_of {paths} {
    set worst Inf
    foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
    return $worst
}
set setup [worst_slack_of [find_timing_paths -path_delay max -corner slow -through $changed_pins -group_path_count 1]]
set hold [worst_slack_of [find_timing_paths -path_delay min -corner fast -through $changed_pins -group_path_count 1]]
puts [format "change: changed paths, worst setup slack %.3f ns at ss_100C_1v60, worst hold slack %.3f ns at ff_n40C_1v95" \
    $setup $hold]
puts "change: changed paths in $report"

# A pin over a slew or load limit stops the stage, since only spares could
# mend it
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "change: $electrical pins over a slew or load limit"
if {$electrical > 0} {
    report_check_types -max_slew -max_capacitance -violators
    error "change: $electrical pins over a slew or load limit"
}
