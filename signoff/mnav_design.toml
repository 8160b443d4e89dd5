# Beitbridge-MNAV design, shared by both revisions

design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/mnav_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mnav_shift.sdc"]

# The flow's copy of the SRAM LEF, with a gate area on each input pin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns slew limit on address and mask pins, which no cell meets; held to the SDC's 1.5 ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties the scan outputs low"

# Reset synchronizers
# Shift is left out, because test mode bypasses the synchronizers there.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_fabric_sync.stage1", "u_core_reset_fabric_sync.stage2", "u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset is asynchronous and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_staged_n"]
to = ["u_fabric_reset_core_sync.stage1", "u_fabric_reset_core_sync.stage2"]
modes = ["func"]
reason = "the fabric reset is released into the core through a two-flop synchronizer"

# Fabric bridge synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_bridge.active_in_core", "u_fabric_bridge.block_ack", "u_fabric_bridge.block_request", "u_fabric_bridge.packet_ack", "u_fabric_bridge.packet_request", "u_register_file.ctrl_enable"]
reason = "ENABLE, CORE_ACTIVE and the request and acknowledge of both four-phase handshakes pass two-flop synchronizers"

# Handshake data
[[crossing]]
scheme = "qualified"
from = ["u_fabric_bridge.block_index", "u_fabric_bridge.block_tau", "u_fabric_bridge.block_w", "u_fabric_bridge.packet_words", "u_fabric_bridge.packet_errors", "u_fabric_bridge.packet_incomplete"]
reason = "the held result words load only while their handshake is idle and are taken when the synchronized request arrives"

# Configuration
[[crossing]]
scheme = "static"
from = ["u_register_file.cfg_floor", "u_register_file.cfg_min_blocks", "u_coefficient_table.cfg_coef", "u_register_file.cfg_scale", "u_register_file.cfg_carrier"]
reason = "configuration and coefficients are static while the estimator runs: a write to them while ENABLE or CORE_ACTIVE is set ends with an ERROR response and changes nothing, and CORE_ACTIVE falls only after the core has stopped. A fabric reset clears them under a running core, but it clears ENABLE with them, which stops the core within three clk cycles, and the motion fit reads none of them in the six cycles before a packet is handed over, so a cleared value never reaches a packet"

# AHB-Lite transfer type
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave answers SEQ and NONSEQ transfers alike, so only htrans[1] is read to tell a transfer from IDLE or BUSY"
