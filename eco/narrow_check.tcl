# Narrow revision against the base

source flow/common.tcl
set failures 0

proc verdict {name ok detail} {
    puts [format "check %-12s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} { incr ::failures }
}

# Outline, free area, cell area and signal pins of the loaded block
proc block_facts {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set macro_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set pins [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set pins [$bterm getName] [lsort $shapes]
    }
    dict create \
        die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
        core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
        free [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) - $macro_area}] \
        cells $cell_area pins $pins units [$block getDbUnitsPerMicron]
}

# Edge of a pin of the base, from the side its shapes touch
proc base_edge {shapes die} {
    lassign $die die_lx die_ly die_ux die_uy
    lassign [lindex $shapes 0] layer lx ly ux uy
    if {$lx == $die_lx} { return west }
    if {$ux == $die_ux} { return east }
    if {$ly == $die_ly} { return south }
    if {$uy == $die_uy} { return north }
    return inside
}

# Read both layouts
set base_db [expr {[info exists ::env(ECO_BASE_DB)] ? $::env(ECO_BASE_DB) : "$build_root/14_finish.odb"}]
set narrow_db $::env(CHECK_DB)
puts "check: base $base_db"
read_db $base_db
set base [block_facts]
ord::clear
puts "check: narrow $narrow_db"
read_db $narrow_db

# Apply a deliberate fault for the check's own test case
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "check: applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}
set narrow [block_facts]
set units [dict get $base units]

# Outline at the base's height
lassign [dict get $base die] base_die_lx base_die_ly base_die_ux base_die_uy
lassign [dict get $base core] base_core_lx base_core_ly base_core_ux base_core_uy
lassign [dict get $narrow die] die_lx die_ly die_ux die_uy
lassign [dict get $narrow core] core_lx core_ly core_ux core_uy
set strip [expr {$base_die_ux - $die_ux}]
set same_height [expr {$die_ly == $base_die_ly && $die_uy == $base_die_uy && $core_ly == $base_core_ly && $core_uy == $base_core_uy}]
set same_west [expr {$die_lx == $base_die_lx && $core_lx == $base_core_lx}]
set same_strip [expr {$strip > 0 && $base_core_ux - $core_ux == $strip}]
verdict outline [expr {$same_height && $same_west && $same_strip}] \
    [format "die %.2f x %.2f um, core %.2f x %.2f um, strip %.2f um, base height %.2f um" \
        [expr {double($die_ux - $die_lx) / $units}] [expr {double($die_uy - $die_ly) / $units}] \
        [expr {double($core_ux - $core_lx) / $units}] [expr {double($core_uy - $core_ly) / $units}] \
        [expr {double($strip) / $units}] [expr {double($base_die_uy - $base_die_ly) / $units}]]

# Free area at the ratio of the utilizations
# The strip is whole sites, so the ratio may be off by one site column.
set ratio [expr {[dict get $narrow free] / [dict get $base free]}]
set wanted [expr {$utilization_base / $utilization_narrow}]
set site_column [expr {0.46 * $units * ($core_uy - $core_ly)}]
set tolerance [expr {$site_column / [dict get $base free]}]
verdict free_area [expr {abs($ratio - $wanted) <= $tolerance}] \
    [format "%.3f mm2 of %.3f mm2, ratio %.4f, wanted %.4f (%.0f/%.0f)" \
        [expr {[dict get $narrow free] / $units / $units / 1e6}] [expr {[dict get $base free] / $units / $units / 1e6}] \
        $ratio $wanted $utilization_base $utilization_narrow]

# Utilization against the base's
# The narrow revision holds the base's cells in the smaller free area, so its
# utilization is the base's over the free area ratio, within the floorplan
# check's three points. The target itself is the floorplan check's.
set base_utilization [expr {100.0 * [dict get $base cells] / [dict get $base free]}]
set utilization [expr {100.0 * [dict get $narrow cells] / [dict get $narrow free]}]
set expected [expr {$base_utilization / $wanted}]
verdict base_scaled [expr {abs($utilization - $expected) <= 3.0}] \
    [format "utilization %.1f%% against the base's %.1f%% over the free area ratio, %.1f%%" $utilization $base_utilization $expected]

# North, south and west pins as in the base
set base_pins [dict get $base pins]
set narrow_pins [dict get $narrow pins]
set moved {}
set kept 0
set east_names {}
dict for {name shapes} $base_pins {
    set edge [base_edge $shapes [dict get $base die]]
    if {$edge eq "east"} {
        lappend east_names $name
        continue
    }
    if {![dict exists $narrow_pins $name]} {
        lappend moved "$name missing"
    } elseif {[dict get $narrow_pins $name] ne $shapes} {
        lappend moved "$name on $edge: [dict get $narrow_pins $name], base $shapes"
    } else {
        incr kept
    }
}
foreach name [dict keys $narrow_pins] {
    if {![dict exists $base_pins $name]} { lappend moved "$name not in the base" }
}
foreach line [lrange $moved 0 9] { puts "check: $line" }
verdict pins_kept [expr {![llength $moved]}] "$kept north, south and west pins as in the base, [llength $moved] differ"

# East pins moved in with the edge
# Each keeps the base's shape and y position, and the order follows from
# the y positions.
set wrong {}
set base_order {}
set narrow_order {}
foreach name $east_names {
    set base_shapes [dict get $base_pins $name]
    set shifted [lsort [lmap shape $base_shapes {
        lassign $shape layer lx ly ux uy
        list $layer [expr {$lx - $strip}] $ly [expr {$ux - $strip}] $uy
    }]]
    if {![dict exists $narrow_pins $name]} {
        lappend wrong "$name missing"
        continue
    }
    set shapes [dict get $narrow_pins $name]
    if {$shapes ne $shifted} {
        lappend wrong "$name at $shapes, wanted $shifted"
    }
    if {[lindex $shapes 0 3] != $die_ux} {
        lappend wrong "$name off the east edge"
    }
    lappend base_order [list [lindex $base_shapes 0 2] $name]
    lappend narrow_order [list [lindex $shapes 0 2] $name]
}
set base_order [lmap entry [lsort -integer -index 0 $base_order] {lindex $entry 1}]
set narrow_order [lmap entry [lsort -integer -index 0 $narrow_order] {lindex $entry 1}]
if {$base_order ne $narrow_order} {
    lappend wrong "order differs from the base's"
}
foreach line [lrange $wrong 0 9] { puts "check: $line" }
verdict east_pins [expr {![llength $wrong] && [llength $east_names] > 0}] \
    [format "%d pins, south to north %s ... %s, moved in %.2f um" [llength $east_names] \
        [lindex $narrow_order 0] [lindex $narrow_order end] [expr {double($strip) / $units}]]

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: all passed"
