# Liberty, SPEF and SDC read-back

source flow/settings.tcl
set view $::env(VIEW)
set corner $::env(CORNER)
set view_file $::env(VIEW_FILE)
set failures 0

proc verdict {name ok detail} {
    puts [format "handoff read %-12s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} { incr ::failures }
}

read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_verilog $::env(NETLIST)
link_design mnav
puts "handoff read: [file tail $::env(NETLIST)] linked at $corner"

switch $view {
    liberty {
        # Check the model's ports against the netlist's
        read_liberty $view_file
        set cell_name mnav_$corner/mnav
        set cell [get_lib_cells -quiet $cell_name]
        verdict cell [expr {$cell ne ""}] "$cell_name in [file tail $view_file]"
        if {$cell eq ""} { exit 1 }
        set model_pins [dict create]
        foreach pin [get_lib_pins $cell_name/*] {
            if {![$pin is_bus]} {
                dict set model_pins [get_name $pin] [get_property $pin direction]
            }
        }
        set wrong {}
        foreach port [get_ports *] {
            set name [get_name $port]
            if {![dict exists $model_pins $name] || [dict get $model_pins $name] ne [get_property $port direction]} {
                lappend wrong $name
            }
            dict unset model_pins $name
        }
        verdict ports [expr {![llength $wrong] && ![dict size $model_pins]}] \
            "[llength [get_ports *]] ports; missing or turned: $wrong; extra: [dict keys $model_pins]"

        # Check that both clocks launch outputs and check inputs
        set roles [dict create]
        foreach arc_set [$cell timing_arc_sets] {
            set from [$arc_set from]
            if {$from ne "NULL"} {
                dict lappend roles [$from name] [$arc_set role]
            }
        }
        foreach clock {clk hclk} {
            set clock_pin [get_lib_pins $cell_name/$clock]
            set found [expr {[dict exists $roles $clock] ? [dict get $roles $clock] : {}}]
            set complete [expr {[get_property $clock_pin is_clock] && "setup" in $found && "hold" in $found \
                && "Reg Clk to Q" in $found}]
            verdict arcs_$clock $complete [format "%d arcs from %s: %d setup, %d hold, %d clock to output" \
                [llength $found] $clock [llength [lsearch -all $found setup]] [llength [lsearch -all $found hold]] \
                [llength [lsearch -all $found "Reg Clk to Q"]]]
        }
    }
    spef {
        # Check that every net with a load has parasitics
        read_spef $view_file
        # The list of drivers goes to a file, because it bypasses a capture
        # into a variable.
        set listing $::env(READ_WORK)/annotation_$corner.txt
        report_parasitic_annotation -report_unannotated > $listing
        set channel [open $listing]
        set report [read $channel]
        close $channel
        set reported 0
        set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $report]
        foreach {line count} $counts {
            incr reported $count
        }
        set unloaded 0
        set missing {}
        set listed 0
        foreach line [split $report \n] {
            set name [string trim $line]
            if {$name eq "" || [string match Found* $name]} continue
            incr listed
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                set net [get_nets -quiet -of_objects $pin]
            } elseif {[get_ports -quiet $name] ne ""} {
                set net [get_nets -quiet $name]
            } else {
                lappend missing $name
                continue
            }
            if {$net eq "NULL"} { set net "" }
            set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
            set outputs [expr {$net eq "" ? {} : [get_ports -quiet -of_objects $net -filter "direction == output"]}]
            if {[llength $loads] || [llength $outputs]} {
                lappend missing $name
            } else {
                incr unloaded
            }
        }
        verdict listing [expr {[llength $counts] == 4 && $listed == $reported}] \
            "$reported drivers without full parasitics reported, $listed listed"
        verdict annotated [expr {![llength $missing]}] \
            "[llength [get_nets *]] nets; [llength $missing] drivers with loads and no parasitics [lrange $missing 0 4]; $unloaded without loads"
    }
    sdc {
        # Check the clocks and that every path is constrained
        read_sdc $view_file
        set clocks {}
        foreach clock [all_clocks] {
            lappend clocks "[get_name $clock] [get_property $clock period] ns"
        }
        verdict clocks [expr {[llength $clocks] == 2}] [join $clocks {, }]
        set listing $::env(READ_WORK)/check_setup_[file rootname [file tail $view_file]].txt
        check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks -multiple_clock > $listing
        set channel [open $listing]
        set lines [lsearch -all -inline -not [split [string trim [read $channel]] \n] {}]
        close $channel
        # The spare flip-flops have no clock until a metal change connects
        # one, so a list of unclocked pins that holds their clock pins alone,
        # with its count, is taken out. Any other pin keeps the list.
        set kept {}
        set spares 0
        for {set index 0} {$index < [llength $lines]} {incr index} {
            set line [lindex $lines $index]
            if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $line -> count]} {
                set pins [lrange $lines [expr {$index + 1}] [expr {$index + $count}]]
                if {[llength $pins] == $count && [llength [lsearch -all -regexp $pins {^\s+spare_\d+_sdfrtp_\d+_\d+/CLK$}]] == $count} {
                    incr spares $count
                    incr index $count
                    continue
                }
            }
            lappend kept $line
        }
        verdict constrained [expr {![llength $kept]}] \
            "[llength $kept] lines from check_setup [string range [join $kept {; }] 0 200]; $spares spare flip-flops unclocked"
    }
}

if {$failures} {
    puts "handoff read: $failures checks failed"
    exit 1
}
