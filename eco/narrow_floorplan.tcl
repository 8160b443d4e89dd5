# Narrow revision floorplan

source flow/common.tcl

# Read the base revision's routed database
set base_db [expr {[info exists ::env(ECO_BASE_DB)] ? $::env(ECO_BASE_DB) : "$build_root/14_finish.odb"}]
read_db $base_db
set base [ord::get_db_block]
puts "eco: base database $base_db"

# Outline of the base
set die [$base getDieArea]
set core [$base getCoreArea]
set base_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set base_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set site_name [[[lindex [$base getRows] 0] getSite] getName]
set site_width [[[lindex [$base getRows] 0] getSite] getWidth]
set units [$base getDbUnitsPerMicron]

# Macros of the base, by instance name
set macros {}
set macro_area 0.0
foreach inst [$base getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros [list [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
}

# Blockages of the base
set blockages {}
foreach blockage [$base getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]]
}

# Signal pins of the base with their edge and shapes
# The edge is the die side that a pin's shapes touch.
set pins {}
foreach bterm [$base getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
        error "eco: base port [$bterm getName] has no pin"
    }
    set pin_box [$bpin getBBox]
    lassign $base_die die_lx die_ly die_ux die_uy
    if {[$pin_box xMin] == $die_lx} {
        set edge west
    } elseif {[$pin_box xMax] == $die_ux} {
        set edge east
    } elseif {[$pin_box yMin] == $die_ly} {
        set edge south
    } elseif {[$pin_box yMax] == $die_uy} {
        set edge north
    } else {
        error "eco: base pin [$bterm getName] is off the die edge"
    }
    set shapes {}
    foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend pins [list [$bterm getName] $edge [$bpin getPlacementStatus] $shapes]
}
puts "eco: [llength $macros] macros, [llength $blockages] blockages and [llength $pins] signal pins read"

# Places of the base's standard cells
# Taps and fill are left out, since the narrow revision makes its own.
set cell_places {}
foreach inst [$base getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    lappend cell_places [list [$inst getName] {*}[$inst getLocation] [$inst getOrient] [$master getWidth]]
}

# Scan chains of the base, in shift order from scan_in to scan_out
set chain_orders {}
for {set chain 0} {[$base findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$base findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    set end_port ""
    while {$net ne "NULL" && $end_port eq ""} {
        set next_flop ""
        foreach entry [loads_past_repeaters $net] {
            set load [lindex $entry 0]
            if {[$load getTypeName] eq "dbBTerm"} {
                if {[string match scan_out* [$load getName]]} { set end_port [$load getName] }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                set next_flop [$load getInst]
            }
        }
        if {$end_port ne "" || $next_flop eq ""} break
        if {[llength $order] > [llength [$base getInsts]]} {
            error "eco: base chain $chain loops"
        }
        lappend order [$next_flop getName]
        set net [[$next_flop findITerm Q] getNet]
    }
    if {$end_port ne "scan_out\[$chain\]"} {
        error "eco: base chain $chain ends at '$end_port'"
    }
    lappend chain_orders $order
}
puts "eco: [llength $cell_places] cell places and [llength $chain_orders] scan chains of\
    [tcl::mathop::+ {*}[lmap order $chain_orders {llength $order}]] flops read"

# Buffers of the base's clock trees
set clock_buffers {}
foreach inst [$base getInsts] {
    if {![regexp $buffer_pattern [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend clock_buffers [$inst getName]
    }
}

# Size the strip
# The free area (core less macros) shrinks by the ratio of the utilizations
# at the base's height. The strip is rounded to whole sites.
lassign $base_core core_lx core_ly core_ux core_uy
set core_w [expr {$core_ux - $core_lx}]
set core_h [expr {$core_uy - $core_ly}]
set free_area [expr {double($core_w) * $core_h - $macro_area}]
set strip [expr {$free_area * (1.0 - $utilization_base / $utilization_narrow) / $core_h}]
set strip [expr {round($strip / $site_width) * $site_width}]
puts [format "eco: strip %.2f um off the east edge, %.3f mm2 free in the base" \
    [expr {double($strip) / $units}] [expr {$free_area / $units / $units / 1e6}]]

# Write the base's netlist
# Sign-off holds the narrow revision's logic to the base's, and the base's
# setup repair rebuilt cones of the frozen netlist (the remap cells), which
# no repair of the narrow revision can repeat. The narrow revision therefore
# starts from the base's final netlist. Taps, fill and antenna diodes are
# left out, since the narrow flow makes its own.
set base_netlist $build_dir/base_netlist.v
write_verilog -remove_cells [list $tap_cell $diode_cell {*}$fill_cells] $base_netlist

# Start again from the base's netlist
# The router holds one design at a time, so the base is cleared once every
# figure of it is read. The buffers of the clock trees are taken out, so that
# the narrow flow builds its own trees. The base's other buffers stay where
# the base has them, because with the narrow flow's own buffering a long net
# in the north strip was routed round its congestion and missed setup by
# 0.97 ns.
ord::clear
read_views
read_verilog $base_netlist
link_design $design
set block [ord::get_db_block]
remove_buffers [lmap name $clock_buffers { sta::find_instance $name }]
puts "eco: base netlist of [llength [$block getInsts]] cells read, [llength $clock_buffers] clock buffers taken out"

# Outline
lassign $base_die die_lx die_ly die_ux die_uy
set narrow_die [list $die_lx $die_ly [expr {$die_ux - $strip}] $die_uy]
set narrow_core [list $core_lx $core_ly [expr {$core_ux - $strip}] $core_uy]
initialize_floorplan -die_area [lmap value $narrow_die {microns $value}] \
    -core_area [lmap value $narrow_core {microns $value}] -site $site_name
source $tracks_script
puts [format "floorplan: %s core %.2f x %.2f um, die %.2f x %.2f um" $revision \
    [microns [expr {[lindex $narrow_core 2] - $core_lx}]] [microns $core_h] \
    [microns [expr {[lindex $narrow_die 2] - $die_lx}]] [microns [expr {$die_uy - $die_ly}]]]

# Find the base's open region, the widest span between macro columns or east
# of the last one. Macros and blockages east of it move in with the edge, so
# that the strip comes out of the open region.
set spans {}
foreach macro $macros {
    lassign $macro name x y orient
    set width [[[$block findInst $name] getMaster] getWidth]
    lappend spans [list $x [expr {$x + $width}]]
}
set spans [lsort -unique -integer -index 0 $spans]
set open_ux $core_ux
set widest 0
for {set index 0} {$index < [llength $spans]} {incr index} {
    set left [lindex $spans $index 1]
    set right [expr {$index + 1 < [llength $spans] ? [lindex $spans [expr {$index + 1}] 0] : $core_ux}]
    if {$right - $left > $widest} {
        set widest [expr {$right - $left}]
        set open_ux $right
    }
}
proc moved_x {x} {
    expr {$x >= $::open_ux ? $x - $::strip : $x}
}

# Place the SRAMs where the base has them, less the strip east of the open
# region
foreach macro $macros {
    lassign $macro name x y orient
    set x [moved_x $x]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: macro $name of the base is not in the netlist"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set east_gap [microns [expr {[lindex $narrow_core 2] - [$box xMax]}]]
    if {$east_gap < 0 || ($east_gap > 1e-6 && $east_gap < $tap_free_edge)} {
        error [format "eco: %s ends %.2f um from the new east core edge" $name $east_gap]
    }
    puts [format "floorplan: %s at %.2f %.2f %s" $name [microns $x] [microns $y] $orient]
}

# Write the base's places and chains for placement and stitching
# Cells keep the base's places, and those east of the open region move in
# with the east macros. The cells in the part of the open region that the
# narrow revision gives up, which the base holds to a low density, go to its
# new east side, just clear of the macros' halo. The legalizer then finds
# them free sites.
set open_edge [expr {$open_ux - $strip - [dbu $macro_halo]}]
set places_file $build_dir/base_places.txt
set channel [open $places_file w]
set cleared 0
foreach place $cell_places {
    lassign $place name x y orient width
    if {$x >= $open_ux} {
        set x [expr {$x - $strip}]
    } elseif {$x + $width > $open_edge} {
        set x [expr {$core_lx + (($open_edge - $width - $core_lx) / $site_width) * $site_width}]
        incr cleared
    }
    puts $channel [list place $name $x $y $orient]
}
set index 0
foreach order $chain_orders {
    puts $channel [list chain $index {*}$order]
    incr index
}
close $channel
puts "floorplan: $places_file written, $cleared cells moved out of the strip"

# Copy the blockages
foreach blockage $blockages {
    lassign $blockage lx ly ux uy soft density
    set lx [moved_x $lx]
    set ux [moved_x $ux]
    set copy [odb::dbBlockage_create $block $lx $ly $ux $uy]
    if {$soft} { $copy setSoft }
    if {$density > 0} { $copy setMaxDensity $density }
}

# Taps, with rows cut around the macros and their halos
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Copy the pins
# North, south and west pins keep the base's shapes. East pins keep their
# shapes and y positions and move in with the edge.
set tech [ord::get_db_tech]
set counts [dict create west 0 east 0 north 0 south 0]
foreach pin $pins {
    lassign $pin name edge status shapes
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: port $name of the base is not in the netlist"
    }
    set shift [expr {$edge eq "east" ? -$strip : 0}]
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
        lassign $shape layer lx ly ux uy
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$lx + $shift}] $ly [expr {$ux + $shift}] $uy
    }
    $bpin setPlacementStatus $status
    dict incr counts $edge
}
puts "floorplan: pins copied from the base, $counts"

# Every port must have a pin
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "eco: ports without a pin: $missing"
}

save_checkpoint 2_floorplan
