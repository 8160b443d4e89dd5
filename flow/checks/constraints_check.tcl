# Constraint check of one mode

source flow/common.tcl
set mode $::env(CHECK_MODE)
load_checkpoint $::env(CHECK_STAGE)

# Report every query of the SDC that matches nothing
set empty_queries 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    set original [namespace origin $command]
    rename $original ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list ::checked_COMMAND {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            puts "check query                FAIL  COMMAND [lindex $args end] matches nothing"
            incr ::empty_queries
        }
        return $found
    }]
}

read_sdc [set sdc_$mode]
puts [format "check queries              %s  %d empty in %s" \
    [expr {$empty_queries ? "FAIL" : "pass"}] $empty_queries [set sdc_$mode]]

# Unconstrained endpoints and clocks, printed for the make rule to judge
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
if {$empty_queries} { exit 1 }
