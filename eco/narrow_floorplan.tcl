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

# Start again from the frozen netlist
# The router holds one design at a time, so the base is cleared once every
# figure of it is read.
ord::clear
read_views
read_verilog $synth_netlist
link_design $design
set block [ord::get_db_block]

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
