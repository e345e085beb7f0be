# mtp_top: the top level, with four mtp_sector partitions, release 4.0 (speed grade, 132.264 MHz)

kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 7.5606

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "bist"]
period_ns = 25.0

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist"]
period_ns = 50.0

[[timing.clock]]
name = ["core_clk", "reg_clk", "tck"]
modes = ["shift"]
period_ns = 50.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["cand*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["trig_*"]
modes = ["func", "bist"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["ro_*"]
modes = ["func", "bist"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[goal]]
figure = "bench_candidates_per_crossing"
min = 24.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 22.0

# Outline: release 1.3's, unchanged, so that the grade drops into a chip
# that used release 1.3 (3,067.20 x 2,906.82 um)
[[goal]]
figure = "die_area_um2"
max = 8950000.0
