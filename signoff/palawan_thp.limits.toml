# Palawan-THP top level: limits taken from the specification
kind = "block"
kit = "asap7"
cells = 34000                      # twice the planned 17,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.25                 # 3% per rail, shared with the partitions' 0.75%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = "apb_clk"
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["tone_in_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["peak_*", "tone_out_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_mtones_per_s"      # FIGURE mtones_per_s of the sustained workload
min = 201.0

[[goal]]
figure = "bench_max_latency_cycles"   # FIGURE latency_cycles, tone input port to tone output port
max = 46

[[goal]]
figure = "bench_max_mbist_cycles"     # FIGURE mbist_cycles, start to done for all 64 macros
max = 6000

[[goal]]
figure = "die_area_um2"               # outline at RTL freeze: 817.34 x 408.24 um, twice as wide as tall
max = 334000
