# Bad case: an unused spare with an input off its tie cell

# Drive the second spare NAND2's input from the first one's output
set block [ord::get_db_block]
set first [$block findInst spare_00_nand2_1_0]
set second [$block findInst spare_00_nand2_1_1]
if {$first eq "NULL" || $second eq "NULL"} {
    error "bad case: island 0 has no two NAND2 spares"
}
$first setDoNotTouch 0
$second setDoNotTouch 0
[[$second findITerm A] getNet] setDoNotTouch 0
set net [odb::dbNet_create $block spare_bad_net]
[$first findITerm Y] connect $net
[$second findITerm A] disconnect
[$second findITerm A] connect $net
puts "check: spare_00_nand2_1_0/Y drives spare_00_nand2_1_1/A"
