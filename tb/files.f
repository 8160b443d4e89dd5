tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
tb/models/sky130_fd_sc_hd__sdlclkp_2.sv
tb/mnav_tb_protocol.sv
tb/mnav_tb.sv
