# subarray partition at the 160 MHz grade: the same layout as the 136 MHz
# grade, held to the period that the grade's figures scale with
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 18,000 cells
cells = 36000

[limits]
# 3% per rail, shared as 2% in the partition and 1% in the top
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# rebanked history memory: four 256x32 two-port macros per partition
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# every net, every corner and mode: the tables are coarse above this
[timing]
max_slew_ns = 0.8

# core clock, 160 MHz, setup uncertainty 3% of the period
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.1875]

# scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# the outline of the 136 MHz grade: the grade adds no area
[[goal]]
figure = "die_area_um2"
max = 1232200
