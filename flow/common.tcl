# Shared flow steps

source flow/settings.tcl
set_thread_count $threads

proc read_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    read_liberty $::slow_lib
    read_liberty $::sram_lib
}

# Read a checkpoint with the slow corner alone, or with both corners for
# hold. The SRAM has a typical view only, which serves both corners and
# which the SDC derates.
proc load_checkpoint {stage {corners slow}} {
    if {$corners eq "slow"} {
        read_liberty $::slow_lib
        read_liberty $::sram_lib
    } else {
        define_corners {*}$corners
        foreach corner $corners {
            read_liberty -corner $corner [set ::${corner}_lib]
            read_liberty -corner $corner $::sram_lib
        }
    }
    set ::loaded_corners $corners
    read_db $::build_dir/$stage.odb
    puts "flow: loaded $stage ([join $corners { and }] corner)"
}

proc save_checkpoint {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
    write_verilog $::build_dir/$stage.v
    puts "flow: wrote $stage"
}

# The flow times the functional mode with the scan enable free, so that
# repair sees the scan paths and the scan enable network as well. Test mode
# stays low: freed, it opens the reset bypass from ahb_hresetn into the core
# domain, a path that neither mode times, since shift holds both resets.
proc read_flow_constraints {} {
    read_sdc $::sdc_func
    unset_case_analysis [get_ports scan_en]
    # The scan enable is constant in both modes, so its own paths are left
    # untimed; repair_design still builds its tree under the fanout limit.
    set_false_path -from [get_ports scan_en]
    source $::rc_script
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Extract the routed layout for each loaded corner
proc extract_corners {} {
    set tech [ord::get_db_tech]
    set channel [open $::cut_resistance_lef]
    set layer ""
    set cut 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*LAYER (\S+)\s*$} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE CUT} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE ([0-9.]+)} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
            set cut 0
        }
    }
    close $channel

    set corners [expr {$::loaded_corners eq "slow" ? {slow} : {slow fast}}]
    foreach corner $corners {
        extract_parasitics -ext_model_file [set ::rc_rules_$corner]
        write_spef $::build_dir/parasitics_$corner.spef
    }
    if {[llength $corners] > 1} {
        foreach corner $corners {
            read_spef -corner $corner $::build_dir/parasitics_$corner.spef
        }
    } else {
        read_spef $::build_dir/parasitics_slow.spef
    }
}

# Setup at the slow corner and hold at the fast one where it is loaded,
# with the worst paths, into a report
proc report_stage_timing {name} {
    set setup_corner [expr {$::loaded_corners eq "slow" ? {} : {-corner slow}}]
    set hold_corner [expr {$::loaded_corners eq "slow" ? {} : {-corner fast}}]
    set hold_name [expr {$::loaded_corners eq "slow" ? "ss_100C_1v60" : "ff_n40C_1v95"}]
    set summary [format "timing: %s setup WNS %.3f ns, TNS %.3f ns at ss_100C_1v60, worst hold slack %.3f ns, hold TNS %.3f ns at %s" \
        $name [expr {min([worst_slack -max {*}$setup_corner], 0.0)}] [total_negative_slack -max {*}$setup_corner] \
        [worst_slack -min {*}$hold_corner] [total_negative_slack -min {*}$hold_corner] $hold_name]
    puts $summary
    set report $::build_dir/reports/$name.rpt
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel $summary
    close $channel
    report_checks -path_delay max {*}$setup_corner -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min {*}$hold_corner -group_path_count 3 -digits 3 >> $report
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Set and bank of an SRAM instance, from its name in the RTL hierarchy
proc sram_slot {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $::sram_name_pattern $name -> set bank]} {
        error "flow: can't tell set and bank of $name"
    }
    list $set $bank
}

proc srams {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master} {
            lappend found $inst
        }
    }
    return $found
}

# Open region: the widest span between the macro columns or east of them,
# as {left right} in microns
proc open_region {} {
    set core_ux [microns [[[ord::get_db_block] getCoreArea] xMax]]
    set columns {}
    foreach inst [srams] {
        set box [$inst getBBox]
        lappend columns [list [microns [$box xMin]] [microns [$box xMax]]]
    }
    set columns [lsort -unique -real -index 0 $columns]
    set open_lx 0
    set open_ux 0
    for {set index 0} {$index < [llength $columns]} {incr index} {
        set left [lindex $columns $index 1]
        set right [expr {$index + 1 < [llength $columns] ? [lindex $columns [expr {$index + 1}] 0] : $core_ux}]
        if {$right - $left > $open_ux - $open_lx} {
            set open_lx $left
            set open_ux $right
        }
    }
    list $open_lx $open_ux
}

# Remove a net that only a tie cell still drives, and the tie cell
proc remove_dead_ties {net} {
    if {[$net getBTermCount] > 0} return
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} return
    set inst [[lindex $iterms 0] getInst]
    if {[[$inst getMaster] getName] ne $::tie_cell} return
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set other [$iterm getNet]
        if {$other eq "NULL" || $other eq $net} continue
        if {[llength [$other getITerms]] > 1 || [$other getBTermCount] > 0} return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Driver of a net: an instance pin or a port
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        if {[$driver getTypeName] eq "dbBTerm"} { return [$driver getName] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *clkp_* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp $::buffer_pattern $master] || [regexp $::inverter_pattern $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Flop that drives a pin, through buffers and inverters
# Repair builds some fanout trees from inverter pairs, so a crossing can sit
# behind inverters at one stage and behind buffers at the next.
proc driving_flop {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [net_driver $net]
        if {$driver eq "NULL" || [$driver getTypeName] eq "dbBTerm"} { return "" }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} { return $inst }
        set master [[$inst getMaster] getName]
        if {![regexp $::buffer_pattern $master] && ![regexp $::inverter_pattern $master]} { return "" }
        set iterm [$inst findITerm A]
    }
    return ""
}

# Spare cells, which the flow places after global placement
proc is_spare {inst} {
    string match spare_* [$inst getName]
}

# Clock port of every scan flop
proc scan_flop_domains {} {
    set domain_of [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [is_spare $inst]} continue
        set clock [clock_port [$inst findITerm CLK]]
        if {$clock eq ""} {
            error "flow: no clock port reaches [$inst getName]"
        }
        dict set domain_of $inst $clock
    }
    return $domain_of
}

# Synchronizer first stages
# A chain must not end on the first stage of a synchronizer, whose output may
# then feed nothing but the second stage. A first stage is named so in the
# synchronizer wrappers, or takes its data from a flop of the other clock and
# feeds one flop of its own clock and nothing else. Held words that cross
# under a handshake, such as the block results, take foreign data too but
# feed the read multiplexer, so they are no first stages.
proc synchronizer_first_stages {domain_of} {
    set found [dict create]
    dict for {inst clock} $domain_of {
        if {[string match $::sync_first_stage_pattern [string map {\\ {}} [$inst getName]]]} {
            dict set found $inst 1
            continue
        }
        set source [driving_flop [$inst findITerm D]]
        if {$source eq "" || ![dict exists $domain_of $source] || [dict get $domain_of $source] eq $clock} continue
        set out [[$inst findITerm Q] getNet]
        if {$out eq "NULL"} continue
        # The chain's own wiring (the next flop's scan input, a scan output)
        # is no functional load
        set loads {}
        foreach entry [loads_past_repeaters $out] {
            set load [lindex $entry 0]
            if {[$load getTypeName] eq "dbBTerm"} {
                if {[string match scan_out* [$load getName]]} continue
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                continue
            }
            lappend loads $entry
        }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0 0]
        if {[$load getTypeName] ne "dbITerm" || [[$load getMTerm] getName] ne "D"} continue
        set next [$load getInst]
        if {[dict exists $domain_of $next] && [dict get $domain_of $next] eq $clock} {
            dict set found $inst 1
        }
    }
    return $found
}

# Loads of a net past buffers and inverters, each with its inversion count
proc loads_past_repeaters {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $::buffer_pattern $master]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} { lappend found {*}[loads_past_repeaters $out $inversions] }
        } elseif {[regexp $::inverter_pattern $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend found {*}[loads_past_repeaters $out [expr {$inversions + 1}]] }
        } else {
            lappend found [list $iterm $inversions]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list $bterm $inversions] }
    }
    return $found
}

# Fanout of the widest net in a repeater tree
proc widest_branch {net} {
    set widest [llength [$net getITerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set out [expr {[regexp $::buffer_pattern $master] ? "X" : [regexp $::inverter_pattern $master] ? "Y" : ""}]
        if {$out ne "" && [[$inst findITerm $out] getNet] ne "NULL"} {
            set widest [expr {max($widest, [widest_branch [[$inst findITerm $out] getNet]])}]
        }
    }
    return $widest
}

# Hold or free the scan enable's buffer tree, from the port down to the
# flops and gates, and return the number of its nets
proc keep_scan_enable_tree {keep} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm scan_en] getNet]]
    set count 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        $net setDoNotTouch $keep
        incr count
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal]} continue
            if {[regexp $::buffer_pattern $master]} {
                set output X
            } elseif {[regexp $::inverter_pattern $master]} {
                set output Y
            } else {
                continue
            }
            $inst setDoNotTouch $keep
            lappend nets [[$inst findITerm $output] getNet]
        }
    }
    return $count
}

# npc boxes near each master's left and right edges, from the edge table:
# a dict of master to width, height and a list of {distance y_low y_high}
# for each side, in nm
proc read_npc_edges {path} {
    set edges [dict create]
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        switch [lindex $line 0] {
            cell {
                lassign $line - master width height
                dict set edges $master [dict create width $width height $height left {} right {}]
            }
            box {
                lassign $line - master side distance y_low y_high
                dict with edges $master {
                    lappend $side [list $distance $y_low $y_high]
                }
            }
            default {
                close $channel
                error "flow: can't read '$line' in $path"
            }
        }
    }
    close $channel
    if {[dict size $edges] == 0} {
        error "flow: no cells in $path"
    }
    return $edges
}

# Side of a placed cell that faces its neighbour, as nearest npc distance
# over merged y intervals: a list of {y_low y_high distance}
proc npc_profile {edges master orient side} {
    if {$orient in {MY R180}} {
        set side [expr {$side eq "left" ? "right" : "left"}]
    }
    set height [dict get $edges $master height]
    set boxes {}
    foreach box [dict get $edges $master $side] {
        lassign $box distance y_low y_high
        if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y_high}] [expr {$height - $y_low}]] y_low y_high
        }
        lappend boxes [list $distance $y_low $y_high]
    }
    set ys [lsort -integer -unique [concat {*}[lmap box $boxes {lrange $box 1 2}]]]
    set profile {}
    foreach y_low [lrange $ys 0 end-1] y_high [lrange $ys 1 end] {
        set nearest ""
        foreach box $boxes {
            lassign $box distance low high
            if {$low <= $y_low && $high >= $y_high && ($nearest eq "" || $distance < $nearest)} {
                set nearest $distance
            }
        }
        if {$nearest eq ""} continue
        set last [lindex $profile end]
        if {[lindex $last 1] == $y_low && [lindex $last 2] == $nearest} {
            lset profile end 1 $y_high
        } else {
            lappend profile [list $y_low $y_high $nearest]
        }
    }
    return $profile
}

# Corners of a profile that stand out towards the neighbour, each with the
# way it faces in y (1 up, -1 down)
proc npc_corners {profile} {
    set corners {}
    set count [llength $profile]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $profile $index] y_low y_high distance
        lassign [lindex $profile [expr {$index - 1}]] - below_high below
        if {$index == 0 || $below_high != $y_low || $below > $distance} {
            lappend corners [list $distance $y_low -1]
        }
        lassign [lindex $profile [expr {$index + 1}]] above_low - above
        if {$index == $count - 1 || $above_low != $y_high || $above > $distance} {
            lappend corners [list $distance $y_high 1]
        }
    }
    return $corners
}

# Shortest distance from a corner to the other side's npc, in nm, over all
# of it or only over the part that the corner faces
proc npc_corner_distance {corner profile facing} {
    lassign $corner corner_distance y way
    set shortest ""
    foreach interval $profile {
        lassign $interval y_low y_high distance
        if {$facing && ($way > 0 ? $y_high <= $y : $y_low >= $y)} continue
        set dx [expr {max(0, $corner_distance + $distance)}]
        set dy [expr {max(0, $y_low - $y, $y - $y_high)}]
        set length [expr {hypot($dx, $dy)}]
        if {$shortest eq "" || $length < $shortest} {
            set shortest $length
        }
    }
    return $shortest
}

# Whether two abutting cells space their npc shapes 0 to 0.27 um apart
# Shapes that touch across the edge merge, but the notch that they can then
# leave is checked like any other space: o21ai_0 beside and2_0 leaves one
# 0.16 um wide.
proc npc_conflict {edges left left_orient right right_orient} {
    set spacing 270
    set left_profile [npc_profile $edges $left $left_orient right]
    set right_profile [npc_profile $edges $right $right_orient left]

    # Check facing edges that overlap in y
    foreach left_interval $left_profile {
        lassign $left_interval left_low left_high left_distance
        foreach right_interval $right_profile {
            lassign $right_interval right_low right_high right_distance
            set gap [expr {$left_distance + $right_distance}]
            if {min($left_high, $right_high) > max($left_low, $right_low) && $gap > 0 && $gap < $spacing} {
                return 1
            }
        }
    }

    # Check corners against the other side
    # A corner that the other side's npc touches is merged into it and has
    # no space of its own.
    foreach {corners profile} [list [npc_corners $left_profile] $right_profile [npc_corners $right_profile] $left_profile] {
        foreach corner $corners {
            if {[npc_corner_distance $corner $profile 0] == 0} continue
            set length [npc_corner_distance $corner $profile 1]
            if {$length ne "" && $length < $spacing} {
                return 1
            }
        }
    }
    return 0
}

# Abutting pairs of placed cells in each row whose npc shapes conflict, as
# {left right} instance pairs
proc npc_pairs {block edges} {
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x $inst]
    }
    set cache [dict create]
    set pairs {}
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        for {set index 1} {$index < [llength $cells]} {incr index} {
            lassign [lindex $cells [expr {$index - 1}]] left_x left
            lassign [lindex $cells $index] right_x right
            if {$left_x + [[$left getMaster] getWidth] != $right_x} continue
            set key [list [[$left getMaster] getName] [$left getOrient] [[$right getMaster] getName] [$right getOrient]]
            foreach master [list [lindex $key 0] [lindex $key 2]] {
                if {![dict exists $edges $master]} {
                    error "flow: $master is not in the npc edge table"
                }
            }
            if {![dict exists $cache $key]} {
                dict set cache $key [npc_conflict $edges {*}$key]
            }
            if {[dict get $cache $key]} {
                lappend pairs [list $left $right]
            }
        }
    }
    return $pairs
}

# Count of npc pairs and the first few by master and orientation
proc report_npc_pairs {prefix pairs} {
    puts "$prefix: [llength $pairs] abutting pairs break npc spacing"
    foreach pair [lrange $pairs 0 9] {
        lassign $pair left right
        puts [format "%s:   %s %s | %s %s (%s, %s)" $prefix \
            [[$left getMaster] getName] [$left getOrient] [[$right getMaster] getName] [$right getOrient] \
            [$left getName] [$right getName]]
    }
}
