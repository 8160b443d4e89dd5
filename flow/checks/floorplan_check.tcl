# Floorplan and scan check

source flow/common.tcl
load_checkpoint $::env(CHECK_STAGE)
set block [ord::get_db_block]
set failures 0

# Apply a deliberate fault for the check's own test case
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

proc verdict {name ok detail} {
    puts [format "check %-20s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} { incr ::failures }
}

proc box {object} {
    set rect [expr {[catch {$object getBBox} found] ? $object : $found}]
    lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { microns $value }
}

lassign [box [$block getCoreArea]] core_lx core_ly core_ux core_uy
lassign [box [$block getDieArea]] die_lx die_ly die_ux die_uy
set core_w [expr {$core_ux - $core_lx}]
set core_h [expr {$core_uy - $core_ly}]

# Outline: aspect ratio and width of this revision
verdict outline [expr {abs($core_w - $core_width) < 1.0 && abs($core_h - $core_height) < 3.0}] \
    [format "core %.2f x %.2f um, %s revision" $core_w $core_h $revision]
if {$revision ne "narrow"} {
    set aspect [expr {$core_w / $core_h}]
    verdict aspect_ratio [expr {abs($aspect - 1.5) <= 0.02}] [format "%.3f, target 1.5" $aspect]
}

# Utilization: placed cells with buffers, clock tree and taps, without fill
# and decap, over the core area that the macros leave free
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {$core_w * $core_h - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set target [expr {$revision eq "narrow" ? $utilization_narrow : $utilization_base}]
# The base revision is held to the specification's target, which its
# outline misses (runs/014).
verdict utilization [expr {abs($utilization - $target) <= 3.0}] \
    [format "%.1f%% of %.3f mm2 free, target %.0f%%" $utilization [expr {$free_area / 1e6}] $target]

# Macros: inside the core, no overlap, on the grid, fixed, keep-outs
set macros [srams]
set boxes {}
foreach inst $macros {
    lassign [box $inst] lx ly ux uy
    set name [$inst getName]
    set problems {}
    if {$lx < $core_lx - 1e-6 || $ly < $core_ly - 1e-6 || $ux > $core_ux + 1e-6 || $uy > $core_uy + 1e-6} {
        lappend problems "outside the core"
    }
    foreach {edge gap} [list west [expr {$lx - $core_lx}] south [expr {$ly - $core_ly}] \
        east [expr {$core_ux - $ux}] north [expr {$core_uy - $uy}]] {
        if {$gap > 1e-6 && $gap < $tap_free_edge} {
            lappend problems [format "%.2f um from the %s core edge" $gap $edge]
        }
    }
    lassign [$inst getLocation] x y
    if {$x % 5 || $y % 5} { lappend problems "off the manufacturing grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "not fixed" }
    set top_offset [expr {fmod($uy, $macro_top_grid)}]
    if {abs($top_offset - $macro_top_offset) > 0.01} {
        lappend problems [format "top edge %.2f um above the %.1f um grid" $top_offset $macro_top_grid]
    }
    foreach other $boxes {
        lassign $other other_name olx oly oux ouy
        if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
            lappend problems "overlaps $other_name"
        }
    }
    lappend boxes [list $name $lx $ly $ux $uy]
    verdict macro [expr {![llength $problems]}] "$name [join $problems {, }]"
}
verdict macro_count [expr {[llength $macros] == 9}] "[llength $macros] SRAMs"

# Macro orientation by bank row
foreach inst $macros {
    lassign [sram_slot $inst] set bank
    set orient [$inst getOrient]
    verdict orientation [expr {$orient eq [lindex $bank_orient $bank]}] "[$inst getName] bank $bank $orient"
}

# Legalized or only globally placed
# Global placement leaves cells off the rows and partly over macros, so the
# keep-outs are checked after legalization, and before it the supply check
# reads the grid alone.
set core_box [$block getCoreArea]
set site_width [dbu 0.46]
set row_height [dbu 2.72]
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    if {($x - [$core_box xMin]) % $site_width || ($y - [$core_box yMin]) % $row_height} {
        set legal 0
        break
    }
}

# Keep-outs: no standard cell within a macro's halo
if {$legal} {
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        lassign [box $inst] lx ly ux uy
        foreach other $boxes {
            lassign $other name olx oly oux ouy
            if {$lx < $oux + $macro_halo && $olx - $macro_halo < $ux && $ly < $ouy + $macro_halo && $oly - $macro_halo < $uy} {
                incr intruders
                if {$intruders <= 5} { puts "check: [$inst getName] within the halo of $name" }
            }
        }
    }
    verdict halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
} else {
    puts "check halo                 skipped  placement not legalized yet"
}

# Pin sides
# North and south pins stay out of the eastern 15% of both the base and the
# narrow width, because they do not move when the east strip is removed.
set base_limit [expr {(1.0 - $north_south_keepout) * ($base_core_width + 2 * $core_lx)}]
set narrow_limit [expr {(1.0 - $north_south_keepout) * ($narrow_core_width + 2 * $core_lx)}]
proc planned_edge {name} {
    switch -glob $name {
        echo_* - clk - rst_n { return west }
        result_* { return east }
        ahb_* - hclk - irq { return north }
        test_mode - scan_* { return south }
        default { return "" }
    }
}
set misplaced {}
set counts [dict create west 0 east 0 north 0 south 0]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set planned [planned_edge $name]
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq "" || $planned eq ""} {
        lappend misplaced "$name unplaced or unplanned"
        continue
    }
    lassign [box $pin] lx ly ux uy
    set x [expr {($lx + $ux) / 2}]
    set y [expr {($ly + $uy) / 2}]
    set edge [expr {$lx <= $die_lx + 0.01 ? "west" : $ux >= $die_ux - 0.01 ? "east" : $ly <= $die_ly + 0.01 ? "south" : $uy >= $die_uy - 0.01 ? "north" : "inside"}]
    if {$edge ne $planned} {
        lappend misplaced "$name on $edge, planned $planned"
    } elseif {$edge in {north south} && ($x > $base_limit || $x > $narrow_limit)} {
        lappend misplaced [format "%s at x %.2f um, east of %.2f um" $name $x [expr {min($base_limit, $narrow_limit)}]]
    }
    foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
            lappend misplaced "$name on $layer"
        }
    }
    dict incr counts $edge
}
foreach line [lrange $misplaced 0 9] { puts "check: $line" }
verdict pin_sides [expr {![llength $misplaced]}] [format "%s, north and south limit %.2f um (base %.2f, narrow %.2f)" \
    $counts [expr {min($base_limit, $narrow_limit)}] $base_limit $narrow_limit]

# Routing layers: signals on met1 to met4, supply pins on met5
set max_layer [[[$block getTech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set wrong {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "met5"} { lappend wrong "[$bterm getName] pin on [[$box getTechLayer] getName]" }
                }
            }
        }
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_layer} { lappend wrong "[$net getName] on [$layer getName]" }
        }
    }

    # Read the routed wiring, where the router writes signal routes
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set top 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layers [list [$decoder getLayer]]
        if {$op == $odb::dbWireDecoder_TECH_VIA} { lappend layers [[$decoder getTechVia] getTopLayer] }
        if {$op == $odb::dbWireDecoder_VIA} { lappend layers [[$decoder getVia] getTopLayer] }
        foreach layer $layers {
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
                set top [$layer getRoutingLevel]
                set top_name [$layer getName]
            }
        }
    }
    if {$top > $max_layer} { lappend wrong "[$net getName] wire on $top_name" }
}
verdict routing_layers [expr {![llength $wrong]}] "signals up to $signal_layers [join [lrange $wrong 0 4] {, }]"

# Supplies: every supply pin on its net, and both grids whole
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {[$iterm getSigType] eq "POWER" ? $power_net : $ground_net}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr unconnected
            if {$unconnected <= 5} { puts "check: [$inst getName]/[[$iterm getMTerm] getName] not on $expected" }
        }
    }
}
verdict supply_pins [expr {$unconnected == 0}] "$unconnected supply pins off their net"
foreach net [list $power_net $ground_net] {
    set options [expr {$legal ? {} : {-floorplanning}}]
    verdict grid_$net [expr {![catch {check_power_grid -net $net {*}$options}]}] "check_power_grid $options"
}

# Spare cells: fixed, and each one in use or wholly unused
# A spare in use has its output loaded, and may keep a tied input (a scan
# enable held low). An unused spare has every input tied.
set spares 0
set unfixed 0
set in_use 0
set half_used {}
foreach inst [$block getInsts] {
    if {![is_spare $inst] || [[$inst getMaster] getName] eq $tie_cell} continue
    incr spares
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { incr unfixed }
    set loaded 0
    set live 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { set loaded 1 }
        } else {
            set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
            if {$driver eq "NULL" || [$driver getTypeName] ne "dbITerm" || [[[$driver getInst] getMaster] getName] ne $tie_cell} {
                set live 1
            }
        }
    }
    if {$loaded} {
        incr in_use
    } elseif {$live} {
        lappend half_used [$inst getName]
    }
}
if {$spares} {
    verdict spare_cells [expr {$unfixed == 0 && ![llength $half_used]}] \
        "$spares spares, $in_use in use, $unfixed not fixed [join [lrange $half_used 0 4] {, }]"
}

# Scan chains, once stitched
set stitched 0
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL"} {
        set stitched 1
        break
    }
}
if {!$stitched} {
    puts "check scan                 skipped  chains not stitched yet"
} else {
    source flow/checks/scan_chains.tcl
}

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: all passed"
