# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# Find the macro rows and the open region
set row_spans {}
foreach inst [srams] {
    set box [$inst getBBox]
    lappend row_spans [list [microns [$box yMin]] [microns [$box yMax]]]
}
set row_spans [lsort -unique -real -index 0 $row_spans]
lassign [open_region] open_lx open_ux
set field_uy [lindex $row_spans end 1]

# Regions that take islands, as {name lx ly ux uy}
# The base's share of the narrow revision's strip is left out: the base
# holds it nearly free of cells, and the narrow revision has none of it.
# The mouths are the ends of the two inner channels, at the core edges and
# at the open region, each channel_open long. The rest of each inner channel
# carries the read network and gets no island.
set shared_ux [expr {$revision eq "narrow" ? $open_ux : $open_ux - $narrow_strip - $macro_halo}]
set regions [list [list open_region $open_lx $core_ly $shared_ux $core_uy] \
    [list north_strip $core_lx $field_uy $shared_ux $core_uy] \
    [list north_strip $open_ux $field_uy $core_ux $core_uy]]
for {set index 1} {$index < [llength $row_spans]} {incr index} {
    set channel_ly [lindex $row_spans [expr {$index - 1}] 1]
    set channel_uy [lindex $row_spans $index 0]
    foreach {name lx} [list west $core_lx open_west [expr {$open_lx - $channel_open}] \
        open_east $open_ux east [expr {$core_ux - $channel_open}]] {
        lappend regions [list mouth_${index}_$name $lx $channel_ly [expr {$lx + $channel_open}] $channel_uy]
    }
}

# Largest distance from any point of a region to the nearest island centre
proc island_reach {region centres} {
    lassign $region name lx ly ux uy
    set worst 0.0
    for {set x $lx} {$x <= $ux + 1e-6} {set x [expr {$x + 10.0}]} {
        for {set y $ly} {$y <= $uy + 1e-6} {set y [expr {$y + 10.0}]} {
            set nearest Inf
            foreach centre $centres {
                lassign $centre cx cy
                set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
            }
            set worst [expr {max($worst, $nearest)}]
        }
    }
    return $worst
}

# Island centres
# One column runs up the middle of the open region that both revisions
# share, and the north strip has islands at an even pitch on either side of
# the open region. The pitches follow from the
# reach: a point at the edge of the open region, or at the top of the north
# strip, is within the region's reach of an island.
proc even_centres {from to pitch} {
    set count [expr {max(1, int(ceil(($to - $from) / $pitch - 1e-9)))}]
    set step [expr {($to - $from) / $count}]
    lmap index [lsearch -all [lrepeat $count x] x] {expr {$from + ($index + 0.5) * $step}}
}

# Spares that the netlist already holds, as in the narrow revision
set found 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { incr found }
}

if {!$found} {
    set column_x [expr {($open_lx + $open_ux) / 2.0}]
    set half_open [expr {max($column_x - $open_lx, $shared_ux - $column_x)}]
    set column_pitch [expr {2.0 * sqrt([dict get $spare_reach open_region] ** 2 - $half_open ** 2)}]
    set half_north [expr {($core_uy - $field_uy) / 2.0}]
    set strip_pitch [expr {2.0 * sqrt([dict get $spare_reach north_strip] ** 2 - $half_north ** 2)}]
    set centres {}
    foreach y [even_centres $core_ly $core_uy $column_pitch] {
        lappend centres [list $column_x $y]
    }
    set north_y [expr {$field_uy + $half_north}]
    foreach x [concat [even_centres $core_lx $open_lx $strip_pitch] [even_centres $open_ux $core_ux $strip_pitch]] {
        lappend centres [list $x $north_y]
    }
    foreach region [lrange $regions 3 end] {
        lassign $region name lx ly ux uy
        lappend centres [list [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]]
    }

    # One more island at the read data's output buffers
    # A change to the register file's read multiplexer meets the read data
    # there, with little of the cycle left after the output delay, so this
    # island also holds an AND-OR term and a driver for each of eight bits.
    set sum_x 0.0
    set buffers 0
    foreach bterm [$block getBTerms] {
        if {![string match ahb_hrdata* [$bterm getName]]} continue
        set driver [net_driver [$bterm getNet]]
        if {$driver eq "NULL" || [$driver getTypeName] ne "dbITerm"} continue
        set sum_x [expr {$sum_x + [microns [lindex [[$driver getInst] getLocation] 0]]}]
        incr buffers
    }
    if {!$buffers} { error "spare_cells: no buffer drives the read data" }
    set bus_x [expr {min($sum_x / $buffers, $shared_ux - 30.0)}]
    lappend centres [list $bus_x [expr {$core_uy - 8.0}]]
    set bus_island [expr {[llength $centres] - 1}]

    # Rows by their bottom edge, with orientation
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [microns [$site getHeight]]
    set site_width [microns [$site getWidth]]
    set row_orient [dict create]
    foreach row [$block getRows] {
        dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
    }

    # Make each island, its cells in three rows about the centre
    # Every input is tied low through the island's tie cells, at most
    # spare_tie_loads pins each, so that the flops sit in reset with their
    # clocks stopped and every output is a constant.
    set island 0
    foreach centre $centres {
        lassign $centre cx cy
        set tag [format "spare_%02d" $island]
        set cells {}
        set mix [expr {$island == $bus_island ? [concat $spare_mix $spare_bus_mix] : $spare_mix}]
        foreach {kind count} $mix {
            for {set copy 0} {$copy < $count} {incr copy} {
                set name ${tag}_${kind}_$copy
                if {[lsearch -exact -index 0 $cells $name] >= 0} { set name ${tag}_${kind}_bus_$copy }
                lappend cells [list $name sky130_fd_sc_hd__$kind]
            }
        }
        set ties {}
        set tie_loads $spare_tie_loads
        set placed_rows [dict create -1 {} 0 {} 1 {}]
        set row_lengths [dict create -1 0.0 0 0.0 1 0.0]
        set next_row 0
        foreach cell $cells {
            lassign $cell name master_name
            set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
                if {$tie_loads == $spare_tie_loads} {
                    set tie_name ${tag}_tie_[llength $ties]
                    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] $tie_name]
                    set tie_net [odb::dbNet_create $block ${tie_name}_low]
                    [$tie findITerm LO] connect $tie_net
                    lappend ties $tie
                    dict lappend placed_rows $next_row $tie
                    dict set row_lengths $next_row [expr {[dict get $row_lengths $next_row] + [microns [[$tie getMaster] getWidth]]}]
                    set tie_loads 0
                }
                $iterm connect $tie_net
                incr tie_loads
            }
            dict lappend placed_rows $next_row $inst
            dict set row_lengths $next_row [expr {[dict get $row_lengths $next_row] + [microns [[$inst getMaster] getWidth]]}]
            set next_row [expr {$next_row == 1 ? -1 : $next_row + 1}]
        }

        # Place the rows side by side about the centre
        set centre_row [expr {round(($cy - $core_ly) / $row_height)}]
        dict for {offset insts} $placed_rows {
            set y [dbu [expr {$core_ly + ($centre_row + $offset) * $row_height}]]
            set x [expr {$cx - [dict get $row_lengths $offset] / 2.0 - $site_width * [llength $insts] / 2.0}]
            set x [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
            foreach inst $insts {
                $inst setOrient [dict get $row_orient $y]
                $inst setLocation [dbu $x] $y
                $inst setPlacementStatus PLACED
                set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $site_width}]
            }
        }
        incr island
    }
    global_connect
    puts "spare_cells: $island islands made"
} else {
    puts "spare_cells: $found spare cells taken from the netlist"
}

# Legalize with the rest, then fix them
detailed_placement
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend spares $inst }
}
foreach inst $spares {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { $net setDoNotTouch 1 }
    }
}

# Check every spare: inputs on a tie, outputs unloaded, no clock
set faults {}
set counts [dict create]
set area 0.0
set island_boxes [dict create]
foreach inst $spares {
    set master [$inst getMaster]
    set name [$inst getName]
    regexp {^(spare_[0-9]+)_} $name -> tag
    dict lappend island_boxes $tag [$inst getBBox]
    dict incr counts [string map {sky130_fd_sc_hd__ {}} [$master getName]]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
            if {$driver eq "NULL" || [$driver getTypeName] ne "dbITerm" || [[[$driver getInst] getMaster] getName] ne $tie_cell} {
                lappend faults "$name/$pin not tied"
            }
        } elseif {[$master getName] eq $tie_cell} {
            foreach load [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
                if {![string match spare_* [[$load getInst] getName]]} { lappend faults "$name/$pin drives [[$load getInst] getName]" }
            }
        } elseif {$net ne "NULL"} {
            lappend faults "$name/$pin is loaded"
        }
    }
}

# Keep every island out of the narrow revision's strip
# The strip's cells move to its west edge in the narrow revision, where a
# fixed island would overlap them.
if {$revision ne "narrow"} {
    set strip_lx [dbu [expr {$open_ux - $narrow_strip - $macro_halo}]]
    set strip_ux [dbu $open_ux]
    foreach inst $spares {
        set box [$inst getBBox]
        if {[$box xMax] > $strip_lx && [$box xMin] < $strip_ux} { lappend faults "[$inst getName] in the narrow strip" }
    }
}

# Reach of the islands over each kind of region
set centres {}
dict for {tag boxes} $island_boxes {
    set sum_x 0.0
    set sum_y 0.0
    foreach box $boxes {
        set sum_x [expr {$sum_x + [microns [$box xMin]] + [microns [$box xMax]]}]
        set sum_y [expr {$sum_y + [microns [$box yMin]] + [microns [$box yMax]]}]
    }
    lappend centres [list [expr {$sum_x / (2 * [llength $boxes])}] [expr {$sum_y / (2 * [llength $boxes])}]]
}
set reach [dict create]
foreach region $regions {
    regsub {_[0-9]+_.*} [lindex $region 0] {} kind
    set worst [island_reach $region $centres]
    if {![dict exists $reach $kind] || $worst > [dict get $reach $kind]} { dict set reach $kind $worst }
}
dict for {kind worst} $reach {
    puts [format "spare_cells: %-12s within %.0f um of an island (reach %.0f um)" $kind $worst [dict get $spare_reach $kind]]
    set limit [dict get $spare_reach $kind]
    if {$worst > $limit} { lappend faults [format "%s reaches %.0f um, over %.0f" $kind $worst $limit] }
}
puts [format "spare_cells: %d cells in %d islands, %.0f um2, %s" [llength $spares] [dict size $island_boxes] $area $counts]
if {[llength $faults]} {
    error "spare_cells: [llength $faults] faults: [join [lrange $faults 0 4] {, }]"
}
