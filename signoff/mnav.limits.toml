# Beitbridge-MNAV limits, from the specification

kind = "block"
kit = "sky130hd"

# Planned size is about 38,000 cells; this ceiling is twice that
cells = 76000

# Slow corner for setup, fast corner for hold, typical for power and IR
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
derate_percent = 5
ir_drop_pct = 3.0

[timing]
# One core period bounds every crossing and asynchronous input
max_delay_ns = 11.764

# Core clock, 85 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.35]

# Fabric clock, 50 MHz, asynchronous to the core
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.35]

# Scan shift, 25 MHz on both clocks
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

# Echo and result streams abut their neighbours
[[timing.port]]
name = ["echo_*", "result_*"]
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

# AHB-Lite and its interrupt cross the die to the fabric crossbar
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# Test ports in every mode, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Every SRAM counted as active, at the specification's estimate
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0

# Lag lanes within the accepted range
[[goal]]
figure = "bench_lag_lanes"
min = 6
max = 12

# Estimate latency against the specification's figure for the lane count
# (12,500 cycles with six lanes, 11,500 with eight, 10,000 with twelve)
[[goal]]
figure = "estimate_latency_excess_cycles"
value = "bench_estimate_latency_cycles - max(11500 - 500 * (bench_lag_lanes - 8), 11500 - 375 * (bench_lag_lanes - 8))"
max = 0

# Outline fixed at RTL freeze: 1.5:1 at 40% utilization of the free area,
# die 2,448.12 x 1,640.16 um
[[goal]]
figure = "die_area_um2"
max = 4015310
