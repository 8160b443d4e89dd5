# Scan replacement

source flow/common.tcl
load_checkpoint 3_pdn
set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable net, made if the port drives nothing yet
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

# Scan twin of a flop master: dfxtp to sdfxtp, edfxtp to sedfxtp and so on
proc scan_twin {master_name} {
    if {![regexp {^sky130_fd_sc_hd__(e?)(df\w+)$} $master_name -> enable rest]} {
        return ""
    }
    return "sky130_fd_sc_hd__s${enable}${rest}"
}

# Swap every flop for its twin
# The twin has two more pins, so the instance is made anew under its own
# name and its nets are joined again by pin name.
set replaced 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin_name [scan_twin $master_name]
    if {$twin_name eq ""} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_replace: $master_name has no scan twin $twin_name"
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set swapped [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$swapped findITerm $pin] connect $net
    }
    [$swapped findITerm SCE] connect $scan_enable
    incr replaced
}
puts "scan_replace: $replaced flops replaced by their scan twins"

# Clock gates open in shift
# Gates that synthesis inferred have their test enable tied off, so every
# gate's test enable is joined to the scan enable.
set joined 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL"} {
        $test_enable disconnect
        remove_dead_ties $net
    }
    $test_enable connect $scan_enable
    incr joined
}
puts "scan_replace: $joined clock gate test enables joined to scan_en"

save_checkpoint 4_scan_replace
