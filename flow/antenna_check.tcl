# Antenna check of the open tool

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(ANTENNA_DEF)

# Report every net and pin, so that a miss is never taken for a clean layout
set count [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "antenna_check: $count nets break an antenna rule in $::env(ANTENNA_DEF)"
