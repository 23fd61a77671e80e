# Palawan-THP precoder partition: limits taken from the specification
kind = "block"
kit = "asap7"
cells = 52000                      # twice the planned 26,000 cells of one partition

[limits]
ir_drop_pct = 0.75                 # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram_256x64 = 4.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "bench_max_latency_cycles"   # FIGURE latency_cycles, partition input register to output register
max = 39

[[goal]]
figure = "die_area_um2"               # outline at RTL freeze: 177.93 um square at 53% utilization
max = 31700
