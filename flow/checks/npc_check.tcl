# npc spacing at abutting cells

source flow/common.tcl
read_db $::env(NPC_DB)
puts "check: loaded $::env(NPC_DB)"

# List the pairs without changing the layout
set pairs [npc_pairs [ord::get_db_block] [read_npc_edges $npc_edge_table]]
report_npc_pairs check $pairs
puts [format "check %-20s %s  %d pairs" npc_abutment [expr {[llength $pairs] ? "FAIL" : "pass"}] [llength $pairs]]
if {[llength $pairs]} {
    exit 1
}
