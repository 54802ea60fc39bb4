kind = "block"
kit = "asap7"
cells = 50000                  # ceiling: twice the 25,000 cells measured at the first synthesis (NUM_BANKS = 8), since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 2

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["us_desc_*", "ds_desc_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["us_dec_*", "ds_dec_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["slot_start"]
modes = ["func", "bist"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["us_rfd_ready", "ds_rfd_ready"]
modes = ["func", "bist"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["us_rfd_*", "ds_rfd_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["bist_*"]
modes = ["func", "bist"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]                        # estimated macro power for IR
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_64x64 = 1.2

# Throughput, latency and BIST, from the FIGURE lines of the testbench
[[goal]]
figure = "bench_cycles_per_decision"
max = 4.0

[[goal]]
figure = "bench_cycles_per_refund"
max = 4.0

[[goal]]
figure = "bench_max_latency_max_cycles"
max = 11

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_max_cycles - bench_min_latency_min_cycles"
max = 0

[[goal]]
figure = "bench_bist_cycles"
max = 8000

# Outline frozen at RTL freeze: die 264.60 x 133.38 um, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 35292.4
