# Clock tree

source flow/common.tcl
load_checkpoint 8_place_repair {slow fast}
read_flow_constraints
set_dont_use $dont_use
set block [ord::get_db_block]

# Unit clock gates
# Only gates clocked straight from a clock pin count. The register file's
# word gates sit behind their table gate and stay beside their words, so
# that their gated clocks stay short and the padding that balances them is
# put behind the table gate rather than on the trunk.
set unit_gates {}
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    if {![string match $unit_gate_pattern [string map {\\ {}} [$inst getName]]]} continue
    if {[llength [[[$inst findITerm CLK] getNet] getBTerms]] == 0} continue
    lappend unit_gates $inst
}
puts "cts: [llength $unit_gates] unit clock gates"

# Place instances in a block of rows from its lower left corner, in name
# order, and return the block's right edge
proc place_block {insts x y columns} {
    set width 0
    foreach inst $insts {
        set width [expr {max($width, [[$inst getMaster] getWidth])}]
    }
    set height [[[lindex $insts 0] getMaster] getHeight]
    set index 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
        $inst setLocation [expr {$x + ($index % $columns) * $width}] [expr {$y + ($index / $columns) * $height}]
        $inst setPlacementStatus PLACED
        incr index
    }
    expr {$x + $columns * $width}
}

proc block_height {insts columns} {
    expr {int(ceil(double([llength $insts]) / $columns)) * [[[lindex $insts 0] getMaster] getHeight]}
}

# Sort the gates by the port that clocks them
set gates_of(clk) {}
set gates_of(hclk) {}
foreach inst $unit_gates {
    set port clk
    foreach bterm [[[$inst findITerm CLK] getNet] getBTerms] {
        if {[$bterm getName] eq "hclk"} { set port hclk }
    }
    lappend gates_of($port) $inst
}

# Move the hclk gates beside their pin
# They sit in a block of rows just inside the core from the pin on the north
# edge, so that the trunk up to them is short and only it runs while the
# units rest.
set core [$block getCoreArea]
if {[llength $gates_of(hclk)] > 0} {
    set pin_box [[$block findBTerm hclk] getBBox]
    set gate_width [[[lindex $gates_of(hclk) 0] getMaster] getWidth]
    set x [expr {[$pin_box xMin] - ($unit_gate_columns * $gate_width) / 2}]
    set y [expr {[$core yMax] - [block_height $gates_of(hclk) $unit_gate_columns]}]
    place_block $gates_of(hclk) $x $y $unit_gate_columns
    puts [format "cts: %d unit gates placed from (%.2f, %.2f) um beside the hclk pin" \
        [llength $gates_of(hclk)] [microns $x] [microns $y]]
}

# Gather the clk trunk's sinks at a hub
# The unit gates and the registers that no gate covers stand in one block
# where the inner channel nearest the core's middle opens into the open
# region. The builder pads every trunk sink up to the read network's gated
# branch, which spans the core. With the gates at the pin and the registers
# in the open region it padded nearly each sink on its own, and the trunk's
# idle power doubled or halved with the placement. Gathered, they share most
# of the padding.
set ungated {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[$iterm getInst] findITerm SCD] ne "NULL"} {
        lappend ungated [$iterm getInst]
    }
}
set row_bottoms [lsort -unique -integer [lmap inst [srams] { expr {[[$inst getBBox] yMin]} }]]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set hub_y 0
for {set index 1} {$index < [llength $row_bottoms]} {incr index} {
    set channel [expr {([lindex $row_bottoms [expr {$index - 1}]] + [dbu $sram_height] + [lindex $row_bottoms $index]) / 2}]
    if {abs($channel - $middle) < abs($hub_y - $middle)} { set hub_y $channel }
}
set hub_x [dbu [expr {[lindex [open_region] 0] + $macro_halo}]]
set x [place_block $gates_of(clk) $hub_x [expr {$hub_y - [block_height $gates_of(clk) $unit_gate_columns] / 2}] \
    $unit_gate_columns]
place_block $ungated $x [expr {$hub_y - [block_height $ungated $hub_register_columns] / 2}] $hub_register_columns
puts [format "cts: %d unit gates and %d ungated registers placed at the clk hub (%.2f, %.2f) um" \
    [llength $gates_of(clk)] [llength $ungated] [microns $hub_x] [microns $hub_y]]
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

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
clock_tree_synthesis -buf_list $cts_buffers -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew
report_cts

# Drive the core reset by a held tree, ahead of the repairs
source flow/reset_tree.tcl
reset_tree_rebuild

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

# Size down the capture unit's clock trees, which run in idle, ahead of the
# repairs
source flow/idle_recovery.tcl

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
