# Missouri-RPE, level rpe_top: the specification's limits.
kind = "block"
kit = "asap7"
cells = 100000
related_clocks = [["clk", "cfg_clk"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power assumed for IR drop
[power]
macro_mw = { fakeram_256x128 = 5.0, fakeram_256x64 = 3.0, fakeram7_128x64 = 2.0 }

# Clocks, mode-specific entries first
[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

# Port budgets by interface, the same in both modes
[[timing.port]]
name = ["cap_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["pb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["m_axi_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["nvme_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["s_axil_*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput, underrun margin and seek latency from the workload bench
[[goal]]
figure = "bench_capture_gbps"
min = 25.6

[[goal]]
figure = "bench_playback_gbps"
min = 25.6

[[goal]]
figure = "bench_underruns"
max = 0

[[goal]]
figure = "bench_readahead_min_level_pct"
min = 25

[[goal]]
figure = "bench_seek_cycles_max"
max = 24

# Outline at RTL freeze: 56% starting utilization at 1.4:1 (die 290.304 x 207.360 um)
[[goal]]
figure = "die_area_um2"
max = 60200
