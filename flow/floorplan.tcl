# Floorplan

source flow/common.tcl
read_views
read_verilog $synth_netlist
link_design $design
set block [ord::get_db_block]

# Snap a length to a grid
proc snap {value grid} {
    expr {round(double($value) / $grid) * $grid}
}

# Outline
set site_width 0.46
set row_height 2.72
set core_lx [expr {ceil($core_margin / $site_width) * $site_width}]
set core_ly [expr {ceil($core_margin / $row_height) * $row_height}]
set core_ux [expr {$core_lx + [snap $core_width $site_width]}]
set core_uy [expr {$core_ly + [snap $core_height $row_height]}]
set die_ux [expr {$core_ux + $core_lx}]
set die_uy [expr {$core_uy + $core_ly}]
initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $site
source $tracks_script
puts [format "floorplan: %s core %.2f x %.2f um, die %.2f x %.2f um" \
    $revision [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $die_ux $die_uy]

# Macro rows
# Each row's top edge sits 0.8 um above a multiple of 6.9 um, an offset at
# which these SRAMs' top pins are known to route on sky130, so every channel
# is rounded up to that grid.
proc macro_row_bottom {lowest_bottom} {
    set top [expr {$lowest_bottom + $::sram_height - $::macro_top_offset}]
    set top [expr {ceil($top / $::macro_top_grid - 1e-9) * $::macro_top_grid + $::macro_top_offset}]
    expr {$top - $::sram_height}
}
set row_bottom(0) [macro_row_bottom [expr {$core_ly + $south_channel}]]
set row_bottom(1) [macro_row_bottom [expr {$row_bottom(0) + $sram_height + $coarse_channel}]]
set row_bottom(2) [macro_row_bottom [expr {$row_bottom(1) + $sram_height + $fine_channel}]]
set north_channel [expr {$core_uy - $row_bottom(2) - $sram_height}]
if {$north_channel < $tap_free_edge} {
    error "floorplan: north channel of $north_channel um is under $tap_free_edge um"
}
puts [format "floorplan: channels south %.2f, coarse %.2f, fine %.2f, north %.2f um" \
    [expr {$row_bottom(0) - $core_ly}] \
    [expr {$row_bottom(1) - $row_bottom(0) - $sram_height}] \
    [expr {$row_bottom(2) - $row_bottom(1) - $sram_height}] $north_channel]

# Macro columns, one for each set
# Columns from open_column on are packed against the east edge, so that the
# open region lies between the two groups.
set core_span [expr {$core_ux - $core_lx}]
for {set column 0} {$column < 3} {incr column} {
    if {$column < $open_column} {
        set offset [expr {$west_channel + $column * ($sram_width + $column_gap)}]
    } else {
        set offset [expr {$core_span - $east_channel - (3 - $column) * $sram_width - (2 - $column) * $column_gap}]
    }
    set column_left($column) [expr {$core_lx + [snap $offset $site_width]}]
}

# Place the SRAMs by set and bank
foreach inst [srams] {
    lassign [sram_slot $inst] set bank
    set orient [lindex $bank_orient $bank]
    place_macro -macro_name [$inst getName] -location [list $column_left($set) $row_bottom($bank)] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s set %d bank %d at %.2f %.2f %s" [$inst getName] $set $bank \
        $column_left($set) $row_bottom($bank) $orient]
}

# Keep the mouths of the column gaps for routing
# Where a gap between two macros meets a channel, the address and control
# pins of both ports leave the gap, and cells there overflow global routing.
# The blockages are soft, so that the legalizer may still use them.
for {set bank 0} {$bank < 3} {incr bank} {
    for {set column 0} {$column < 2} {incr column} {
        if {$column + 1 == $open_column} continue
        set left [expr {$column_left($column) + $sram_width + $macro_halo}]
        set right [expr {$column_left([expr {$column + 1}]) - $macro_halo}]
        set bottom $row_bottom($bank)
        set top [expr {$bottom + $sram_height}]
        create_blockage -region [list $left $bottom $right [expr {$bottom + $channel_mouth}]] -soft
        create_blockage -region [list $left [expr {$top - $channel_mouth}] $right $top] -soft
    }
}

# Taps, with rows cut around the macros and their halos
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Ports of one group in bit order
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : 0}]
                lappend matched [list $index $name]
            }
        }
        foreach entry [lsort -integer -index 0 $matched] {
            lappend names [lindex $entry 1]
        }
    }
    return $names
}

# Spread pins evenly along one edge between two positions
proc place_edge_pins {edge names from to} {
    set count [llength $names]
    if {$count == 0} return
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set position [expr {$count > 1 ? $from : ($from + $to) / 2.0}]
    foreach name $names {
        switch $edge {
            west  { set layer $::pin_layer_horizontal; set location [list 0 $position] }
            east  { set layer $::pin_layer_horizontal; set location [list $::die_ux $position] }
            south { set layer $::pin_layer_vertical; set location [list $position 0] }
            north { set layer $::pin_layer_vertical; set location [list $position $::die_uy] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    puts [format "floorplan: %d pins on the %s edge from %.2f to %.2f um" $count $edge $from $to]
}

# Spread a group of pins at a pitch, centred on a position
proc centre_edge_pins {edge names centre pitch} {
    set half [expr {($pitch * ([llength $names] - 1)) / 2.0}]
    place_edge_pins $edge $names [expr {$centre - $half}] [expr {$centre + $half}]
}

# West pins: echo stream, core clock and reset
set west_pins [ports {echo_tdata* echo_tuser* echo_tvalid echo_tlast echo_tready rst_n clk}]
# They face the coarse channel rather than the middle of a macro row, whose
# port 0 address pins use the west channel at that height.
set west_centre [expr {($row_bottom(0) + $sram_height + $row_bottom(1)) / 2.0}]
centre_edge_pins west $west_pins $west_centre $west_pin_pitch

# East pins: result stream
set east_pins [ports {result_tready result_tvalid result_tlast result_tdata*}]
centre_edge_pins east $east_pins [expr {$die_uy / 2.0}] $east_pin_pitch

# North pins: AHB-Lite, fabric clock and interrupt
# Write and read data alternate bit by bit, so that each register file
# column reaches both of its pins.
set data_pins {}
foreach write [ports ahb_hwdata*] read [ports ahb_hrdata*] {
    lappend data_pins $write $read
}
set north_pins [concat [ports {ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwrite ahb_hsel ahb_hready \
    ahb_hresetn hclk ahb_hreadyout ahb_hresp irq}] $data_pins]
place_edge_pins north $north_pins {*}$north_pin_span

# South pins: test controls and one pair for each scan chain
set south_pins [ports {test_mode scan_en}]
foreach scan_input [ports scan_in*] scan_output [ports scan_out*] {
    lappend south_pins $scan_input $scan_output
}
place_edge_pins south $south_pins {*}$south_pin_span

# Every port must have a pin
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "floorplan: ports without a pin: $missing"
}

save_checkpoint 2_floorplan
