`verilator_config

// Trace the sequencer and the SRAM wrapper pins
tracing_off -scope "*"
tracing_on -scope "mnav_tb.dut.u_block_sequencer"
tracing_on -scope "mnav_tb.dut.u_sram_s?_b?"
tracing_off -scope "mnav_tb.dut.u_sram_s?_b?.u_macro"
