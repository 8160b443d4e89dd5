# Bad case: a chain that ends on a synchronizer first stage

# Rename the flop that drives scan_out[0] as a synchronizer's first stage
set block [ord::get_db_block]
set driver [net_driver [[$block findBTerm "scan_out\[0\]"] getNet]]
while {$driver ne "NULL" && [[$driver getInst] findITerm SCD] eq "NULL"} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
}
if {$driver eq "NULL"} {
    error "bad case: no flop drives scan_out\[0\]"
}
set flop [$driver getInst]
puts "check: [$flop getName] renamed u_bad_sync.stage1"
$flop rename u_bad_sync.stage1
