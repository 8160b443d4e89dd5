# Placed timing of one mode

source flow/common.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
load_checkpoint $stage
read_sdc [set sdc_$mode]
source $rc_script
estimate_parasitics -placement

set report $build_dir/reports/timing_$mode.rpt
file mkdir [file dirname $report]
set worst [worst_slack -max]
set total [total_negative_slack -max]
set hold [worst_slack -min]
set summary [format "timing: %s %s at ss_100C_1v60, WNS %.3f ns, TNS %.3f ns, worst setup slack %.3f ns, hold %.3f ns" \
    $stage $mode [expr {min($worst, 0.0)}] $total $worst $hold]
puts $summary

set channel [open $report w]
puts $channel $summary
close $channel
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_tns >> $report
report_wns >> $report
