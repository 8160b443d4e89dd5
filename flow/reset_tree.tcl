# Core reset tree
#
# The core reset leaves its synchronizer through the test mode bypass and
# reaches 354 reset and set pins and 7 logic pins across the core. Repair
# buffers such a net along its Steiner tree, which snakes from sink to sink,
# and each later repair adds to the chain: in r109 the deepest sink sat 50
# repeaters below the bypass, 17 after the placed repair and 35 after the
# clock tree stage. The capture gate's enable, which the reset holds open,
# came 6.0 ns after the synchronizer's clock edge through 27 of them, and
# set the setup margin of the base at +0.014 ns.
#
# Once the clock tree is built, the repeaters below the bypass are taken out
# and the sinks are driven again by a tree: one buffer beside the bypass
# drives the rest, each sink keeps its polarity, the pins that take the
# bypass's inverted output through an odd number of inverters hang below one
# inverter beside it, and the sinks are split in halves across the longer
# side of their box until a group fits the leaf fanout (the inner fanout for
# the pins of the bypass's own polarity, which are few and far apart). Each
# group gets a buffer at its centre, and the buffers are grouped the same
# way, by the inner fanout, until the driver holds no more than that.
#
# The tree's cells and nets are held through the timing repairs, which
# otherwise undo it: on r109's tree stage the design rule repair put 56
# buffers into a tree of 45 that broke no limit but at the bypass (depth 4
# to 23), and setup repair then took 34 of the tree's buffers out. Held, the
# tree stands from the tree stage to the ECO, where its wires are extracted:
# the ECO frees it for its design rule repair, which buffers the nets that
# the router's crosstalk estimate finds could flip a set or reset pin, and
# holds it again. In r114 that took the tree from 46 to 109 repeaters and
# depth 5 to 26, and left no such warning; chains of repeaters of its own
# every 150 to 300 um did not clear the warning at the tree stage. The
# finishing step frees it for its antenna buffers alone, as it does the scan
# enable tree. The narrow revision reads the base's netlist, which holds
# nothing, and builds its own tree the same way.
#
# This file defines the procedures; the clock tree stage calls
# reset_tree_rebuild.
set reset_tree_source {u_core_reset_sync.stage2*}
set reset_tree_leaf_fanout 16
set reset_tree_inner_fanout 4
set reset_tree_leaf_buffer sky130_fd_sc_hd__buf_8
set reset_tree_inner_buffer sky130_fd_sc_hd__buf_12
set reset_tree_root_buffer sky130_fd_sc_hd__buf_16
set reset_tree_inverter sky130_fd_sc_hd__inv_12

proc reset_tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

proc reset_tree_is_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp $::buffer_pattern $master]} { return 0 }
    if {[regexp $::inverter_pattern $master]} { return 1 }
    return -1
}

proc reset_tree_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The bypass: the one cell other than a scan input that the synchronizer's
# second stage reaches through buffers
proc reset_tree_bypass {block} {
    set sources {}
    foreach inst [$block getInsts] {
        if {[string match $::reset_tree_source [string map {\\ {}} [$inst getName]]]} { lappend sources $inst }
    }
    if {[llength $sources] != 1} {
        error "reset_tree: [llength $sources] cells match $::reset_tree_source, 1 expected"
    }
    set found {}
    set nets [list [[reset_tree_output [lindex $sources 0]] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} continue
            if {[reset_tree_is_repeater $inst] == 0} {
                lappend nets [[reset_tree_output $inst] getNet]
            } else {
                lappend found $inst
            }
        }
    }
    if {[llength $found] != 1 || ![string match *mux2* [[[lindex $found 0] getMaster] getName]]} {
        error "reset_tree: the synchronizer reaches [llength $found] cells, one test mode bypass expected"
    }
    lindex $found 0
}

# Split items {x y iterm} in halves across the longer side of their box
proc reset_tree_split {items fanout} {
    if {[llength $items] <= $fanout} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [reset_tree_split [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
        [reset_tree_split [lrange $sorted $half end] $fanout]
}

proc reset_tree_cell {block master name input_net x y} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    # A net named as a cell breaks the Verilog netlist, which has one name
    # space for both (r119)
    set net [odb::dbNet_create $block ${name}_net]
    set out [expr {[string match *inv* $master] ? "Y" : "X"}]
    [$inst findITerm A] connect $input_net
    [$inst findITerm $out] connect $net
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    list $inst $net
}

# Drive the items on a net through a tree, and return the buffers and levels
proc reset_tree_build {block net items prefix fanout} {
    set buffers 0
    set level 0
    set master $::reset_tree_leaf_buffer
    while {[llength $items] > $fanout} {
        set next {}
        set index 0
        foreach group [reset_tree_split $items $fanout] {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
            lassign [reset_tree_cell $block $master ${prefix}_${level}_$index $net $x $y] buffer branch
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $branch
            }
            lappend next [list $x $y [$buffer findITerm A]]
            incr buffers
            incr index
        }
        set items $next
        incr level
        set fanout $::reset_tree_inner_fanout
        set master $::reset_tree_inner_buffer
    }
    list $buffers $level
}

proc reset_tree_rebuild {} {
    set block [ord::get_db_block]
    set existing [$block findInst reset_tree_root]
    if {$existing ne "NULL" && [$existing isDoNotTouch]} {
        puts "reset_tree: the tree is in place and held"
        return
    }
    set bypass [reset_tree_bypass $block]
    set output [reset_tree_output $bypass]
    set root [$output getNet]

    # The repeaters below the bypass and the sinks with their polarity
    set repeaters {}
    set sinks {}
    set nets [list [list $root 0]]
    set depth 0
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net polarity
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set kind [reset_tree_is_repeater $inst]
            if {$kind >= 0 && ![$inst isDoNotTouch]} {
                lappend repeaters $inst
                set output [reset_tree_output $inst]
                if {$output ne "NULL"} { lappend nets [list [$output getNet] [expr {$polarity ^ $kind}]] }
            } else {
                lappend sinks [list $iterm $polarity]
            }
        }
    }
    if {[llength $sinks] == 0} { error "reset_tree: no sinks below [$bypass getName]" }

    # Take the repeaters out
    set removed [llength $repeaters]
    foreach entry $sinks { [lindex $entry 0] disconnect }
    foreach inst $repeaters {
        set output [reset_tree_output $inst]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }

    # Drive the sinks again, from one buffer beside the bypass
    lassign [reset_tree_centre $bypass] x y
    lassign [reset_tree_cell $block $::reset_tree_root_buffer reset_tree_root $root $x $y] root_buffer root
    set direct {}
    set inverted {}
    foreach entry $sinks {
        lassign $entry iterm polarity
        lassign [reset_tree_centre [$iterm getInst]] sx sy
        if {$polarity} {
            lappend inverted [list $sx $sy $iterm]
        } else {
            lappend direct [list $sx $sy $iterm]
        }
    }
    set buffers 0
    set levels {}
    if {[llength $inverted]} {
        lassign [reset_tree_cell $block $::reset_tree_inverter reset_tree_inverter $root $x $y] inverter net
        foreach item $inverted { [lindex $item 2] connect $net }
        lassign [reset_tree_build $block $net $inverted reset_tree_inverted $::reset_tree_leaf_fanout] count level
        incr buffers $count
        lappend levels $level
    }
    foreach item $direct { [lindex $item 2] connect $root }
    lassign [reset_tree_build $block $root $direct reset_tree_direct $::reset_tree_inner_fanout] count level
    incr buffers $count
    lappend levels $level
    global_connect
    puts [format "reset_tree: %d repeaters below %s taken out; %d sinks driven again, %d behind the inverter, by %d buffers in %s levels; %d nets held" \
        $removed [$bypass getName] [llength $sinks] [llength $inverted] $buffers [join $levels /] [reset_tree_hold 1]]
}

# Hold or free the tree, from the buffer beside the bypass down to the sinks,
# and return the number of its nets
proc reset_tree_hold {keep} {
    set block [ord::get_db_block]
    set root [$block findInst reset_tree_root]
    if {$root eq "NULL"} { error "reset_tree: no reset_tree_root to hold or free" }
    set nets [list [[reset_tree_output $root] getNet]]
    $root setDoNotTouch $keep
    set count 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        $net setDoNotTouch $keep
        incr count
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[reset_tree_is_repeater $inst] < 0} continue
            $inst setDoNotTouch $keep
            set output [reset_tree_output $inst]
            if {$output ne "NULL"} { lappend nets [$output getNet] }
        }
    }
    return $count
}
