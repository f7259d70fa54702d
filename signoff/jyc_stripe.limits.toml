# Jabiru-YC stripe partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 14.544
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# Outline frozen at RTL freeze: 876.48 x 1,752.66 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1536172
