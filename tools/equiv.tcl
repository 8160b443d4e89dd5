# Equivalence of a netlist to the RTL

# Words: netlist, work folder, then the RTL files, or -golden and a
# netlist in place of the RTL files
lassign $argv netlist work_dir
set rtl_files [lrange $argv 2 end]
set golden ""
if {[lindex $rtl_files 0] eq "-golden"} {
    set golden [lindex $rtl_files 1]
}
source flow/settings.tcl
set synth_dir $build_root/synth

# Prove the job in a work folder; only exit 0 is a pass
proc prove {work} {
    cd $work
    puts "equiv: eqcheck --config job.yaml in $work"
    if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
        set code [lindex [dict get $options -errorcode] end]
        puts "equiv: FAIL (eqcheck exit $code)"
        exit 1
    }
    puts "equiv: PASS"
    exit 0
}

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with every input one folder below.
file mkdir $work_dir
set work [file normalize $work_dir]
set inputs $work/in
file delete -force $inputs
file mkdir $inputs
foreach library [list $slow_lib $sram_lib] {
    file copy [file normalize $library] $inputs/[file tail $library]
}
file copy [file normalize $synth_dir/hints] $inputs/hints

# Take the scan outputs off a copy of a netlist
# Scan is compared in functional mode, with scan_en held low, and the RTL
# ties the scan outputs low, so they are no outputs in either design.
proc copy_without_scan_outputs {from to} {
    set in [open $from]
    set text [read $in]
    close $in
    regsub -all {\mscan_out\s*,\s*} $text {} text
    regsub -all {,\s*scan_out\s*\)} $text {)} text
    regsub -all {output\s+\[7:0\]\s+scan_out\s*;} $text {wire [7:0] scan_out;} text
    # Antenna diodes have no logic, and each layout places its own, which
    # would stand as boxes with no partner when two layouts are compared
    regsub -all {\n\s*sky130_fd_sc_hd__diode_2\s+\S+\s*\([^;]*\);} $text "\n" text
    set out [open $to w]
    puts -nonewline $out $text
    close $out
    puts "equiv: copy of $from without scan outputs in $to"
}
copy_without_scan_outputs $netlist $inputs/netlist.v

# Against a golden netlist
# Both designs are mapped to the same libraries, so the golden is read as
# cells and the registers are paired by name. The synthesis hints lead from
# the RTL to the netlist and are left out.
if {$golden ne ""} {
    copy_without_scan_outputs $golden $inputs/golden.v
    set job [open $work/job.yaml w]
    puts $job "input_paths: \['in/golden.v', 'in/netlist.v'\]"
    puts $job "verilog_design1_top: '$design'"
    puts $job "verilog_design2_top: '$design'"
    puts $job "liberty_files: \['in/[file tail $slow_lib]', 'in/[file tail $sram_lib]'\]"
    puts $job "registers: paired"
    puts $job "clock: \['clk', 'hclk'\]"
    puts $job "control_rule: off"
    puts $job "constants: {scan_en: 0}"
    puts $job "threads: $threads"
    puts $job "budget_wall_s: 900"
    puts $job "report_json: report.json"
    puts $job "log_file: eqcheck.log"
    close $job
    prove $work
}

# Reference from the RTL, without the scan outputs
# Synthesis keeps the SRAMs even where nothing reads them, so the reference
# keeps every box too.
set reference [list gatesyn ref --top $design --lib $inputs/[file tail $slow_lib] \
    --lib $inputs/[file tail $sram_lib] -I rtl --remove-port scan_out --all-boxes \
    --findings $inputs/findings.txt -o $inputs/reference.v {*}$rtl_files]
puts "equiv: [join $reference]"
exec {*}$reference >@ stdout 2>@ stderr

# Keys that the synthesis hints ask for, such as clock_gates
set needed {}
set channel [open $inputs/hints/hints.lec]
foreach line [split [read $channel] \n] {
    if {[regexp {^# the job needs (\w+: \S+)} $line -> key]} {
        lappend needed $key
    }
}
close $channel

# Unknown values of the RTL
# An x of the RTL (a read past an array's end, a default of x) may take any
# value in the netlist, as sign-off compares it.
set channel [open $inputs/findings.txt]
set unknowns [regexp -all -line {^(x|undriven|full_case|parallel_case) } [read $channel]]
close $channel
set golden_x [expr {$unknowns ? "dont_care" : "free"}]
puts "equiv: $unknowns unknown values in the reference, golden_x $golden_x"

# Job
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: \['in/[file tail $slow_lib]', 'in/[file tail $sram_lib]'\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'hclk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/hints'\]"
foreach key $needed {
    puts $job $key
}
puts $job "threads: $threads"
puts $job "budget_wall_s: 900"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

prove $work
