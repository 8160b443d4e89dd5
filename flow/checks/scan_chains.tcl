# Scan chain check, sourced by the floorplan check

set domain_of [scan_flop_domains]
set first_stages [synchronizer_first_stages $domain_of]
set core_chains [expr {$scan_chains - $fabric_scan_chains}]

# Follow each chain from scan_in to scan_out
set seen [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set problems {}
    set expected_clock [expr {$chain < $core_chains ? "clk" : "hclk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set end_port ""
    while {$net ne "NULL" && $end_port eq ""} {
        set next_flop ""
        foreach entry [loads_past_repeaters $net] {
            lassign $entry load inversions
            if {[$load getTypeName] eq "dbBTerm"} {
                if {[string match scan_out* [$load getName]]} {
                    set end_port [$load getName]
                    if {$inversions % 2} { lappend problems "inverted at $end_port" }
                }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                set next_flop [$load getInst]
                if {$inversions % 2} { lappend problems "inverted at [$next_flop getName]" }
            }
        }
        if {$end_port ne "" || $next_flop eq ""} break
        if {[is_spare $next_flop]} {
            lappend problems "spare [$next_flop getName] in the chain"
            break
        }
        if {[dict exists $seen $next_flop]} {
            lappend problems "[$next_flop getName] reached twice"
            break
        }
        dict set seen $next_flop $chain
        set clock [dict get $domain_of $next_flop]
        if {$clock ne $expected_clock} {
            lappend problems "[$next_flop getName] on $clock"
        }
        incr length
        set last $next_flop
        set net [[$next_flop findITerm Q] getNet]
    }
    if {$end_port ne "scan_out\[$chain\]"} {
        lappend problems "ends at '$end_port'"
    }
    if {$last ne "" && [dict exists $first_stages $last]} {
        lappend problems "ends on the synchronizer first stage [$last getName]"
    }
    lappend lengths $expected_clock $length
    verdict scan_chain_$chain [expr {![llength $problems] && $length > 0}] \
        "$expected_clock, $length flops [join [lrange $problems 0 3] {, }]"
}

# Every flop in a chain, chains of one clock even
set missing [expr {[dict size $domain_of] - [dict size $seen]}]
verdict scan_coverage [expr {$missing == 0}] "[dict size $seen] of [dict size $domain_of] flops in chains"
foreach clock {clk hclk} {
    set sizes [lmap {owner length} $lengths { if {$owner ne $clock} continue; set length }]
    if {[llength $sizes]} {
        verdict scan_balance_$clock [expr {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] <= 1}] \
            "chain lengths $sizes"
    }
}

# Scan enable: every flop and clock gate, through a repeater tree
set enable_net [[$block findBTerm scan_en] getNet]
set reached [dict create]
foreach entry [loads_past_repeaters $enable_net] {
    lassign $entry load inversions
    if {[$load getTypeName] eq "dbITerm" && [[$load getMTerm] getName] eq "SCE" && $inversions % 2 == 0} {
        dict set reached [$load getInst] 1
    }
}
set unreached 0
set spares_reached 0
foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
        if {[dict exists $reached $inst]} { incr spares_reached }
    } elseif {[$inst findITerm SCD] ne "NULL" || [string match *sdlclkp* [[$inst getMaster] getName]]} {
        if {![dict exists $reached $inst]} { incr unreached }
    }
}
set widest [widest_branch $enable_net]
verdict scan_enable [expr {$unreached == 0 && $spares_reached == 0 && $widest <= $max_fanout + 1}] \
    "$unreached flops and gates off scan_en, $spares_reached spares on it, widest branch $widest pins"
