# Narrow revision faults

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Raise the die by one row
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row_height}]]

# Widen the core by ten sites
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + 10 * $site_width}] [$core yMax]]

# Remove every third standard cell
# The scan enable tree is held by dont_touch, which refuses the removal.
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    $inst setDoNotTouch 0
    if {[incr count] % 3 == 0} {
        odb::dbInst_destroy $inst
    }
}

# Replace a pin by one shifted along its edge or across it
proc move_pin {name dx dy} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set status [$bpin getPlacementStatus]
    set shapes [lmap box [$bpin getBoxes] {
        list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
        lassign $shape layer lx ly ux uy
        odb::dbBox_create $bpin $layer [expr {$lx + $dx}] [expr {$ly + $dy}] [expr {$ux + $dx}] [expr {$uy + $dy}]
    }
    $bpin setPlacementStatus $status
}

# Move a west pin up by one site
move_pin clk 0 $site_width

# Swap two east pins
set low [[lindex [[$block findBTerm {result_tdata[0]}] getBPins] 0] getBBox]
set high [[lindex [[$block findBTerm {result_tdata[1]}] getBPins] 0] getBBox]
set step [expr {[$high yMin] - [$low yMin]}]
move_pin {result_tdata[0]} 0 $step
move_pin {result_tdata[1]} 0 [expr {-$step}]
