# Abstract and netlist read-back

source flow/settings.tcl
set failures 0

proc verdict {name ok detail} {
    puts [format "handoff read %-12s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} { incr ::failures }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $::env(LEF)
read_verilog $::env(NETLIST)
link_design mnav
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set supplies [list $power_net POWER $ground_net GROUND]
set block_layers {met1 met2 met3 met4}
set grid_layer met5

# Check the abstract's class and outline
set master [[ord::get_db] findMaster mnav]
set units [$tech getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
verdict class [expr {[$master getType] eq "BLOCK"}] "[$master getType], $width x $height um"

# Check that signal pins lie on met1 to met4 at the outline, and supply pins on met5
set pins [dict create]
set misplaced {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    dict set pins $name [$mterm getSigType]
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            lappend layers $layer
            set on_edge [expr {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= [$master getWidth] \
                || [$box yMax] >= [$master getHeight]}]
            if {[dict exists $supplies $name]} {
                if {$layer ne $grid_layer} { lappend misplaced "$name on $layer" }
            } elseif {$layer ni $block_layers || !$on_edge} {
                lappend misplaced "$name on $layer"
            }
        }
    }
    if {![llength $layers]} { lappend misplaced "$name without a shape" }
}
verdict pin_layers [expr {![llength $misplaced]}] "[dict size $pins] pins; [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Check the supply pins' use
set wrong {}
dict for {name use} $supplies {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $use} { lappend wrong $name }
}
verdict supply_pins [expr {![llength $wrong]}] "$power_net POWER and $ground_net GROUND on $grid_layer; wrong: $wrong"

# Check that met1 to met4 are blocked over the whole outline, and met5 not at all
set covered {}
set grid_blocked 0
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    set name [$layer getName]
    if {$name eq $grid_layer} { incr grid_blocked }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        lappend covered $name
    }
}
set open {}
foreach layer $block_layers {
    if {$layer ni $covered} { lappend open $layer }
}
verdict blockages [expr {![llength $open] && $grid_blocked == 0}] \
    "[join $block_layers {, }] blocked over the outline (open: $open); $grid_blocked $grid_layer blockages"

# Check that the netlist's ports and the abstract's pins match
set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
}
set no_pin {}
foreach port $ports {
    if {![dict exists $pins $port]} { lappend no_pin $port }
}
set no_port {}
foreach pin [dict keys $pins] {
    if {$pin ni $ports && ![dict exists $supplies $pin]} { lappend no_port $pin }
}
verdict ports [expr {![llength $no_pin] && ![llength $no_port]}] \
    "[llength $ports] ports in [file tail $::env(NETLIST)]; without a pin: $no_pin; pins without a port: $no_port"

# Check every cell's supply pins where the netlist has them
set instances [llength [$block getInsts]]
if {[$block findBTerm $power_net] ne "NULL"} {
    set crossed 0
    set checked 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set use [[$iterm getMTerm] getSigType]
            if {$use ni {POWER GROUND}} continue
            incr checked
            set net [$iterm getNet]
            set expected [expr {$use eq "POWER" ? $power_net : $ground_net}]
            if {$net eq "NULL" || [$net getName] ne $expected} { incr crossed }
        }
    }
    verdict supplies [expr {$crossed == 0 && $checked > 0}] "$checked supply pins of $instances instances, $crossed not on their own net"
} else {
    verdict instances [expr {$instances > 0}] "$instances instances linked"
}

if {$failures} {
    puts "handoff read: $failures checks failed"
    exit 1
}
