# o21ai_0 beside and2_0, abutting and one site apart

source flow/common.tcl
read_db $::env(NPC_DB)
set block [ord::get_db_block]
remove_fillers
set left_master [[ord::get_db] findMaster sky130_fd_sc_hd__o21ai_0]
set right_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_0]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# Find an upright o21ai_0 with room on its right for an and2_0 and two sites
set rows [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x $inst]
}
set left ""
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    foreach cell [lrange $cells 0 end-1] next [lrange $cells 1 end] {
        lassign $cell x inst
        if {[$inst getMaster] ne $left_master || [$inst getOrient] ne "R0"} continue
        set room [expr {[lindex $next 0] - $x - [$left_master getWidth]}]
        if {$room >= [$right_master getWidth] + 2 * $site} {
            set left $inst
            break
        }
    }
    if {$left ne ""} break
}
if {$left eq ""} {
    error "npc_pair: no upright o21ai_0 with room beside it"
}
set right ""
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $right_master && [$inst getPlacementStatus] eq "PLACED"} {
        set right $inst
        break
    }
}
if {$right eq ""} {
    error "npc_pair: no placed and2_0"
}

# Move the and2_0 against the o21ai_0, then one site away
lassign [$left getLocation] x y
set abutting_x [expr {$x + [$left_master getWidth]}]
foreach {name offset} [list npc_abutting 0 npc_apart $site] {
    $right setOrient R0
    $right setLocation [expr {$abutting_x + $offset}] $y
    write_db $build_dir/$name.odb
    puts [format "npc_pair: %s.odb has %s at (%.3f, %.3f) and %s at (%.3f, %.3f)" $name \
        [$left getName] [microns $x] [microns $y] [$right getName] [microns [expr {$abutting_x + $offset}]] [microns $y]]
}
