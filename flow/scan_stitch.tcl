# Scan stitching

source flow/common.tcl
load_checkpoint 5_global_place
read_flow_constraints
set_dont_use $dont_use
set block [ord::get_db_block]

# Scan flops by clock domain
set domain_of [scan_flop_domains]
set flops [dict create]
dict for {inst clock} $domain_of {
    dict lappend flops $clock $inst
}
set total [dict size $domain_of]
dict for {clock members} $flops {
    puts "scan_stitch: $clock clocks [llength $members] flops"
}
set first_stages [synchronizer_first_stages $domain_of]
puts "scan_stitch: [dict size $first_stages] synchronizer first stages"

# Share the chains between the domains
# The split that makes the longest chain shortest gives each domain its
# share. The SDC times the scan ports by the split, so the two must agree.
set core_count [expr {[dict exists $flops clk] ? [llength [dict get $flops clk]] : 0}]
set fabric_count [expr {[dict exists $flops hclk] ? [llength [dict get $flops hclk]] : 0}]
if {[llength [dict keys $flops]] > [expr {($core_count > 0) + ($fabric_count > 0)}]} {
    error "scan_stitch: flops on clocks other than clk and hclk: [dict keys $flops]"
}
set best ""
for {set share 1} {$share < $scan_chains} {incr share} {
    set longest [expr {max(int(ceil(double($core_count) / ($scan_chains - $share))), \
        int(ceil(double($fabric_count) / $share)))}]
    if {$best eq "" || $longest < $best} {
        set best $longest
        set best_share $share
    }
}
if {$total > 0 && $best_share != $fabric_scan_chains} {
    error "scan_stitch: $core_count core and $fabric_count fabric flops want $best_share fabric chains,\
        the SDC has $fabric_scan_chains: set fabric_scan_chains to $best_share in both SDC files"
}
set chains_of [dict create clk [expr {$scan_chains - $fabric_scan_chains}] hclk $fabric_scan_chains]

proc location {inst} {
    lassign [$inst getLocation] x y
    list [microns $x] [microns $y]
}

# Order one stripe of flops
# The west half runs north and the east half back south, so that both ends
# of the chain lie near the scan pins on the south edge.
proc order_stripe {members} {
    set placed [lmap inst $members { concat $inst [location $inst] }]
    set placed [lsort -real -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set west [lsort -real -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 2 [lrange $placed $half end]]
    lmap entry [concat $west $east] { lindex $entry 0 }
}

# Cut each domain into vertical stripes, one for each chain, core chains
# first
set chains {}
dict for {clock count} $chains_of {
    if {![dict exists $flops $clock]} continue
    set members [lsort -real -index 1 [lmap inst [dict get $flops $clock] { concat $inst [location $inst] }]]
    set size [llength $members]
    for {set index 0} {$index < $count} {incr index} {
        set from [expr {($size * $index) / $count}]
        set to [expr {($size * ($index + 1)) / $count - 1}]
        set stripe [lmap entry [lrange $members $from $to] { lindex $entry 0 }]
        lappend chains [list $clock [order_stripe $stripe]]
    }
}

# Lend a reset flop to every chain that has none
# A stripe can hold only data flops and synchronizer first stages. It then
# takes the nearest suitable flop of another chain of its domain that keeps
# one of its own.
proc end_candidate {inst first_stages} {
    expr {![dict exists $first_stages $inst] && [$inst findITerm RESET_B] ne "NULL"}
}

proc candidates {order first_stages} {
    lmap inst $order { if {[end_candidate $inst $first_stages]} { set inst } else continue }
}

for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] clock order
    if {[llength [candidates $order $first_stages]]} continue
    lassign [location [lindex $order end]] end_x end_y
    set best ""
    for {set donor 0} {$donor < [llength $chains]} {incr donor} {
        lassign [lindex $chains $donor] donor_clock donor_order
        if {$donor == $index || $donor_clock ne $clock} continue
        set offered [candidates $donor_order $first_stages]
        if {[llength $offered] < 2} continue
        foreach inst $offered {
            lassign [location $inst] x y
            set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set lent $inst
                set lender $donor
            }
        }
    }
    if {$best eq ""} {
        error "scan_stitch: no chain on $clock can lend a reset flop to chain $index"
    }
    # Give the lender the borrower's first flop in return, so that the
    # chains of a clock stay within one flop of each other
    lassign [lindex $chains $lender] lender_clock lender_order
    set position [lsearch -exact $lender_order $lent]
    set returned [lindex $order 0]
    lset chains $lender [list $lender_clock [concat [list $returned] [lreplace $lender_order $position $position]]]
    lset chains $index [list $clock [concat [lrange $order 1 end] [list $lent]]]
    puts [format "scan_stitch: chain %d borrows %s from chain %d, %.1f um away" $index [$lent getName] $lender $best]
}

# End every chain on a reset flop that is no first stage
# A data flop without reset at the end would leave its scan output unknown
# after reset in functional mode.
proc chain_end_fixed {order first_stages} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index]
        if {[dict exists $first_stages $inst] || [$inst findITerm RESET_B] eq "NULL"} continue
        return [concat [lreplace $order $index $index] [list $inst]]
    }
    error "scan_stitch: a chain holds no reset flop outside the synchronizer first stages"
}

# Net on an output pin, made if the pin drives nothing
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name [[ord::get_db_block] makeNewNetName]
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Stitch the chains to the scan ports, core chains from the west
set index 0
foreach chain $chains {
    lassign $chain clock order
    set order [chain_end_fixed $order $first_stages]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    # Feed the first flop from scan_in
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    set previous $net
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
        $scan_data connect $previous
        set previous [output_net [$inst findITerm Q]]
    }

    # Drive scan_out from the last flop in place of its tie cell
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        remove_dead_ties $tied
    }
    $scan_out connect $previous
    puts [format "scan_stitch: chain %d on %s, %d flops, ends at %s" $index $clock [llength $order] \
        [[lindex $order end] getName]]
    incr index
}

# Buffer the ports and repair the scan enable tree
# The scan enable reaches every flop and clock gate, so repair builds its
# buffer tree under the fanout limit.
set_max_fanout $max_fanout [current_design]
buffer_ports
repair_design
report_design_area

# Keep the scan enable tree
# Its paths are left untimed, so later repairs would take its buffers out
# and leave nets over the fanout limit.
set kept [keep_scan_enable_tree 1]
puts "scan_stitch: scan enable tree of $kept nets kept"

save_checkpoint 6_scan_stitch
