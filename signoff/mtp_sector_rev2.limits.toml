# mtp_sector: the sector partition, hardened once and placed four times, release 2.0 (power revision)

kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 8.3167

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 50.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# Outline at RTL freeze: the strip of about 4:1 whose core holds the first
# synthesis (cells and the four banks) at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 1770000.0

# Power at the peak workload, typical Liberty, over the sustained run:
# at least 10% under release 1.3 (41.27 mW)
[[goal]]
figure = "power_mw"
max = 37.1
