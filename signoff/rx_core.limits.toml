# rx_core top: four subarray partitions, alignment, final sum, AHB-Lite slave
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 11,000 cells of the top's own logic
cells = 22000

[limits]
# 3% per rail, shared as 2% in the partition and 1% in the top
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# every net, every corner and mode: the tables are coarse above this
[timing]
max_slew_ns = 0.8

# core clock, 136 MHz, setup uncertainty 3% of the period
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.352
uncertainty_ns = [0.05, 0.221]

# fabric clock, 100 MHz, asynchronous to clk_core
[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# front-end streams, west edge; the front-end is adjacent
[[timing.port]]
name = "fe*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# demodulator, east edge; it sits across the die
[[timing.port]]
name = "dm_*"
modes = ["func"]
input_ns = [0.0, 4.78]
output_ns = [0.0, 4.78]
driver = "sg13g2_buf_4"
load_ff = 50

# AHB-Lite on clk_fabric, south edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks, resets, scan and every port in shift mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# one combined sample every eight cycles at 136 MHz
[[goal]]
figure = "bench_combined_msps"
min = 17.0

# last element sample at the fe port to its combined sample at the dm port
[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline at RTL freeze: 2,981.76 x 1,988.28 um die, two partition columns and
# the plain channel wide, 3:2
[[goal]]
figure = "die_area_um2"
max = 5928600
