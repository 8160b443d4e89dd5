# Global placement

source flow/common.tcl
load_checkpoint 4_scan_replace
set block [ord::get_db_block]
read_flow_constraints
set_dont_use $dont_use

# Keep a site free beside tie cells, which break npc.2 where they abut some
# cells.
set_placement_padding -masters $tie_cell -left 1 -right 1

# Find the macro columns, the macro field and the open region
set core [$block getCoreArea]
set columns {}
set field_ly Inf
set field_uy 0
set row_bottoms {}
foreach inst [srams] {
    set box [$inst getBBox]
    lappend columns [list [microns [$box xMin]] [microns [$box xMax]]]
    lappend row_bottoms [microns [$box yMin]]
    set field_ly [expr {min($field_ly, [microns [$box yMin]])}]
    set field_uy [expr {max($field_uy, [microns [$box yMax]])}]
}
set columns [lsort -unique -real -index 0 $columns]
lassign [open_region] open_lx open_ux
puts [format "global_place: open region from x %.2f to %.2f um" $open_lx $open_ux]

# Cap the density of the horizontal channels during global placement only.
# Taps lie under the caps, which the legalizer's check would refuse, and the
# read network needs no cap once it is placed.
set caps {}
set channel_bottom [microns [$core yMin]]
foreach row_bottom [lsort -real -unique $row_bottoms] {
    set west_end [expr {$open_lx - $channel_open}]
    set east_start [expr {$open_ux + $channel_open}]
    if {$west_end > [microns [$core xMin]]} {
        lappend caps [create_blockage -region [list [microns [$core xMin]] $channel_bottom $west_end $row_bottom] \
            -max_density $channel_density]
    }
    if {$east_start < [microns [$core xMax]]} {
        lappend caps [create_blockage -region [list $east_start $channel_bottom [microns [$core xMax]] $row_bottom] \
            -max_density $channel_density]
    }
    set channel_bottom [expr {$row_bottom + $sram_height}]
}

# Cap the north strip
if {$north_density < 100} {
    lappend caps [create_blockage -region [list [microns [$core xMin]] $channel_bottom \
        [expr {$open_lx + $macro_halo}] [microns [$core yMax]]] -max_density $north_density]
}

# Cap the part of the open region that the narrow revision gives up
# The base then places its cells as the narrow revision does, and keeps the
# strip for wires. Left free, the wider open region drew the complex
# correlator into it and the coefficient table along the north strip, which
# overflowed the north strip (runs/014).
if {$revision ne "narrow" && $open_ux - $open_lx > $narrow_strip} {
    lappend caps [create_blockage -region [list [expr {$open_ux - $narrow_strip}] [microns [$core yMin]] \
        $open_ux [microns [$core yMax]]] -max_density $strip_density]
}

# Cap the column gaps and the west and east channels along the macro field
set gap_left [microns [$core xMin]]
foreach column [concat $columns [list [list [microns [$core xMax]] 0]]] {
    lassign $column column_lx column_ux
    if {$gap_left != $open_lx && $column_lx > $gap_left} {
        lappend caps [create_blockage -region [list $gap_left $field_ly $column_lx $field_uy] -max_density $gap_density]
    }
    set gap_left $column_ux
}

# Place the capture registers at their macro's data pins
# Each read data pin has half a cycle to its capture register, whose outputs
# go to the set mux along the same channel. Left to the placer, registers
# drift toward the mux, and their pin nets cross the macro rows. Each one is
# put in the first free site of the row outside its pin's edge, in pin
# order, and held while the rest is placed.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set core_lx [$core xMin]
set core_ly [$core yMin]
set occupied [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set held {}
foreach inst [srams] {
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set captures {}
    foreach iterm [$inst getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] ne $inst && [[$load getMTerm] getName] eq "D"} {
                lappend captures [list $pin_x $pin_y [$load getInst]]
            }
        }
    }
    foreach capture [lsort -integer -index 0 $captures] {
        lassign $capture pin_x pin_y flop
        set width [[$flop getMaster] getWidth]
        if {$pin_y < $middle} {
            set index [expr {int(floor(([$box yMin] - [dbu $macro_halo] - $row_height - $core_ly) / double($row_height)))}]
        } else {
            set index [expr {int(ceil(([$box yMax] + [dbu $macro_halo] - $core_ly) / double($row_height)))}]
        }
        set y [expr {$core_ly + $index * $row_height}]
        set x [expr {$core_lx + round(($pin_x - $width / 2 - $core_lx) / double($site_width)) * $site_width}]
        set moved 1
        while {$moved} {
            set moved 0
            foreach span [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}] {
                lassign $span left right
                if {$x < $right && $x + $width > $left} {
                    set x [expr {$core_lx + int(ceil(($right - $core_lx) / double($site_width))) * $site_width}]
                    set moved 1
                }
            }
        }
        $flop setOrient [dict get $row_orient $y]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        dict lappend occupied $y [list $x [expr {$x + $width}]]
        lappend held $flop
    }
}
puts "global_place: [llength $held] capture registers placed at their macro pins"

global_placement -timing_driven -density $place_density
foreach flop $held {
    $flop setPlacementStatus PLACED
}
foreach cap $caps {
    odb::dbBlockage_destroy $cap
}
estimate_parasitics -placement
report_design_area

save_checkpoint 5_global_place
