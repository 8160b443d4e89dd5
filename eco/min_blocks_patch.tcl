# MIN_BLOCKS change, as gates of the spare cell types

# Signals that the change reads
# Each is the net on a pin of the pre-change layout: a register as synthesis
# names it or a gate that the change meets, or the net between a port and
# its buffer's logic side.
set patch_inputs {
    take            {pin _63694_ A}
    not_malformed   {pin _63694_ B}
    hwrite          {pin _63694_ C}
    locked_target   {pin _63693_ C1}
    write_pending   {pin u_register_file.write_pending$_DFF_PN0_ Q}
    id_select       {pin u_register_file.id_select$_DFF_PN0_ Q}
    status_0        {pin u_motion_fit.status[0]$_DFFE_PP0P_ Q}
    status_1        {pin u_motion_fit.status[1]$_DFFE_PP0P_ Q}
    status_2        {pin u_motion_fit.status[2]$_DFFE_PP0P_ Q}
}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend patch_inputs write_word_$bit [list pin "u_register_file.write_word\[$bit\]\$_DFFE_PP_" Q]
    lappend patch_inputs address_[expr {$bit + 2}] [list port "ahb_haddr\[[expr {$bit + 2}]\]" -]
}
# Decode terms that the register file already forms
lappend patch_inputs \
    address_9876    {gate or4_* {A address_8 B address_9 C address_6 D address_7}} \
    address_1110_n  {gate nor2_* {A address_10 B address_11}} \
    written_10_n    {gate nand2_* {A write_word_0 B write_word_1}} \
    written_32_n    {gate nand2b_* {A_N write_word_3 B write_word_2}} \
    written_54_n    {gate nor2_* {A write_word_5 B write_word_4}} \
    written_987_n   {gate nor3_* {A write_word_8 B write_word_9 C write_word_7}}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend patch_inputs write_data_$bit [list pin "u_register_file.cfg_floor\[$bit\]\$_DFFE_PN0P_" D]
    lappend patch_inputs weighted_$bit [list pin "u_motion_fit.weighted_blocks\[$bit\]\$_DFFE_PP_" Q]
}
foreach bit {0 1 2 3 4 5 9} {
    lappend patch_inputs read_data_$bit [list port "ahb_hrdata\[$bit\]" -]
}

# New flip-flops
# Each takes its reset from the register named near, and its clock from the
# nearest leaf of the tree that clocks the register named clock. MIN_BLOCKS
# loads through the scan multiplexer: SCE takes the write enable, SCD the
# write data and D the flop's own output. An input given as low stays on its
# tie cell.
set patch_flop sdfrtp_2
set patch_flops {
    min_blocks_select {near u_register_file.floor_select$_DFF_PN0_ clock u_register_file.write_pending$_DFF_PN0_
        D select_next SCD low SCE low}
    too_few_blocks {near u_motion_fit.status[0]$_DFFE_PP0P_ clock u_motion_fit.status[0]$_DFFE_PP0P_
        D borrow_6 SCD low SCE low}
}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend patch_flops min_blocks_$bit [list near "u_register_file.cfg_floor\[$bit\]\$_DFFE_PN0P_" \
        clock {u_register_file.write_pending$_DFF_PN0_} D min_blocks_$bit SCD write_data_$bit SCE write_min_blocks]
}

# Gates, each a spare of the cell named, by output signal
# Address word 7 of the address phase, for the lock and the read select
set patch_gates {
    address_95_n    nor2_1  {A address_5 B address_9876}
    address_32_n    nand2_1 {A address_2 B address_3}
    address_4_n     nand2_1 {A address_4 B address_1110_n}
    address_low     nor2_1  {A address_32_n B address_4_n}
    word_7_n        nand2_1 {A address_95_n B address_low}
}

# Lock MIN_BLOCKS with the other configuration words
lappend patch_gates \
    locked_n        inv_1   {A locked_target} \
    locked_next     nand2_1 {A locked_n B word_7_n}

# Read select
lappend patch_gates \
    read_take_n     nand2_1 {A take B not_malformed} \
    read_next       nor2_1  {A read_take_n B hwrite} \
    read_next_n     inv_1   {A read_next} \
    select_next     nor2_1  {A read_next_n B word_7_n}

# Write enable of the data phase, word 7
# written_32_n is NOT (word bit 2 AND NOT bit 3).
lappend patch_gates \
    written_30      nor2_1  {A written_10_n B written_32_n} \
    written_98_n    nand2_1 {A written_54_n B written_987_n} \
    written_94      nor2_1  {A written_98_n B write_word_6} \
    write_7_n       nand2_1 {A written_30 B written_94} \
    pending_n       inv_1   {A write_pending} \
    write_min_blocks nor2_1 {A write_7_n B pending_n}

# Read data: bits 5:0 add MIN_BLOCKS, bit 9 adds the new ID version
# Each bit takes an AOI21 and a drive-2 inverter from the island at the read
# data's output buffers.
for {set bit 0} {$bit < 6} {incr bit} {
    lappend patch_gates \
        read_${bit}_n a21oi_1 [list A1 min_blocks_select A2 min_blocks_$bit B1 read_data_$bit] \
        read_next_$bit inv_2 [list A read_${bit}_n]
}
lappend patch_gates \
    read_9_n        a21oi_1 {A1 id_select A2 id_select B1 read_data_9} \
    read_next_9     inv_2   {A read_9_n}

# Fewer weighted blocks than MIN_BLOCKS
# MIN_BLOCKS reaches the compare through a buffer for each bit, so that its
# flops stay by the register file. An even weighted bit, with two loads
# there, takes a buffer too. The borrow of weighted - MIN_BLOCKS
# ripples up from bit 0 as the majority
# of the inverted weighted bit, the MIN_BLOCKS bit and the borrow below. It
# enters odd bits inverted and leaves them true through an OAI21, and enters
# even bits true and leaves them inverted through an AOI21, so that each bit
# adds one gate to the chain.
for {set bit 0} {$bit < 6} {incr bit} {
    lappend patch_gates min_blocks_${bit}_far buf_2 [list A min_blocks_$bit]
}
lappend patch_gates \
    weighted_0_n    inv_1   {A weighted_0} \
    borrow_1_n      nand2_1 {A weighted_0_n B min_blocks_0_far}
for {set bit 1} {$bit < 6} {incr bit} {
    if {$bit % 2} {
        lappend patch_gates \
            weighted_${bit}_n inv_1 [list A weighted_$bit] \
            keep_${bit}_n nor2_1 [list A weighted_${bit}_n B min_blocks_${bit}_far] \
            make_${bit}_n nand2_1 [list A weighted_${bit}_n B min_blocks_${bit}_far] \
            borrow_[expr {$bit + 1}] o21ai_1 [list A1 borrow_${bit}_n A2 keep_${bit}_n B1 make_${bit}_n]
    } else {
        lappend patch_gates \
            min_blocks_${bit}_n inv_1 [list A min_blocks_${bit}_far] \
            weighted_${bit}_far buf_2 [list A weighted_$bit] \
            keep_$bit nand2_1 [list A weighted_${bit}_far B min_blocks_${bit}_n] \
            make_$bit nor2_1 [list A weighted_${bit}_far B min_blocks_${bit}_n] \
            borrow_[expr {$bit + 1}]_n a21oi_1 [list A1 borrow_$bit A2 keep_$bit B1 make_$bit]
    }
}

# Packet status 6 where the status is 0, 4 or 5
lappend patch_gates \
    status_2_n      inv_1   {A status_2} \
    fit_status_n    nand2_1 {A status_0 B status_2_n} \
    few_fit_n       nand2_1 {A too_few_blocks B fit_status_n} \
    status_6_weak   nor2_1  {A status_1 B few_fit_n} \
    status_6        buf_2   {A status_6_weak} \
    status_6_n      inv_1   {A status_6} \
    status_0_n      inv_1   {A status_0} \
    status_1_n      inv_1   {A status_1} \
    packet_0        nor2_1  {A status_0_n B status_6} \
    packet_1        nand2_1 {A status_1_n B status_6_n} \
    packet_2_n      nor2_1  {A status_2 B status_6} \
    packet_2        inv_1   {A packet_2_n}

# fit_valid is the AND of the three inverted status bits; its status 1
# input becomes NOT status 1 AND NOT too_few_blocks, which is 0 for status 6
lappend patch_gates \
    valid_term      nor2_1  {A status_1 B too_few_blocks}

# Pins that the change takes over, by the signal they take
# The packet word and the result stream read the status there; the status
# register's own hold and fit_valid keep the old status.
set patch_outputs {
    locked_next     {pin _63693_ C1}
    packet_0        {pin _35678_ B2 pin _49478_ B2}
    packet_1        {pin _35679_ B2 pin _49480_ B2}
    packet_2_n      {pin _35681_ B1}
    packet_2        {pin _49482_ B2}
    valid_term      {pin _35697_ C}
}

# Register terms cut out of a port: ID bit 8 loses its select
set patch_cuts {
    u_register_file.id_select$_DFF_PN0_ ahb_hrdata[8]
}
foreach bit {0 1 2 3 4 5 9} {
    lappend patch_outputs read_next_$bit [list port "ahb_hrdata\[$bit\]" -]
}

# Connections on the critical chains count this many times when the
# patch's cells are placed on spares, and the old read data's own buffer
# drives the wire to the read data's AND-OR term
set patch_weights {
    read_*_n 6 read_data_* 1 borrow_* 4
}
