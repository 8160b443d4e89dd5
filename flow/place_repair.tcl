# Placed timing repair

source flow/common.tcl
load_checkpoint 7_detail_place
read_flow_constraints
set_dont_use $dont_use
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]
set core [$block getCoreArea]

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
puts "place_repair: [llength $unit_gates] unit clock gates"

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
if {[llength $gates_of(hclk)] > 0} {
    set pin_box [[$block findBTerm hclk] getBBox]
    set gate_width [[[lindex $gates_of(hclk) 0] getMaster] getWidth]
    set x [expr {[$pin_box xMin] - ($unit_gate_columns * $gate_width) / 2}]
    set y [expr {[$core yMax] - [block_height $gates_of(hclk) $unit_gate_columns]}]
    place_block $gates_of(hclk) $x $y $unit_gate_columns
    puts [format "place_repair: %d unit gates placed from (%.2f, %.2f) um beside the hclk pin" \
        [llength $gates_of(hclk)] [microns $x] [microns $y]]
}

# Gather the clk trunk's sinks at a hub
# The unit gates and the registers that no gate covers stand in one block at
# the west end of the channel nearest the capture unit's registers, beside
# the clk pin. Only the trunk and the capture clocks run in idle, so the hub
# keeps their wires short, and the long branches to the compute units run
# only while those units work. With the hub in the open region, the trunk and
# the capture clocks crossed the core twice in every cycle. Gathered, the
# trunk's sinks also share most of the padding. The hub is placed before the
# repair, so that the repair builds the buffer trees of its registers'
# outputs from there.
set ungated {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[$iterm getInst] findITerm SCD] ne "NULL"} {
        lappend ungated [$iterm getInst]
    }
}

# Buffers on a net and the cells that they feed
# Walks down through buffers that drive no port, and returns the other loads'
# pins; the buffers go to buffers_var.
proc loads_through_buffers {net buffers_var} {
    upvar $buffers_var buffers
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set out NULL
        if {[regexp $::buffer_pattern [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal]} { set out [$candidate getNet] }
            }
        }
        if {$out ne "NULL" && [llength [$out getBTerms]] == 0} {
            lappend buffers $inst
            set loads [concat $loads [loads_through_buffers $out buffers]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# The only gate that a hub register's output drives follows it to the hub
# Registers and scan inputs aside, and through buffers. The reset
# synchronizers' test mode selects are such gates, and drive the resets of
# the whole core. Left amid the core, the core reset ran from the hub to its
# select and back to the capture and fabric gates, and missed setup and
# recovery by up to 1.3 ns (r92, r93).
set followers {}
set stale_buffers {}
foreach inst $ungated {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    set gates {}
    foreach iterm [loads_through_buffers $net stale_buffers] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" || [$load findITerm CLK] ne "NULL"} continue
        if {[lsearch $gates $load] < 0} { lappend gates $load }
    }
    if {[llength $gates] != 1} continue
    set load [lindex $gates 0]
    if {[lsearch $followers $load] >= 0 || [[$load getMaster] isBlock]} continue
    lappend followers $load
}

# The buffer trees on those outputs were built by the scan stitch's repair
# for the places that global placement gave, amid the core, and would now
# run from the hub out to there and back. They are taken out, and this
# stage's repair builds them again from the hub.
# An inverter on such an output, as the core reset's polarity inverter is,
# follows as well, and so do the buffers behind it.
set queue $followers
while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [loads_through_buffers [$iterm getNet] stale_buffers] {
                set cell [$load getInst]
                if {![regexp {__(clk)?inv_} [[$cell getMaster] getName]] || [$cell isDoNotTouch]} continue
                if {[lsearch $followers $cell] >= 0} continue
                lappend followers $cell
                lappend next $cell
            }
        }
    }
    set queue $next
}
set stale_buffers [lsort -unique $stale_buffers]
if {[llength $stale_buffers] > 0} {
    remove_buffers {*}[lmap inst $stale_buffers { $inst getName }]
}
puts "place_repair: [llength $followers] gates follow the hub registers, [llength $stale_buffers] buffers on their outputs taken out"
foreach inst $followers {
    puts "place_repair: [[$inst getMaster] getName] [$inst getName] follows the hub"
}

# The gates that stand at the hub, and those that stand at their registers
set hub_gates {}
set registers_gates {}
foreach inst $gates_of(clk) {
    if {[lsearch -exact $gates_at_registers [string map {\\ {}} [$inst getName]]] >= 0} {
        lappend registers_gates $inst
    } else {
        lappend hub_gates $inst
    }
}

# So does the logic that feeds only the hub
# A cell whose every load stands at the hub goes there too, and so on back
# through its inputs. The fabric reset's core synchronizer feeds the fabric
# bridge's resets through a gate that otherwise stayed where global placement
# had put it, amid the core, so that the reset crossed the core and back and
# missed recovery by 1.4 ns at global routing (r88). The logic that only the
# hub's gates take as enables comes too: the motion fit unit's gate opens
# while the core reset is asserted, through a gate that stayed amid the core
# and missed setup by 1.2 ns at global routing.
set at_hub [dict create]
foreach inst [concat $ungated $followers $hub_gates] { dict set at_hub [$inst getName] 1 }
set feeders {}
set frontier [concat $ungated $followers $hub_gates]
while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
            set driver NULL
            foreach candidate [[$iterm getNet] getITerms] {
                if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
            }
            if {$driver eq "NULL" || [dict exists $at_hub [$driver getName]]} continue
            if {[$driver findITerm CLK] ne "NULL" || [[$driver getMaster] isBlock]} continue
            set all_at_hub 1
            foreach out [$driver getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                if {[llength [[$out getNet] getBTerms]] > 0} { set all_at_hub 0 }
                foreach load [[$out getNet] getITerms] {
                    if {[$load isInputSignal] && ![dict exists $at_hub [[$load getInst] getName]]} { set all_at_hub 0 }
                }
            }
            if {!$all_at_hub} continue
            dict set at_hub [$driver getName] 1
            lappend feeders $driver
            lappend next $driver
        }
    }
    set frontier $next
}
set followers [concat $followers $feeders]

set capture_y {}
foreach inst $gates_of(clk) {
    if {![string match $hub_capture_gate [string map {\\ {}} [$inst getName]]]} continue
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend capture_y [[[$iterm getInst] getBBox] yMin] }
    }
}
if {[llength $capture_y] == 0} {
    puts "place_repair: no registers behind $hub_capture_gate"
    exit 1
}
set capture_y [expr {[tcl::mathop::+ {*}$capture_y] / [llength $capture_y]}]
set row_bottoms [lsort -unique -integer [lmap inst [srams] { expr {[[$inst getBBox] yMin]} }]]
set hub_y 0
for {set index 1} {$index < [llength $row_bottoms]} {incr index} {
    set channel [expr {([lindex $row_bottoms [expr {$index - 1}]] + [dbu $sram_height] + [lindex $row_bottoms $index]) / 2}]
    if {abs($channel - $capture_y) < abs($hub_y - $capture_y)} { set hub_y $channel }
}
set hub_x [expr {[tcl::mathfunc::min {*}[lmap inst [srams] { [$inst getBBox] xMin }]] + [dbu $macro_halo]}]
set x [place_block $hub_gates $hub_x [expr {$hub_y - [block_height $hub_gates $unit_gate_columns] / 2}] \
    $unit_gate_columns]
set x [place_block $ungated $x [expr {$hub_y - [block_height $ungated $hub_register_columns] / 2}] \
    $hub_register_columns]
if {[llength $followers] > 0} {
    set columns [expr {max(1, int(ceil([llength $followers] / 20.0)))}]
    place_block $followers $x [expr {$hub_y - [block_height $followers $columns] / 2}] $columns
}
puts [format "place_repair: %d unit gates, %d ungated registers and %d cells of their logic (%d feeding only the hub) placed at the clk hub (%.2f, %.2f) um" \
    [llength $hub_gates] [llength $ungated] [llength $followers] [llength $feeders] [microns $hub_x] [microns $hub_y]]

# Put the capture gate at its registers
# Its enable comes straight from echo_tvalid, whose budget counts from the
# registers' mean clock arrival. At the hub the gate's clock came about
# 2.7 ns before that, and the port's path missed setup by 0.229 ns.
foreach inst $registers_gates {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        incr sum_x [$box xMin]
        incr sum_y [$box yMin]
        incr count
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    puts [format "place_repair: %s placed at its %d registers (%.2f, %.2f) um" \
        [string map {\\ {}} [$inst getName]] $count [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

estimate_parasitics -placement
report_stage_timing 8_place_repair_before

# Repair slew, load and fanout
repair_design
puts "place_repair: design rules repaired"

# Repair setup at the slow corner
repair_timing -setup -setup_margin $place_setup_margin {*}$setup_repair_options
puts "place_repair: setup repaired"

# Legalize the new and resized cells
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement

# Report how far the repair moved the hub's cells
set spread 0
foreach inst [concat $hub_gates $ungated] {
    set location [$inst getLocation]
    set spread [expr {max($spread, abs([lindex $location 0] - $hub_x) + abs([lindex $location 1] - $hub_y))}]
}
puts [format "place_repair: hub cells within %.2f um of the hub" [microns $spread]]
estimate_parasitics -placement
report_design_area
report_stage_timing 8_place_repair

save_checkpoint 8_place_repair
