# mtp_sector: the sector partition, hardened once and placed four times, release 4.0 (speed grade, 132.264 MHz)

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
period_ns = 7.5606

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 50.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# Outline: release 1.3's strip, unchanged, whose core holds the first
# synthesis (cells and the four banks) at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 1770000.0
