# Clock tree

source flow/common.tcl
load_checkpoint 8_place_repair {slow fast}
read_flow_constraints
set_dont_use $dont_use
set block [ord::get_db_block]

# Unit clock gates
# Placement repair put them beside their pins and at the clk hub.
set unit_gates {}
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    if {![string match $unit_gate_pattern [string map {\\ {}} [$inst getName]]]} continue
    if {[llength [[[$inst findITerm CLK] getNet] getBTerms]] == 0} continue
    lappend unit_gates $inst
}
puts "cts: [llength $unit_gates] unit clock gates"

# Buffer the small gated clocks
# The builder leaves a clock net of ten sinks or fewer unbuffered, which
# sign-off fails as a clock without a tree. Each such net gets one buffer,
# kept through the build, so that the tree is balanced with it in place.
set buffered 0
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$driver getTypeName] ne "dbITerm"} continue
    set master [[$driver getInst] getMaster]
    if {![string match *sdlclkp* [$master getName]]} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [[$iterm getInst] getMaster]
        if {[$load isBlock] || [[$iterm getInst] findITerm SCD] ne "NULL"} { incr sinks }
    }
    if {$sinks == 0 || $sinks != $loads || $loads > $cts_small_clock_sinks} continue
    set name [string map {\\ {} . _ \[ _ \] _} [$net getName]]
    set buffer [insert_buffer -buffer_cell $cts_small_clock_buffer -net [$net getName] \
        -buffer_name clock_leaf_$name -net_name clock_leaf_$name]
    set_dont_touch $buffer
    incr buffered
}
puts "cts: $buffered small gated clocks buffered"
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# Size up the gates behind other gates
# A register behind two gates arrives later than one behind a single gate,
# and the table words drive the AHB read data, so they count against the port
# skew budget. The stronger gate takes about 0.1 ns off each word's branch.
set inner_gates 0
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    if {$driver eq "NULL" || [$driver getTypeName] ne "dbITerm"} continue
    if {![string match *sdlclkp* [[[$driver getInst] getMaster] getName]]} continue
    $inst swapMaster [[ord::get_db] findMaster $inner_gate_cell]
    incr inner_gates
}
puts "cts: $inner_gates gates behind another gate sized to $inner_gate_cell"

# Keep the unit gates where they stand
# The tree builder otherwise moves each gate to its registers, and the trunk
# then runs across the whole core in every cycle.
foreach inst $unit_gates {
    set_dont_touch [get_cells [string map {\\ {}} [$inst getName]]]
}

# Build the trees
# The builder spends skew on timing unless a limit bounds it, and sign-off
# holds port registers to 300 ps of the mean arrival.
estimate_parasitics -placement
# Its wires are held to cts_buffer_distance between cells: the gated
# branches from the hub to the compute units crossed the macro field on
# single wires of up to 1.2 mm, which routing around the macros made about
# 1 ns slower than the builder had estimated.
clock_tree_synthesis -buf_list $cts_buffers -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew \
    -distance_between_buffers $cts_buffer_distance
report_cts

# Size down the leaves of the trees that run in idle
# The builder gives a leaf of eight to ten sinks a clkbuf_16, for 4/5 of the
# sink slew limit. In the trunks and behind the capture and write port gates
# these leaves run in every cycle and set most of idle power, so each takes
# the smallest buffer that keeps its sinks' slew and arrival within bounds.
estimate_parasitics -placement
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
proc behind_idle_gate {inst} {
    set net [[$inst findITerm A] getNet]
    while {1} {
        if {$net eq "NULL"} { return 0 }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return 0 }
        if {[$driver getTypeName] ne "dbITerm"} { return [expr {[$driver getName] in $::clock_ports}] }
        set up [$driver getInst]
        set name [string map {\\ {}} [$up getName]]
        if {[string match *sdlclkp* [[$up getMaster] getName]]} {
            foreach pattern $::idle_clock_gates {
                if {[string match $pattern $name]} { return 1 }
            }
            return 0
        }
        set input [$up findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
}
proc leaf_loads {inst} {
    set loads {}
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} { return {} }
        lappend loads [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    }
    return $loads
}
proc load_figures {loads} {
    set slew 0.0
    set arrival {}
    foreach pin $loads {
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        lappend arrival [get_property $pin arrival_max_rise]
    }
    list $slew $arrival
}
set resized 0
set leaves 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch $cts_buffers $master] < 0 || [$inst isDoNotTouch]} continue
    set loads [leaf_loads $inst]
    if {[llength $loads] == 0 || ![behind_idle_gate $inst]} continue
    incr leaves
    set cell [get_cells [string map {\\ {}} [$inst getName]]]
    lassign [load_figures $loads] slew before
    foreach smaller [lrange $cts_buffers 0 [expr {[lsearch $cts_buffers $master] - 1}]] {
        replace_cell $cell $smaller
        lassign [load_figures $loads] slew after
        set shift 0.0
        foreach a $after b $before { set shift [expr {max($shift, abs($a - $b))}] }
        if {$slew <= $idle_leaf_max_slew && $shift <= $idle_leaf_max_shift} {
            incr resized
            break
        }
        replace_cell $cell $master
    }
}
puts "cts: $resized of $leaves leaves of the idle trees sized down"

# Repair the scan enable tree for the moved gates
# The unit gates now stand at the hubs, far from the scan enable
# buffers that served them, and a held tree left their test enable nets with
# 4.9 ns of slew at the slow corner. The tree is freed for one repair and
# held again.
foreach inst $unit_gates {
    unset_dont_touch [get_cells [string map {\\ {}} [$inst getName]]]
}
keep_scan_enable_tree 0
repair_design
puts "cts: scan enable tree of [keep_scan_enable_tree 1] nets repaired and kept"

# Time against the tree
# The SDC is read again with the tree built, so that the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_stage_timing 9_cts_before
report_clock_skew -digits 3

# Repair setup at the slow corner and hold at the fast one
repair_timing -setup -setup_margin $cts_setup_margin {*}$setup_repair_options
puts "cts: setup repaired"
repair_timing -hold -hold_margin $cts_hold_margin
puts "cts: hold repaired"

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement
estimate_parasitics -placement
report_design_area
report_clock_skew -digits 3
report_stage_timing 9_cts

save_checkpoint 9_cts
