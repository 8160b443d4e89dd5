# Setup slack under the flow's extraction and under sign-off's

source flow/common.tcl
load_checkpoint $::env(STAGE)
set ::clock_tree_built 1
read_sdc $sdc_func
source $rc_script

# Endpoints that sign-off timed for setup and recovery at the slow corner
set endpoints {}
set channel [open $::env(SIGNOFF_SLACKS)]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "max" && [lindex $fields 2] in {setup recovery}} {
        lappend endpoints [lindex $fields 5]
    }
}
close $channel
if {![llength $endpoints]} {
    error "extraction_gap: no setup slack in $::env(SIGNOFF_SLACKS)"
}
puts "extraction_gap: [llength $endpoints] endpoints"

# Write the slack of every endpoint under the loaded parasitics
proc write_slacks {path} {
    set channel [open $path w]
    foreach name $::endpoints {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts $channel "$name\tmissing"
            continue
        }
        puts $channel "$name\t[get_property $pin slack_max]"
    }
    close $channel
}

# Flow extraction, then sign-off's parasitics in the same timer
# The extraction's SPEF goes to the measurement's folder, not the build's.
set build_dir $::env(GAP_DIR)
extract_corners
write_slacks $::env(GAP_DIR)/flow.tsv
read_spef $::env(SIGNOFF_SPEF)
write_slacks $::env(GAP_DIR)/signoff_spef.tsv
puts "extraction_gap: slacks written to $::env(GAP_DIR)"
