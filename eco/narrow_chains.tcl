# Narrow revision scan chains

source flow/common.tcl
load_checkpoint 5_global_place
read_flow_constraints
set_dont_use $dont_use
set block [ord::get_db_block]

# Read the base's chains
# The narrow revision shifts its flops in exactly the base's order, with the
# same flop at each end, because sign-off holds its logic to the base's. The
# base's netlist already holds these chains, with the inverter pairs that
# the base's repairs put on them, so they are checked here and not stitched
# again: stitching them anew would change the logic at the scan ports.
set places_file $build_dir/base_places.txt
set channel [open $places_file]
set chains {}
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] ne "chain"} continue
    lappend chains [lrange $line 2 end]
}
close $channel
if {[llength $chains] != $scan_chains} {
    error "narrow_chains: $places_file holds [llength $chains] chains, the flow has $scan_chains"
}

# Check that the chains hold every scan flop once
set domain_of [scan_flop_domains]
set seen [dict create]
foreach order $chains {
    foreach name $order {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![dict exists $domain_of $inst]} {
            error "narrow_chains: $name of the base's chains is no scan flop here"
        }
        if {[dict exists $seen $inst]} {
            error "narrow_chains: $name is in the base's chains twice"
        }
        dict set seen $inst 1
    }
}
if {[dict size $seen] != [dict size $domain_of]} {
    error "narrow_chains: the base's chains hold [dict size $seen] of [dict size $domain_of] scan flops"
}

# Flops of a chain as it is wired, from its scan_in to the scan output that
# it reaches
proc wired_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set order {}
    set end_port ""
    set limit [llength [$block getInsts]]
    while {$net ne "NULL" && $end_port eq "" && [llength $order] < $limit} {
        set next_flop ""
        foreach entry [loads_past_repeaters $net] {
            lassign $entry load inversions
            if {$inversions % 2} continue
            if {[$load getTypeName] eq "dbBTerm"} {
                if {[string match scan_out* [$load getName]]} { set end_port [$load getName] }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                set next_flop [$load getInst]
            }
        }
        if {$end_port ne "" || $next_flop eq ""} break
        lappend order [$next_flop getName]
        set net [[$next_flop findITerm Q] getNet]
    }
    list $order $end_port
}

# Check that each chain is wired in the base's order
set index 0
foreach order $chains {
    if {[wired_chain $index] ne [list $order "scan_out\[$index\]"]} {
        error "narrow_chains: chain $index is not wired from scan_in\[$index\] to scan_out\[$index\] in the base's order"
    }
    puts [format "narrow_chains: chain %d on %s, %d flops, ends at %s as in the base" $index \
        [dict get $domain_of [$block findInst [lindex $order end]]] [llength $order] [lindex $order end]]
    incr index
}

# Repair the scan enable tree
# The ports keep the base's buffers.
set_max_fanout $max_fanout [current_design]
repair_design
report_design_area

# Keep the scan enable tree
set kept [keep_scan_enable_tree 1]
puts "narrow_chains: scan enable tree of $kept nets kept"

save_checkpoint 6_scan_stitch
